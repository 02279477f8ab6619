// Pipelined 18 x 18 signed multiplier, product three edges after the operands

module signed_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic signed [27:0] low_q;
  logic signed [26:0] high_q;

  // operand registers
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // The multiplier b is split at bit 9 so that each half product fits one
  // stage at the slow corner. The low half is unsigned, the high half signed.
  always_ff @(posedge clk) begin
    low_q <= a_q * $signed({1'b0, b_q[8:0]});
    high_q <= a_q * $signed(b_q[17:9]);
  end

  // sum of the halves
  always_ff @(posedge clk) begin
    product <= (36'(high_q) <<< 9) + 36'(low_q);
  end

endmodule
