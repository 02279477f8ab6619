// Eight-tap chip shaping filter in two stages

module chip_shaper (
  input  logic               clk,
  input  logic [7:0]         chips,
  input  logic [7:0][9:0]    coefficients,
  output logic signed [13:0] baseband
);

  logic signed [11:0] pair_q [4];

  // Chip bit 1 is the amplitude -1
  function automatic logic signed [11:0] tap(input logic chip, input logic [9:0] coefficient);
    logic signed [11:0] value;
    value = 12'(signed'(coefficient));
    return chip ? -value : value;
  endfunction

  // Pair sums
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_q[pair] <= tap(chips[2 * pair], coefficients[2 * pair])
                    + tap(chips[2 * pair + 1], coefficients[2 * pair + 1]);
    end
  end

  // Total
  always_ff @(posedge clk) begin
    baseband <= 14'(pair_q[0]) + 14'(pair_q[1]) + 14'(pair_q[2]) + 14'(pair_q[3]);
  end

endmodule
