// Carrier wipeoff of one complex sample: registered products, then the rounded sums

module carrier_wipeoff (
  input  logic              clk,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic signed [9:0] cos_value,
  input  logic signed [9:0] sin_value,
  output logic [10:0]       wipe_i,
  output logic [10:0]       wipe_q
);

  // 128 x 511 fits 17 bits signed, and the rounded sums fit 18.
  logic signed [16:0] i_cos_q;
  logic signed [16:0] q_sin_q;
  logic signed [16:0] q_cos_q;
  logic signed [16:0] i_sin_q;
  // The low seven bits of each sum are the rounding remainder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // products
  always_ff @(posedge clk) begin
    i_cos_q <= 17'(sample_i) * 17'(cos_value);
    q_sin_q <= 17'(sample_q) * 17'(sin_value);
    q_cos_q <= 17'(sample_q) * 17'(cos_value);
    i_sin_q <= 17'(sample_i) * 17'(sin_value);
  end

  // rounding
  assign sum_i = 18'(i_cos_q) + 18'(q_sin_q) + 18'sd64;
  assign sum_q = 18'(q_cos_q) - 18'(i_sin_q) + 18'sd64;

  assign wipe_i = sum_i[17:7];
  assign wipe_q = sum_q[17:7];

endmodule
