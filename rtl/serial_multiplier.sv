// Signed 18 x 18 shift-and-add multiplier, one multiplier bit per cycle

module serial_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [17:0] multiplicand,
  input  logic [17:0] multiplier,
  output logic        busy,
  output logic        done,
  output logic [35:0] product
);

  logic [17:0] multiplicand_q;
  logic [18:0] high_q;
  logic [17:0] low_q;
  logic [4:0]  step_q;
  logic        busy_q;
  logic        done_q;

  logic        last_step;
  logic        subtract;
  logic [18:0] addend;
  logic [18:0] sum;

  // partial product
  // The top multiplier bit has negative weight, so the last step subtracts.
  assign last_step = step_q == 5'd17;
  assign subtract = last_step && low_q[0];
  assign addend = low_q[0] ? {multiplicand_q[17], multiplicand_q} : 19'd0;
  assign sum = high_q + (subtract ? ~addend : addend) + {18'd0, subtract};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_q <= '0;
      high_q <= '0;
      low_q <= '0;
      step_q <= '0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (start) begin
      multiplicand_q <= multiplicand;
      high_q <= '0;
      low_q <= multiplier;
      step_q <= '0;
      busy_q <= 1'b1;
      done_q <= 1'b0;
    end else if (busy_q) begin
      high_q <= {sum[18], sum[18:1]};
      low_q <= {sum[0], low_q[17:1]};
      step_q <= step_q + 5'd1;
      busy_q <= !last_step;
      done_q <= last_step;
    end else begin
      done_q <= 1'b0;
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign product = {high_q[17:0], low_q};

endmodule
