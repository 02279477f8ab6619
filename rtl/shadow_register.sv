// One configuration shadow word behind its own clock gate

module shadow_register #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] value
);

  logic             gated_clk;
  logic [WIDTH-1:0] value_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= RESET_VALUE;
    end else begin
      value_q <= data_in;
    end
  end

  assign value = value_q;

endmodule
