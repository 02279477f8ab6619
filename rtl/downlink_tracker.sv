// Downlink tracker: carrier wipeoff and CORRELATORS complex correlators for one frequency.
// The NCOs run one cycle ahead of the tracker state, so they load at edge D - 1 and hold state D in
// the cycle that ends with the event, where the snapshots are taken. Each sample meets the table value
// and code bit of its own state and reaches the accumulators four edges after its pin edge. The
// accumulators integrate over the replica's code periods, and every event copies the last finished
// period into the dump registers at edge D + 4.

module downlink_tracker
  import sbas_pkg::band_config_t;
#(
  parameter int BAND = 0,
  parameter int CORRELATORS = 7
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            event_soon,
  input  logic                            event_now,
  input  logic                            start,
  input  logic                            enable_next,
  // Only the code and tracking fields of each set are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  band_config_t                    active_config,
  input  band_config_t                    next_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                      dl_i,
  input  logic [7:0]                      dl_q,
  input  logic [31:0]                     code_word,
  input  logic [31:0]                     carrier_word,
  output logic [31:0]                     meas_code,
  output logic [31:0]                     meas_carrier,
  output logic                            running,
  output logic [CORRELATORS-1:0][27:0]    dump_i,
  output logic [CORRELATORS-1:0][27:0]    dump_q
);

  // The replica line holds r(t - 1 - index) at state t, and correlator j taps index j S + 1.
  localparam int LINE_LENGTH = (CORRELATORS - 1) * 8 + 2;

  // The wiped samples and the control bits are copied once for every GROUP_SIZE correlators, because
  // the array is split between two placement regions.
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (CORRELATORS + GROUP_SIZE - 1) / GROUP_SIZE;

  // sample registers
  logic [7:0] dl_i_pin_q;
  logic [7:0] dl_q_pin_q;
  logic [7:0] dl_i_channel_q;
  logic [7:0] dl_q_channel_q;

  always_ff @(posedge clk) begin
    dl_i_pin_q <= dl_i;
    dl_q_pin_q <= dl_q;
    dl_i_channel_q <= dl_i_pin_q;
    dl_q_channel_q <= dl_q_pin_q;
  end

  // event one cycle early
  logic event_ahead_q;
  logic run_ahead_q;
  logic running_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_ahead_q <= 1'b0;
      run_ahead_q <= 1'b0;
      running_q <= 1'b0;
    end else begin
      event_ahead_q <= event_soon;
      if (event_ahead_q) begin
        run_ahead_q <= enable_next;
      end
      if (event_now) begin
        running_q <= enable_next;
      end
    end
  end

  // configuration for the NCO step
  // The step from state n to n + 1 uses the set active in state n. The NCOs take the step at edge n,
  // where the set that becomes active at an event edge is still only on next_config.
  logic        nco_run;
  logic        nco_start;
  logic [13:0] code_limit;
  logic [47:0] code_load;
  logic [47:0] carrier_load;

  // The L1 generator takes only the low ten bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] step_code_init;
  /* verilator lint_on UNUSEDSIGNAL */

  assign nco_run = event_ahead_q ? enable_next : run_ahead_q;
  assign nco_start = event_ahead_q && start;
  assign code_limit = (event_now ? next_config.code_length : active_config.code_length) - 14'd1;
  assign step_code_init = event_now ? next_config.trk_code_init : active_config.trk_code_init;
  assign code_load = nco_start ? {next_config.trk_code_rate, 16'h0} : {code_word, 16'h0};
  assign carrier_load = nco_start ? {next_config.trk_carrier_rate, 16'h0} : {carrier_word, 16'h0};

  // NCOs
  logic [47:0] code_phase;
  logic [13:0] chip_index;
  logic        code_carry;
  logic [47:0] carrier_phase;
  logic [15:0] carrier_cycles;

  // unused NCO outputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic        code_wrap;
  logic        carrier_carry;
  logic        carrier_wrap;
  /* verilator lint_on UNUSEDSIGNAL */

  phase_nco #(
    .COUNT_WIDTH (14)
  ) u_code_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (nco_run),
    .start       (nco_start),
    .load_word   (event_ahead_q),
    .word        (code_load),
    .count_limit (code_limit),
    .phase       (code_phase),
    .count       (chip_index),
    .carry       (code_carry),
    .wrap        (code_wrap)
  );

  phase_nco #(
    .COUNT_WIDTH (16)
  ) u_carrier_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (nco_run),
    .start       (nco_start),
    .load_word   (event_ahead_q),
    .word        (carrier_load),
    .count_limit (16'hFFFF),
    .phase       (carrier_phase),
    .count       (carrier_cycles),
    .carry       (carrier_carry),
    .wrap        (carrier_wrap)
  );

  // code generator
  // It lags the NCO by one cycle, so it starts at edge D and code_bit is r(t) at state t. A start and
  // a code period that begins at an event both take the initial state of the new set.
  logic code_start;
  logic code_bit;

  assign code_start = event_now && start;

  if (BAND == 0) begin : g_l1_code
    ca_code_generator u_code (
      .clk        (clk),
      .start      (code_start),
      .advance    (code_carry),
      .chip_index (chip_index),
      .g2_init    (step_code_init[9:0]),
      .code_bit   (code_bit)
    );
  end else begin : g_l5_code
    l5_code_generator u_code (
      .clk        (clk),
      .start      (code_start),
      .advance    (code_carry),
      .chip_index (chip_index),
      .xb_init    (step_code_init),
      .code_bit   (code_bit)
    );
  end

  // snapshots
  logic [31:0] meas_code_q;
  logic [31:0] meas_carrier_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_code_q <= '0;
      meas_carrier_q <= '0;
    end else if (event_now) begin
      meas_code_q <= {chip_index, code_phase[47:30]};
      meas_carrier_q <= {carrier_cycles, carrier_phase[47:32]};
    end
  end

  // table lookup
  // The table index is delayed one cycle so that the table value of state t comes out with the
  // channel register that holds sample t.
  logic [9:0]        table_index_q;
  logic signed [9:0] cos_value;
  logic signed [9:0] sin_value;

  always_ff @(posedge clk) begin
    table_index_q <= carrier_phase[47:38];
  end

  sincos_table u_table (
    .clk       (clk),
    .phase     (table_index_q),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // wipeoff
  logic [10:0] wipe_i;
  logic [10:0] wipe_q;

  carrier_wipeoff u_wipeoff (
    .clk       (clk),
    .sample_i  (dl_i_channel_q),
    .sample_q  (dl_q_channel_q),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .wipe_i    (wipe_i),
    .wipe_q    (wipe_q)
  );

  // period boundaries
  // A period begins in the start state and in every state whose chip index came back to 0 on a carry.
  // The flag of state t is formed from the NCO in the cycle before edge t, like event_now for state D.
  logic period_begin;

  assign period_begin = code_start || code_carry && chip_index == '0;

  // sample qualifiers
  // Register k holds, at state t + k, whether state t runs and the spacing of state t. The event,
  // start and period flags of state t are formed a cycle early, so register k holds them at t + k - 1.
  logic       valid_1_q;
  logic       valid_2_q;
  logic       first_1_q;
  logic       first_2_q;
  logic       first_3_q;
  logic       restart_1_q;
  logic       restart_2_q;
  logic       period_1_q;
  logic       period_2_q;
  logic       period_3_q;
  logic       clear_3_q;
  logic [2:0] spacing_1_q;
  logic [2:0] spacing_2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      first_1_q <= 1'b0;
      first_2_q <= 1'b0;
      first_3_q <= 1'b0;
      restart_1_q <= 1'b0;
      restart_2_q <= 1'b0;
      period_1_q <= 1'b0;
      period_2_q <= 1'b0;
      period_3_q <= 1'b0;
      clear_3_q <= 1'b0;
      spacing_1_q <= '0;
      spacing_2_q <= '0;
    end else begin
      valid_1_q <= running_q;
      valid_2_q <= valid_1_q;
      first_1_q <= event_now;
      first_2_q <= first_1_q;
      first_3_q <= first_2_q;
      restart_1_q <= code_start;
      restart_2_q <= restart_1_q;
      period_1_q <= period_begin;
      period_2_q <= period_1_q;
      period_3_q <= period_2_q;
      clear_3_q <= first_2_q && (restart_2_q || !running_q);
      spacing_1_q <= active_config.spacing;
      spacing_2_q <= spacing_1_q;
    end
  end

  // replica line
  // A start clears the bits of states before D at edge D + 2, when sample D - 1 has taken its taps.
  // The two newest bits, r(D) and r(D + 1), stay.
  logic [LINE_LENGTH-1:0] line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
    end else if (restart_2_q) begin
      line_q <= {{(LINE_LENGTH - 2){1'b0}}, line_q[0], code_bit};
    end else begin
      line_q <= {line_q[LINE_LENGTH-2:0], code_bit};
    end
  end

  // correlator inputs near the array
  // The flags mark sample t in state t + 3. A period that ends with state b - 1 is in the period
  // registers from edge b + 4, and the dump registers take those at D + 4, so the dump holds the last
  // period that ended with state D - 2 or earlier. A period ending with D - 1 loads at D + 4 beside
  // the dump and goes out at the next event. A start or a stop at D clears the period registers at
  // D + 4, after the dump has taken the old run's last period, so they hold 0 whenever the tracker
  // does not run in D - 1 or no period of its run has ended.
  logic [GROUPS-1:0][10:0]     wipe_i_q;
  logic [GROUPS-1:0][10:0]     wipe_q_q;
  logic [GROUPS-1:0]           first_q;
  logic [GROUPS-1:0]           period_first_q;
  logic [GROUPS-1:0]           period_clear_q;
  logic [CORRELATORS-1:0]      replica_q;
  logic [CORRELATORS-1:0][7:0] taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_i_q <= '0;
      wipe_q_q <= '0;
      first_q <= '0;
      period_first_q <= '0;
      period_clear_q <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        wipe_i_q[group] <= valid_2_q ? wipe_i : 11'd0;
        wipe_q_q[group] <= valid_2_q ? wipe_q : 11'd0;
        first_q[group] <= first_3_q;
        period_first_q[group] <= period_3_q;
        period_clear_q[group] <= clear_3_q;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CORRELATORS; j++) begin
      for (int spacing = 0; spacing < 8; spacing++) begin
        taps[j][spacing] = line_q[j * (spacing + 1) + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_q <= '0;
    end else begin
      for (int j = 0; j < CORRELATORS; j++) begin
        replica_q[j] <= valid_2_q && taps[j][spacing_2_q];
      end
    end
  end

  // correlators
  for (genvar j = 0; j < CORRELATORS; j++) begin : g_correlator
    correlator u_correlator (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .period_first (period_first_q[j / GROUP_SIZE]),
      .period_clear (period_clear_q[j / GROUP_SIZE]),
      .epoch_first  (first_q[j / GROUP_SIZE]),
      .replica      (replica_q[j]),
      .wipe_i       (wipe_i_q[j / GROUP_SIZE]),
      .wipe_q       (wipe_q_q[j / GROUP_SIZE]),
      .dump_i       (dump_i[j]),
      .dump_q       (dump_q[j])
    );
  end

  assign meas_code = meas_code_q;
  assign meas_carrier = meas_carrier_q;
  assign running = running_q;

  // event checks
  always @(posedge clk) begin
    if (rst_n && event_now && start) begin
      assert (code_phase == '0 && chip_index == '0 && carrier_phase == '0 && carrier_cycles == '0);
    end
    if (rst_n && event_now) begin
      assert (run_ahead_q == enable_next);
    end
  end

  // period checks
  // The NCO shows the chip index of state t one cycle early, so the two past values belong to states
  // t and t - 1 when period_1_q flags state t.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (period_1_q == (restart_1_q
                             || running_q && $past(chip_index) == '0 && $past(chip_index, 2) != '0));
    end
    if (rst_n && period_clear_q[0]) begin
      assert (first_q[0]);
    end
  end

endmodule
