// Uplink modulator for one frequency (BAND 0 is L1, BAND 1 is L5)
//
// A code NCO and a carrier NCO step every cycle. The code NCO drives the code
// generators and the symbol counters, and the message bits go through the rate
// 1/2 encoder and onto the data chips. The chips are shaped, rotated by the
// carrier table, rounded and saturated, and the sample of NCO state n leaves
// the port registers just after edge n + 11 on both frequencies.

module uplink_modulator
  import sbas_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         event_soon,
  input  logic         event_now,
  input  logic         start,
  input  logic         enable_next,
  input  band_config_t active_config,
  input  band_config_t next_config,
  input  logic [47:0]  code_word,
  input  logic [47:0]  carrier_word,
  output logic [31:0]  cmd_code,
  output logic [31:0]  cmd_carrier,
  output logic         running,
  output logic         bit_take,
  input  logic         next_bit,
  output logic [11:0]  ul_i,
  output logic [11:0]  ul_q,
  output logic         ul_valid
);

  // A register of stage k holds the value that belongs to NCO state n just
  // after edge n + k.

  logic        start_now;
  logic        nco_run;
  logic        running_q;
  logic        start_state_q;
  logic        event_state_q;
  logic [3:1]  start_delay_q;
  logic [3:1]  event_delay_q;
  logic [9:1]  valid_delay_q;

  logic [13:0] code_limit;
  logic [47:0] code_load_word;
  logic [47:0] carrier_load_word;
  logic [47:0] code_phase;
  logic [13:0] chip_index;
  logic        code_carry;
  logic        code_wrap;
  logic [47:0] carrier_phase;
  logic [15:0] carrier_cycles;

  // Event control
  assign start_now = event_now && start;
  assign nco_run = event_now ? enable_next : running_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      start_state_q <= 1'b0;
      event_state_q <= 1'b0;
      start_delay_q <= '0;
      event_delay_q <= '0;
      valid_delay_q <= '0;
    end else begin
      if (event_now) begin
        running_q <= enable_next;
      end
      start_state_q <= start_now;
      event_state_q <= event_now;
      start_delay_q <= {start_delay_q[2:1], start_state_q};
      event_delay_q <= {event_delay_q[2:1], event_state_q};
      valid_delay_q <= {valid_delay_q[8:1], running_q};
    end
  end

  assign running = running_q;

  // NCOs
  // We take the chip limit from next_config in the event cycle, because the
  // chip count of state D already follows the set that takes effect at D.
  assign code_limit = event_now ? next_config.code_length - 14'd1
                                : active_config.code_length - 14'd1;
  assign code_load_word = start_now ? {next_config.mod_code_rate, 16'h0} : code_word;
  assign carrier_load_word = start_now ? {next_config.mod_carrier_rate, 16'h0} : carrier_word;

  phase_nco #(
    .COUNT_WIDTH (14)
  ) u_code_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (nco_run),
    .start       (start_now),
    .load_word   (event_now),
    .word        (code_load_word),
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
    .start       (start_now),
    .load_word   (event_now),
    .word        (carrier_load_word),
    .count_limit (16'hFFFF),
    .phase       (carrier_phase),
    .count       (carrier_cycles),
    .carry       (),
    .wrap        ()
  );

  // Snapshots
  // Just after edge D the NCOs hold state D, so we show them directly for one
  // cycle and let the gated copy take over from edge D + 1.
  logic [31:0] live_code;
  logic [31:0] live_carrier;
  logic [31:0] cmd_code_q;
  logic [31:0] cmd_carrier_q;
  logic        snapshot_clk;

  assign live_code = {chip_index, code_phase[47:30]};
  assign live_carrier = {carrier_cycles, carrier_phase[47:32]};

  // The gate stays open during reset, so that the asynchronous reset reaches these registers in a
  // simulation whose reset never shows a falling edge.
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (event_state_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_code_q <= '0;
      cmd_carrier_q <= '0;
    end else begin
      cmd_code_q <= live_code;
      cmd_carrier_q <= live_carrier;
    end
  end

  assign cmd_code = event_state_q ? live_code : cmd_code_q;
  assign cmd_carrier = event_state_q ? live_carrier : cmd_carrier_q;

  // Code generators, stage 1
  logic [1:0] code_bits;

  if (BAND == 0) begin : g_l1_code
    ca_code_generator u_code (
      .clk        (clk),
      .start      (start_state_q),
      .advance    (code_carry),
      .chip_index (chip_index),
      .g2_init    (active_config.mod_code_init_a[9:0]),
      .code_bit   (code_bits[0])
    );

    assign code_bits[1] = 1'b0;
  end else begin : g_l5_code
    l5_code_generator u_code_i (
      .clk        (clk),
      .start      (start_state_q),
      .advance    (code_carry),
      .chip_index (chip_index),
      .xb_init    (active_config.mod_code_init_a),
      .code_bit   (code_bits[0])
    );

    l5_code_generator u_code_q (
      .clk        (clk),
      .start      (start_state_q),
      .advance    (code_carry),
      .chip_index (chip_index),
      .xb_init    (active_config.mod_code_init_b),
      .code_bit   (code_bits[1])
    );
  end

  // Symbol counters, stage 1
  logic [7:0] period_q;
  logic       parity_q;
  logic       bit_begin_q;
  logic       bit_take_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_q <= '0;
      parity_q <= 1'b0;
      bit_begin_q <= 1'b0;
    end else if (start_state_q) begin
      period_q <= '0;
      parity_q <= 1'b0;
      bit_begin_q <= 1'b1;
    end else if (code_wrap) begin
      if (period_q + 8'd1 == active_config.periods_per_symbol) begin
        period_q <= '0;
        parity_q <= !parity_q;
        bit_begin_q <= parity_q;
      end else begin
        period_q <= period_q + 8'd1;
        bit_begin_q <= 1'b0;
      end
    end else begin
      bit_begin_q <= 1'b0;
    end
  end

  // Message bit request, stage 2
  // The encoder takes the bit at stage 3 because after a start the message
  // store can show bit 0 of the slot only from edge D + 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_take_q <= 1'b0;
    end else begin
      bit_take_q <= bit_begin_q;
    end
  end

  assign bit_take = bit_take_q;

  // Code and parity delay to stage 3
  logic [1:0] code_bits_q [2:3];
  logic       parity_delay_q [2:3];

  always_ff @(posedge clk) begin
    code_bits_q[2] <= code_bits;
    code_bits_q[3] <= code_bits_q[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_delay_q[2] <= 1'b0;
      parity_delay_q[3] <= 1'b0;
    end else begin
      parity_delay_q[2] <= parity_q;
      parity_delay_q[3] <= parity_delay_q[2];
    end
  end

  // Convolutional encoder, stage 3
  // Bit 0 is the newest message bit u, bit k is u_k.
  logic [6:0] encoder_q;
  logic       g1;
  logic       g2;
  logic       symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encoder_q <= '0;
    end else if (start_delay_q[2]) begin
      encoder_q <= {6'd0, next_bit};
    end else if (bit_take_q) begin
      encoder_q <= {encoder_q[5:0], next_bit};
    end
  end

  assign g1 = encoder_q[0] ^ encoder_q[1] ^ encoder_q[2] ^ encoder_q[3] ^ encoder_q[6];
  assign g2 = encoder_q[0] ^ encoder_q[2] ^ encoder_q[3] ^ encoder_q[5] ^ encoder_q[6];
  assign symbol = parity_delay_q[3] ? g2 : g1;

  // Chip history, stage 4
  // Bit k holds the chip of NCO state n - k. A start clears the older chips,
  // which the filter then reads as chip bit 0.
  logic [7:0] data_history_q;
  logic [7:0] pilot_history_q;
  logic       data_chip;
  logic       pilot_chip;

  assign data_chip = valid_delay_q[3] && (code_bits_q[3][0] ^ symbol);
  assign pilot_chip = valid_delay_q[3] && code_bits_q[3][1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_history_q <= '0;
      pilot_history_q <= '0;
    end else if (start_delay_q[3]) begin
      data_history_q <= {7'd0, data_chip};
      pilot_history_q <= {7'd0, pilot_chip};
    end else begin
      data_history_q <= {data_history_q[6:0], data_chip};
      pilot_history_q <= {pilot_history_q[6:0], pilot_chip};
    end
  end

  // Shaping coefficients
  // We load the copy at edge D + 4, where the chip of state D enters the
  // filter, so that every state is shaped with the set active in it.
  logic [7:0][9:0] coefficients_q;
  logic            coefficient_clk;

  // The gate stays open during reset, so that the asynchronous reset reaches these registers in a
  // simulation whose reset never shows a falling edge.
  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (event_delay_q[3] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficients_q <= '0;
    end else begin
      coefficients_q <= active_config.shaper;
    end
  end

  // Chip shaping, stages 5 and 6
  logic signed [13:0] baseband_i;
  logic signed [13:0] baseband_q;

  chip_shaper u_shaper_i (
    .clk          (clk),
    .chips        (data_history_q),
    .coefficients (coefficients_q),
    .baseband     (baseband_i)
  );

  if (BAND == 0) begin : g_l1_baseband
    assign baseband_q = '0;
  end else begin : g_l5_baseband
    chip_shaper u_shaper_q (
      .clk          (clk),
      .chips        (pilot_history_q),
      .coefficients (coefficients_q),
      .baseband     (baseband_q)
    );
  end

  // Carrier table, stage 6
  logic [9:0]        table_phase_q [1:5];
  logic signed [9:0] cos_value;
  logic signed [9:0] sin_value;

  always_ff @(posedge clk) begin
    table_phase_q[1] <= carrier_phase[47:38];
    for (int stage = 2; stage <= 5; stage++) begin
      table_phase_q[stage] <= table_phase_q[stage - 1];
    end
  end

  sincos_table u_table (
    .clk       (clk),
    .phase     (table_phase_q[5]),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // Rotation, rounding and saturation, stages 7 to 9
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  phase_rotator u_rotator (
    .clk        (clk),
    .rst_n      (rst_n),
    .baseband_i (baseband_i),
    .baseband_q (baseband_q),
    .cos_value  (cos_value),
    .sin_value  (sin_value),
    .valid      (valid_delay_q[8]),
    .sample_i   (sample_i),
    .sample_q   (sample_q)
  );

  // East channel and port registers, stages 10 and 11
  logic [11:0] ul_i_channel_q;
  logic [11:0] ul_q_channel_q;
  logic        ul_valid_channel_q;
  logic [11:0] ul_i_pin_q;
  logic [11:0] ul_q_pin_q;
  logic        ul_valid_pin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_i_channel_q <= '0;
      ul_q_channel_q <= '0;
      ul_valid_channel_q <= 1'b0;
      ul_i_pin_q <= '0;
      ul_q_pin_q <= '0;
      ul_valid_pin_q <= 1'b0;
    end else begin
      ul_i_channel_q <= sample_i;
      ul_q_channel_q <= sample_q;
      ul_valid_channel_q <= valid_delay_q[9];
      ul_i_pin_q <= ul_i_channel_q;
      ul_q_pin_q <= ul_q_channel_q;
      ul_valid_pin_q <= ul_valid_channel_q;
    end
  end

  assign ul_i = ul_i_pin_q;
  assign ul_q = ul_q_pin_q;
  assign ul_valid = ul_valid_pin_q;

  // NCO load check
  // After event_now with a start both NCOs must stand at zero, which fixes
  // the first sample of a run at 11 edges after the event.
  always_ff @(posedge clk) begin
    if (rst_n && start_state_q) begin
      assert (code_phase == '0 && chip_index == '0 && carrier_phase == '0 && carrier_cycles == '0);
    end
  end

endmodule
