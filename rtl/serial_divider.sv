// Non-restoring divider, one quotient bit per cycle

module serial_divider #(
  parameter int DIVISOR_WIDTH = 37,
  parameter int QUOTIENT_WIDTH = 50
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVISOR_WIDTH-1:0]  remainder_init,
  input  logic [QUOTIENT_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  input  logic [5:0]                steps,
  output logic                      busy,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // A start takes a remainder that must be below the divisor. After `steps`
  // cycles the low `steps` bits of quotient hold
  // floor((remainder_init * 2^steps + top `steps` bits of dividend) / divisor).
  // The remainder is kept signed in [-divisor, divisor), and a negative one
  // adds the divisor back in the next step instead of being restored, so no
  // choice follows the adder. The quotient bits are those of the restoring
  // form.
  logic signed [DIVISOR_WIDTH:0]   remainder;
  logic [DIVISOR_WIDTH-1:0]        divisor_q;
  logic [5:0]                      steps_left;
  logic signed [DIVISOR_WIDTH+1:0] partial;
  logic signed [DIVISOR_WIDTH+1:0] step_divisor;
  logic signed [DIVISOR_WIDTH+1:0] next_remainder;

  // trial step
  assign partial = {remainder, quotient[QUOTIENT_WIDTH-1]};
  assign step_divisor = signed'({2'b00, divisor_q});
  assign next_remainder = remainder[DIVISOR_WIDTH] ? partial + step_divisor : partial - step_divisor;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      steps_left <= '0;
    end else if (start) begin
      busy <= 1'b1;
      steps_left <= steps;
    end else if (busy) begin
      busy <= steps_left != 6'd1;
      steps_left <= steps_left - 6'd1;
    end
  end

  // The dividend shifts out at the top while quotient bits shift in at the
  // bottom of the same register.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= signed'({1'b0, remainder_init});
      divisor_q <= divisor;
      quotient <= dividend;
    end else if (busy) begin
      remainder <= next_remainder[DIVISOR_WIDTH:0];
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], !next_remainder[DIVISOR_WIDTH+1]};
    end
  end

endmodule
