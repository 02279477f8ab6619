// Restoring divider, one quotient bit per cycle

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
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH-1:0] divisor_q;
  logic [5:0]               steps_left;
  logic [DIVISOR_WIDTH:0]   partial;
  logic [DIVISOR_WIDTH:0]   difference;

  // trial subtraction
  assign partial = {remainder, quotient[QUOTIENT_WIDTH-1]};
  assign difference = partial - {1'b0, divisor_q};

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
      remainder <= remainder_init;
      divisor_q <= divisor;
      quotient <= dividend;
    end else if (busy) begin
      if (!difference[DIVISOR_WIDTH]) begin
        remainder <= difference[DIVISOR_WIDTH-1:0];
      end else begin
        remainder <= partial[DIVISOR_WIDTH-1:0];
      end
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], !difference[DIVISOR_WIDTH]};
    end
  end

endmodule
