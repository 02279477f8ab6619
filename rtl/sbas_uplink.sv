// SBAS uplink signal generator, L1 and L5

module sbas_uplink
  import sbas_pkg::config_t;
#(
  parameter int CORRELATORS = sbas_pkg::CORRELATORS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [7:0]  dl_l1_i,
  input  logic [7:0]  dl_l1_q,
  input  logic [7:0]  dl_l5_i,
  input  logic [7:0]  dl_l5_q,
  output logic [11:0] ul_l1_i,
  output logic [11:0] ul_l1_q,
  output logic        ul_l1_valid,
  output logic [11:0] ul_l5_i,
  output logic [11:0] ul_l5_q,
  output logic        ul_l5_valid,
  input  logic        epoch_strobe,
  input  logic        pps_strobe,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  logic                              rst_n;

  // epochs
  logic                              event_soon;
  logic                              event_now;
  logic                              event_forced;
  logic [31:0]                       epoch_count;
  logic [16:0]                       epoch_length;
  logic [15:0]                       second_count;
  logic                              early_strobe;
  logic                              missing_strobe;

  // configuration
  config_t                           shadow;
  config_t                           active_config;
  config_t                           next_config;
  logic [1:0]                        start_mod;
  logic [1:0]                        start_trk;
  logic                              invalidate;

  // modulators and messages
  logic [1:0][31:0]                  cmd_code;
  logic [1:0][31:0]                  cmd_carrier;
  logic [1:0]                        mod_running;
  logic [1:0]                        bit_take;
  logic [1:0]                        next_bit;
  logic [4:0]                        slot_l1;
  logic [4:0]                        slot_l5;
  logic [31:0]                       slot_ready_l1;
  logic [31:0]                       slot_ready_l5;
  logic [1:0]                        underrun;
  logic [1:0]                        ready_set;
  logic [31:0]                       ready_set_bits;

  // trackers
  logic [1:0][31:0]                  meas_code;
  logic [1:0][31:0]                  meas_carrier;
  logic [1:0]                        trk_running;
  logic [1:0][CORRELATORS-1:0][27:0] dump_i;
  logic [1:0][CORRELATORS-1:0][27:0] dump_q;

  // history
  logic                              history_ready;
  logic                              compare_valid;
  logic [1:0][31:0]                  hist_code;
  logic [1:0][31:0]                  hist_carrier;

  // loop and ionosphere
  logic [1:0][47:0]                  mod_code_word;
  logic [1:0][47:0]                  mod_carrier_word;
  logic [1:0][31:0]                  trk_code_word;
  logic [1:0][31:0]                  trk_carrier_word;
  logic [1:0][31:0]                  e_code;
  logic [1:0][31:0]                  e_carrier;
  logic [1:0][31:0]                  u_code;
  logic [1:0][31:0]                  u_carrier;
  logic [1:0][15:0]                  d_code;
  logic [1:0][15:0]                  d_carrier;
  logic [15:0]                       loop_cycles_last;
  logic [15:0]                       loop_cycles_worst;
  logic                              loop_busy;
  logic                              iono_clear;
  logic                              iono_update;
  logic                              iono_done;
  logic [1:0][31:0]                  iono_e_code;
  logic [1:0][31:0]                  iono_e_carrier;
  logic [31:0]                       smoothed;
  logic [1:0][31:0]                  steer_code;
  logic [1:0][31:0]                  steer_carrier;

  // bus
  logic [15:2]                       bus_address;
  logic                              bus_write;
  logic                              shadow_write;
  logic                              read_start;
  logic [31:0]                       local_read_data;
  logic                              apply_wanted;
  logic                              apply_done;
  logic                              apply_busy;
  logic                              access_wanted;
  logic                              access_done;
  logic [31:0]                       access_read_data;
  logic                              core_in_reset;
  logic [1:0][15:0][31:0]            frequency_status;
  logic                              message_request;
  logic                              message_band;
  logic                              message_write;
  logic [9:0]                        message_index;
  logic [7:0]                        message_write_data;
  logic                              message_done;
  logic [7:0]                        message_read_data;
  logic                              history_request;
  logic [1:0]                        history_memory;
  logic [8:0]                        history_index;
  logic                              history_done;
  logic [31:0]                       history_read_data;

  // core reset
  reset_synchronizer u_core_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (rst_n)
  );

  // epochs
  epoch_timer u_epoch (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .epoch_strobe   (epoch_strobe),
    .pps_strobe     (pps_strobe),
    .event_soon     (event_soon),
    .event_now      (event_now),
    .event_forced   (event_forced),
    .epoch_count    (epoch_count),
    .epoch_length   (epoch_length),
    .second_count   (second_count),
    .early_strobe   (early_strobe),
    .missing_strobe (missing_strobe)
  );

  // modulators
  uplink_modulator #(.BAND(0)) u_modulator_l1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .event_soon    (event_soon),
    .event_now     (event_now),
    .start         (start_mod[0]),
    .enable_next   (next_config.common.mod_l1_en),
    .active_config (active_config.l1),
    .next_config   (next_config.l1),
    .code_word     (mod_code_word[0]),
    .carrier_word  (mod_carrier_word[0]),
    .cmd_code      (cmd_code[0]),
    .cmd_carrier   (cmd_carrier[0]),
    .running       (mod_running[0]),
    .bit_take      (bit_take[0]),
    .next_bit      (next_bit[0]),
    .ul_i          (ul_l1_i),
    .ul_q          (ul_l1_q),
    .ul_valid      (ul_l1_valid)
  );

  uplink_modulator #(.BAND(1)) u_modulator_l5 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .event_soon    (event_soon),
    .event_now     (event_now),
    .start         (start_mod[1]),
    .enable_next   (next_config.common.mod_l5_en),
    .active_config (active_config.l5),
    .next_config   (next_config.l5),
    .code_word     (mod_code_word[1]),
    .carrier_word  (mod_carrier_word[1]),
    .cmd_code      (cmd_code[1]),
    .cmd_carrier   (cmd_carrier[1]),
    .running       (mod_running[1]),
    .bit_take      (bit_take[1]),
    .next_bit      (next_bit[1]),
    .ul_i          (ul_l5_i),
    .ul_q          (ul_l5_q),
    .ul_valid      (ul_l5_valid)
  );

  // messages
  message_store u_message (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .event_soon     (event_soon),
    .event_now      (event_now),
    .start          (start_mod),
    .enable_next    ({next_config.common.mod_l5_en, next_config.common.mod_l1_en}),
    .second_count   (second_count),
    .bit_take       (bit_take),
    .next_bit       (next_bit),
    .slot_l1        (slot_l1),
    .slot_l5        (slot_l5),
    .slot_ready_l1  (slot_ready_l1),
    .slot_ready_l5  (slot_ready_l5),
    .underrun       (underrun),
    .ready_set      (ready_set),
    .ready_set_bits (ready_set_bits),
    .bus_request    (message_request),
    .bus_band       (message_band),
    .bus_write      (message_write),
    .bus_index      (message_index),
    .bus_write_data (message_write_data),
    .bus_done       (message_done),
    .bus_read_data  (message_read_data)
  );

  // trackers
  downlink_tracker #(.BAND(0), .CORRELATORS(CORRELATORS)) u_tracker_l1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .event_soon    (event_soon),
    .event_now     (event_now),
    .start         (start_trk[0]),
    .enable_next   (next_config.common.trk_l1_en),
    .active_config (active_config.l1),
    .next_config   (next_config.l1),
    .dl_i          (dl_l1_i),
    .dl_q          (dl_l1_q),
    .code_word     (trk_code_word[0]),
    .carrier_word  (trk_carrier_word[0]),
    .meas_code     (meas_code[0]),
    .meas_carrier  (meas_carrier[0]),
    .running       (trk_running[0]),
    .dump_i        (dump_i[0]),
    .dump_q        (dump_q[0])
  );

  downlink_tracker #(.BAND(1), .CORRELATORS(CORRELATORS)) u_tracker_l5 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .event_soon    (event_soon),
    .event_now     (event_now),
    .start         (start_trk[1]),
    .enable_next   (next_config.common.trk_l5_en),
    .active_config (active_config.l5),
    .next_config   (next_config.l5),
    .dl_i          (dl_l5_i),
    .dl_q          (dl_l5_q),
    .code_word     (trk_code_word[1]),
    .carrier_word  (trk_carrier_word[1]),
    .meas_code     (meas_code[1]),
    .meas_carrier  (meas_carrier[1]),
    .running       (trk_running[1]),
    .dump_i        (dump_i[1]),
    .dump_q        (dump_q[1])
  );

  // history
  history_store u_history (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .event_now       (event_now),
    .epoch_count     (epoch_count),
    .round_trip      (active_config.common.round_trip),
    .invalidate      (invalidate),
    .event_forced    (event_forced),
    .cmd_code_l1     (cmd_code[0]),
    .cmd_carrier_l1  (cmd_carrier[0]),
    .cmd_code_l5     (cmd_code[1]),
    .cmd_carrier_l5  (cmd_carrier[1]),
    .history_ready   (history_ready),
    .hist_code_l1    (hist_code[0]),
    .hist_carrier_l1 (hist_carrier[0]),
    .hist_code_l5    (hist_code[1]),
    .hist_carrier_l5 (hist_carrier[1]),
    .compare_valid   (compare_valid),
    .bus_request     (history_request),
    .bus_memory      (history_memory),
    .bus_index       (history_index),
    .bus_done        (history_done),
    .bus_read_data   (history_read_data)
  );

  // loop processor
  loop_processor #(.CORRELATORS(CORRELATORS)) u_loop (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .event_now           (event_now),
    .active_config       (active_config),
    .start_mod           (start_mod),
    .start_trk           (start_trk),
    .trk_running         (trk_running),
    .dump_i_l1           (dump_i[0]),
    .dump_q_l1           (dump_q[0]),
    .dump_i_l5           (dump_i[1]),
    .dump_q_l5           (dump_q[1]),
    .meas_code_l1        (meas_code[0]),
    .meas_carrier_l1     (meas_carrier[0]),
    .meas_code_l5        (meas_code[1]),
    .meas_carrier_l5     (meas_carrier[1]),
    .history_ready       (history_ready),
    .compare_valid       (compare_valid),
    .hist_code_l1        (hist_code[0]),
    .hist_carrier_l1     (hist_carrier[0]),
    .hist_code_l5        (hist_code[1]),
    .hist_carrier_l5     (hist_carrier[1]),
    .epoch_length        (epoch_length),
    .iono_clear          (iono_clear),
    .iono_update         (iono_update),
    .iono_e_code_l1      (iono_e_code[0]),
    .iono_e_carrier_l1   (iono_e_carrier[0]),
    .iono_e_code_l5      (iono_e_code[1]),
    .iono_e_carrier_l5   (iono_e_carrier[1]),
    .iono_done           (iono_done),
    .steer_code_l1       (steer_code[0]),
    .steer_carrier_l1    (steer_carrier[0]),
    .steer_code_l5       (steer_code[1]),
    .steer_carrier_l5    (steer_carrier[1]),
    .mod_code_word_l1    (mod_code_word[0]),
    .mod_carrier_word_l1 (mod_carrier_word[0]),
    .mod_code_word_l5    (mod_code_word[1]),
    .mod_carrier_word_l5 (mod_carrier_word[1]),
    .trk_code_word_l1    (trk_code_word[0]),
    .trk_carrier_word_l1 (trk_carrier_word[0]),
    .trk_code_word_l5    (trk_code_word[1]),
    .trk_carrier_word_l5 (trk_carrier_word[1]),
    .e_code_l1           (e_code[0]),
    .e_carrier_l1        (e_carrier[0]),
    .e_code_l5           (e_code[1]),
    .e_carrier_l5        (e_carrier[1]),
    .u_code_l1           (u_code[0]),
    .u_carrier_l1        (u_carrier[0]),
    .u_code_l5           (u_code[1]),
    .u_carrier_l5        (u_carrier[1]),
    .d_code_l1           (d_code[0]),
    .d_carrier_l1        (d_carrier[0]),
    .d_code_l5           (d_code[1]),
    .d_carrier_l5        (d_carrier[1]),
    .loop_cycles_last    (loop_cycles_last),
    .loop_cycles_worst   (loop_cycles_worst),
    .busy                (loop_busy)
  );

  iono_estimator u_iono (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .clear            (iono_clear),
    .update           (iono_update),
    .active_config    (active_config),
    .e_code_l1        (iono_e_code[0]),
    .e_carrier_l1     (iono_e_carrier[0]),
    .e_code_l5        (iono_e_code[1]),
    .e_carrier_l5     (iono_e_carrier[1]),
    .done             (iono_done),
    .smoothed         (smoothed),
    .steer_code_l1    (steer_code[0]),
    .steer_carrier_l1 (steer_carrier[0]),
    .steer_code_l5    (steer_code[1]),
    .steer_carrier_l5 (steer_carrier[1])
  );

  // bus
  ahb_slave #(.CORRELATORS(CORRELATORS)) u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .address          (bus_address),
    .write            (bus_write),
    .shadow_write     (shadow_write),
    .read_start       (read_start),
    .local_read_data  (local_read_data),
    .apply_busy       (apply_busy),
    .core_in_reset    (core_in_reset),
    .apply_wanted     (apply_wanted),
    .apply_done       (apply_done),
    .access_wanted    (access_wanted),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  register_bank u_registers (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .address       (bus_address[8:2]),
    .write         (shadow_write),
    .write_data    (hwdata),
    .read_address  (haddr[8:2]),
    .read_start    (read_start),
    .apply_busy    (apply_busy),
    .core_in_reset (core_in_reset),
    .read_data     (local_read_data),
    .shadow        (shadow)
  );

  // per-frequency status words in register order
  for (genvar band = 0; band < 2; band++) begin : g_status
    assign frequency_status[band][0] = e_code[band];
    assign frequency_status[band][1] = e_carrier[band];
    assign frequency_status[band][2] = u_code[band];
    assign frequency_status[band][3] = u_carrier[band];
    assign frequency_status[band][4] = steer_code[band];
    assign frequency_status[band][5] = steer_carrier[band];
    assign frequency_status[band][6] = {{16{d_code[band][15]}}, d_code[band]};
    assign frequency_status[band][7] = {{16{d_carrier[band][15]}}, d_carrier[band]};
    assign frequency_status[band][8] = mod_code_word[band][47:16];
    assign frequency_status[band][9] = mod_carrier_word[band][47:16];
    assign frequency_status[band][10] = trk_code_word[band];
    assign frequency_status[band][11] = trk_carrier_word[band];
    assign frequency_status[band][12] = cmd_code[band];
    assign frequency_status[band][13] = cmd_carrier[band];
    assign frequency_status[band][14] = meas_code[band];
    assign frequency_status[band][15] = meas_carrier[band];
  end

  domain_bridge #(.CORRELATORS(CORRELATORS)) u_bridge (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .shadow             (shadow),
    .apply_wanted       (apply_wanted),
    .apply_done         (apply_done),
    .apply_busy         (apply_busy),
    .access_wanted      (access_wanted),
    .access_address     (bus_address),
    .access_write       (bus_write),
    .access_write_data  (hwdata),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .core_in_reset      (core_in_reset),
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .event_soon         (event_soon),
    .event_now          (event_now),
    .active_config      (active_config),
    .next_config        (next_config),
    .start_mod          (start_mod),
    .start_trk          (start_trk),
    .invalidate         (invalidate),
    .history_ready      (history_ready),
    .compare_valid      (compare_valid),
    .early_strobe       (early_strobe),
    .missing_strobe     (missing_strobe),
    .underrun           (underrun),
    .running            (mod_running),
    .tracking           (trk_running),
    .epoch_count        (epoch_count),
    .epoch_length       (epoch_length),
    .second_count       (second_count),
    .slot_l1            (slot_l1),
    .slot_l5            (slot_l5),
    .loop_cycles_last   (loop_cycles_last),
    .loop_cycles_worst  (loop_cycles_worst),
    .slot_ready_l1      (slot_ready_l1),
    .slot_ready_l5      (slot_ready_l5),
    .smoothed           (smoothed),
    .frequency_status   (frequency_status),
    .dump_i             (dump_i),
    .dump_q             (dump_q),
    .ready_set          (ready_set),
    .ready_set_bits     (ready_set_bits),
    .message_request    (message_request),
    .message_band       (message_band),
    .message_write      (message_write),
    .message_index      (message_index),
    .message_write_data (message_write_data),
    .message_done       (message_done),
    .message_read_data  (message_read_data),
    .history_request    (history_request),
    .history_memory     (history_memory),
    .history_index      (history_index),
    .history_done       (history_done),
    .history_read_data  (history_read_data)
  );

  // scan
  // The chains are stitched by the layout flow, which also takes over scan_in and scan_out.
  assign scan_out = '0;

endmodule
