// One complex correlator: two 28-bit accumulators, their period registers and dump registers

module correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        period_first,
  input  logic        period_clear,
  input  logic        epoch_first,
  input  logic        replica,
  input  logic [10:0] wipe_i,
  input  logic [10:0] wipe_q,
  output logic [27:0] dump_i,
  output logic [27:0] dump_q
);

  logic [27:0] accumulator_i_q;
  logic [27:0] accumulator_q_q;
  logic [27:0] period_i_q;
  logic [27:0] period_q_q;
  logic [27:0] dump_i_q;
  logic [27:0] dump_q_q;
  logic [27:0] base_i;
  logic [27:0] base_q;
  logic [27:0] term_i;
  logic [27:0] term_q;
  logic        period_clk;
  logic        dump_clk;

  // signed terms
  // Bit 1 weights the sample by -1, as ~w + 1. A sample outside the run arrives as 0 with bit 0.
  assign term_i = {{17{wipe_i[10]}}, wipe_i} ^ {28{replica}};
  assign term_q = {{17{wipe_q[10]}}, wipe_q} ^ {28{replica}};

  // accumulate
  assign base_i = period_first ? 28'd0 : accumulator_i_q;
  assign base_q = period_first ? 28'd0 : accumulator_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i_q <= '0;
      accumulator_q_q <= '0;
    end else begin
      accumulator_i_q <= base_i + term_i + {27'd0, replica};
      accumulator_q_q <= base_q + term_q + {27'd0, replica};
    end
  end

  // period sums
  // The gates stay open during reset, so that the asynchronous reset reaches these registers in a
  // simulation whose reset never shows a falling edge.
  clock_gate u_period_gate (
    .clk         (clk),
    .enable      (period_first || period_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_i_q <= '0;
      period_q_q <= '0;
    end else if (period_clear) begin
      period_i_q <= '0;
      period_q_q <= '0;
    end else begin
      period_i_q <= accumulator_i_q;
      period_q_q <= accumulator_q_q;
    end
  end

  // dump
  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (epoch_first || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_i_q <= '0;
      dump_q_q <= '0;
    end else begin
      dump_i_q <= period_i_q;
      dump_q_q <= period_q_q;
    end
  end

  assign dump_i = dump_i_q;
  assign dump_q = dump_q_q;

endmodule
