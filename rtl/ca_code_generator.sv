// L1 C/A code generator (G1 and G2)

module ca_code_generator (
  input  logic        clk,
  input  logic        start,
  input  logic        advance,
  input  logic [13:0] chip_index,
  input  logic [9:0]  g2_init,
  output logic        code_bit
);

  logic [9:0] g1_q;
  logic [9:0] g2_q;
  logic       g1_feedback;
  logic       g2_feedback;

  // Feedback taps, stage k is bit k-1
  assign g1_feedback = g1_q[2] ^ g1_q[9];
  assign g2_feedback = g2_q[1] ^ g2_q[2] ^ g2_q[5] ^ g2_q[7] ^ g2_q[8] ^ g2_q[9];

  // Shift registers
  // advance and chip_index are the code NCO's registered carry and count, so
  // the generator runs one cycle behind the NCO: just after edge n + 1,
  // code_bit is the code bit of NCO state n. There is no reset, because every
  // user qualifies code_bit with its own running flag.
  always_ff @(posedge clk) begin
    if (start || (advance && chip_index == '0)) begin
      g1_q <= '1;
      g2_q <= g2_init;
    end else if (advance) begin
      g1_q <= {g1_q[8:0], g1_feedback};
      g2_q <= {g2_q[8:0], g2_feedback};
    end
  end

  assign code_bit = g1_q[9] ^ g2_q[9];

endmodule
