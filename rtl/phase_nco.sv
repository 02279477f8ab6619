// 48-bit phase accumulator with a carry counter

module phase_nco #(
  parameter int COUNT_WIDTH = 14
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   start,
  input  logic                   load_word,
  input  logic [47:0]            word,
  input  logic [COUNT_WIDTH-1:0] count_limit,
  output logic [47:0]            phase,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   carry,
  output logic                   wrap
);

  logic [47:0] word_q;
  logic [48:0] sum;
  logic        at_limit;

  assign sum = {1'b0, phase} + {1'b0, word_q};
  assign at_limit = (count == count_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      count <= '0;
      carry <= 1'b0;
      wrap <= 1'b0;
      word_q <= '0;
    end else if (start) begin
      phase <= '0;
      count <= '0;
      carry <= 1'b0;
      wrap <= 1'b0;
      word_q <= word;
    end else if (!run) begin
      phase <= '0;
      count <= '0;
      carry <= 1'b0;
      wrap <= 1'b0;
      word_q <= '0;
    end else begin
      phase <= sum[47:0];
      carry <= sum[48];
      wrap <= sum[48] && at_limit;
      if (sum[48]) begin
        count <= at_limit ? '0 : count + 1'b1;
      end
      if (load_word) begin
        word_q <= word;
      end
    end
  end

endmodule
