// Register word with its own clock gate, reset to zero

module gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate stays open during reset, so that the asynchronous reset reaches these registers in a
  // simulation whose reset never shows a falling edge.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
