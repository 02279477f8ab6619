// Complex rotation by the carrier table, rounded and saturated to 12 bits
//
// Each 14 by 10 bit product is split on the table value into a high and a low
// part, so the first stage multiplies by 5 bits only and the second adds the
// four partial products together with the rounding constant. The third stage
// saturates and forces a zero sample where the valid bit is low.

module phase_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] baseband_i,
  input  logic signed [13:0] baseband_q,
  input  logic signed [9:0]  cos_value,
  input  logic signed [9:0]  sin_value,
  input  logic               valid,
  output logic signed [11:0] sample_i,
  output logic signed [11:0] sample_q
);

  logic signed [4:0]  cos_high;
  logic signed [5:0]  cos_low;
  logic signed [4:0]  sin_high;
  logic signed [5:0]  sin_low;

  logic signed [18:0] i_cos_high_q;
  logic signed [19:0] i_cos_low_q;
  logic signed [18:0] i_sin_high_q;
  logic signed [19:0] i_sin_low_q;
  logic signed [18:0] q_cos_high_q;
  logic signed [19:0] q_cos_low_q;
  logic signed [18:0] q_sin_high_q;
  logic signed [19:0] q_sin_low_q;

  logic signed [13:0] shifted_i;
  logic signed [13:0] shifted_q;
  logic signed [13:0] rounded_i_q;
  logic signed [13:0] rounded_q_q;

  // Table value split
  assign cos_high = cos_value[9:5];
  assign cos_low = signed'({1'b0, cos_value[4:0]});
  assign sin_high = sin_value[9:5];
  assign sin_low = signed'({1'b0, sin_value[4:0]});

  // Partial products
  always_ff @(posedge clk) begin
    i_cos_high_q <= baseband_i * cos_high;
    i_cos_low_q <= baseband_i * cos_low;
    i_sin_high_q <= baseband_i * sin_high;
    i_sin_low_q <= baseband_i * sin_low;
    q_cos_high_q <= baseband_q * cos_high;
    q_cos_low_q <= baseband_q * cos_low;
    q_sin_high_q <= baseband_q * sin_high;
    q_sin_low_q <= baseband_q * sin_low;
  end

  // Sums with rounding, then the shift by 10
  assign shifted_i = 14'(((24'(i_cos_high_q) <<< 5) + 24'(i_cos_low_q)
                          - (24'(q_sin_high_q) <<< 5) - 24'(q_sin_low_q) + 24'sd512) >>> 10);
  assign shifted_q = 14'(((24'(i_sin_high_q) <<< 5) + 24'(i_sin_low_q)
                          + (24'(q_cos_high_q) <<< 5) + 24'(q_cos_low_q) + 24'sd512) >>> 10);

  always_ff @(posedge clk) begin
    rounded_i_q <= shifted_i;
    rounded_q_q <= shifted_q;
  end

  // Saturation
  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else if (valid) begin
      sample_i <= saturate(rounded_i_q);
      sample_q <= saturate(rounded_q_q);
    end else begin
      sample_i <= '0;
      sample_q <= '0;
    end
  end

endmodule
