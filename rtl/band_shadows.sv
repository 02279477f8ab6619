// Configuration shadows of one frequency

module band_shadows
  import sbas_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                write,
  input  logic [4:0]          index,
  input  logic [31:0]         write_data,
  output band_config_t         value,
  output logic [22:0][31:0]    read_words
);

  localparam config_t RESET_CONFIG = config_reset();
  localparam band_config_t RESET_BAND = BAND == 0 ? RESET_CONFIG.l1 : RESET_CONFIG.l5;

  logic [22:0] select;

  for (genvar word = 0; word < 23; word++) begin : g_select
    assign select[word] = write && index == 5'(word);
  end

  // rates
  shadow_register #(.WIDTH(32), .RESET_VALUE(RESET_BAND.mod_code_rate)) u_mod_code_rate (
    .clk, .rst_n, .scan_en, .write(select[0]), .data_in(write_data), .value(value.mod_code_rate)
  );
  shadow_register #(.WIDTH(32), .RESET_VALUE(RESET_BAND.mod_carrier_rate)) u_mod_carrier_rate (
    .clk, .rst_n, .scan_en, .write(select[1]), .data_in(write_data), .value(value.mod_carrier_rate)
  );
  shadow_register #(.WIDTH(32), .RESET_VALUE(RESET_BAND.trk_code_rate)) u_trk_code_rate (
    .clk, .rst_n, .scan_en, .write(select[2]), .data_in(write_data), .value(value.trk_code_rate)
  );
  shadow_register #(.WIDTH(32), .RESET_VALUE(RESET_BAND.trk_carrier_rate)) u_trk_carrier_rate (
    .clk, .rst_n, .scan_en, .write(select[3]), .data_in(write_data), .value(value.trk_carrier_rate)
  );

  // codes
  shadow_register #(
    .WIDTH(22),
    .RESET_VALUE({RESET_BAND.periods_per_symbol, RESET_BAND.code_length})
  ) u_code_config (
    .clk, .rst_n, .scan_en, .write(select[4]),
    .data_in({write_data[23:16], write_data[13:0]}),
    .value({value.periods_per_symbol, value.code_length})
  );

  // L1 keeps ten bits of G2 state and has no second modulator code.
  if (BAND == 0) begin : g_l1_init
    shadow_register #(.WIDTH(10), .RESET_VALUE(RESET_BAND.mod_code_init_a[9:0])) u_mod_code_init (
      .clk, .rst_n, .scan_en, .write(select[5]), .data_in(write_data[9:0]), .value(value.mod_code_init_a[9:0])
    );
    shadow_register #(.WIDTH(10), .RESET_VALUE(RESET_BAND.trk_code_init[9:0])) u_trk_code_init (
      .clk, .rst_n, .scan_en, .write(select[6]), .data_in(write_data[9:0]), .value(value.trk_code_init[9:0])
    );
    assign value.mod_code_init_a[12:10] = '0;
    assign value.mod_code_init_b = '0;
    assign value.trk_code_init[12:10] = '0;
  end else begin : g_l5_init
    shadow_register #(
      .WIDTH(26),
      .RESET_VALUE({RESET_BAND.mod_code_init_b, RESET_BAND.mod_code_init_a})
    ) u_mod_code_init (
      .clk, .rst_n, .scan_en, .write(select[5]),
      .data_in({write_data[28:16], write_data[12:0]}),
      .value({value.mod_code_init_b, value.mod_code_init_a})
    );
    shadow_register #(.WIDTH(13), .RESET_VALUE(RESET_BAND.trk_code_init)) u_trk_code_init (
      .clk, .rst_n, .scan_en, .write(select[6]), .data_in(write_data[12:0]), .value(value.trk_code_init)
    );
  end

  // chip shaper, two coefficients a word
  for (genvar pair = 0; pair < 4; pair++) begin : g_shaper
    shadow_register #(.WIDTH(20), .RESET_VALUE(RESET_BAND.shaper[2*pair+1:2*pair])) u_shaper (
      .clk, .rst_n, .scan_en, .write(select[7+pair]),
      .data_in({write_data[25:16], write_data[9:0]}),
      .value(value.shaper[2*pair+1:2*pair])
    );
  end

  // tracking
  shadow_register #(.WIDTH(7), .RESET_VALUE({RESET_BAND.spacing, RESET_BAND.dump_shift})) u_track_config (
    .clk, .rst_n, .scan_en, .write(select[11]),
    .data_in({write_data[10:8], write_data[3:0]}),
    .value({value.spacing, value.dump_shift})
  );

  // loop gains
  shadow_register #(.WIDTH(18), .RESET_VALUE(RESET_BAND.k_carrier_p)) u_k_carrier_p (
    .clk, .rst_n, .scan_en, .write(select[12]), .data_in(write_data[17:0]), .value(value.k_carrier_p)
  );
  shadow_register #(.WIDTH(18), .RESET_VALUE(RESET_BAND.k_carrier_i)) u_k_carrier_i (
    .clk, .rst_n, .scan_en, .write(select[13]), .data_in(write_data[17:0]), .value(value.k_carrier_i)
  );
  shadow_register #(.WIDTH(18), .RESET_VALUE(RESET_BAND.k_code)) u_k_code (
    .clk, .rst_n, .scan_en, .write(select[14]), .data_in(write_data[17:0]), .value(value.k_code)
  );
  shadow_register #(.WIDTH(18), .RESET_VALUE(RESET_BAND.k_uplink_code)) u_k_uplink_code (
    .clk, .rst_n, .scan_en, .write(select[15]), .data_in(write_data[17:0]), .value(value.k_uplink_code)
  );
  shadow_register #(.WIDTH(18), .RESET_VALUE(RESET_BAND.k_uplink_carrier)) u_k_uplink_carrier (
    .clk, .rst_n, .scan_en, .write(select[16]), .data_in(write_data[17:0]), .value(value.k_uplink_carrier)
  );

  // uplink targets
  shadow_register #(.WIDTH(32), .RESET_VALUE(RESET_BAND.target_code)) u_target_code (
    .clk, .rst_n, .scan_en, .write(select[17]), .data_in(write_data), .value(value.target_code)
  );
  shadow_register #(.WIDTH(32), .RESET_VALUE(RESET_BAND.target_carrier)) u_target_carrier (
    .clk, .rst_n, .scan_en, .write(select[18]), .data_in(write_data), .value(value.target_carrier)
  );

  // ionosphere
  shadow_register #(.WIDTH(18), .RESET_VALUE(RESET_BAND.iono_scale_code)) u_iono_scale_code (
    .clk, .rst_n, .scan_en, .write(select[19]), .data_in(write_data[17:0]), .value(value.iono_scale_code)
  );
  shadow_register #(.WIDTH(18), .RESET_VALUE(RESET_BAND.iono_scale_carrier)) u_iono_scale_carrier (
    .clk, .rst_n, .scan_en, .write(select[20]), .data_in(write_data[17:0]), .value(value.iono_scale_carrier)
  );
  shadow_register #(.WIDTH(18), .RESET_VALUE(RESET_BAND.iono_gain_code)) u_iono_gain_code (
    .clk, .rst_n, .scan_en, .write(select[21]), .data_in(write_data[17:0]), .value(value.iono_gain_code)
  );
  shadow_register #(.WIDTH(18), .RESET_VALUE(RESET_BAND.iono_gain_carrier)) u_iono_gain_carrier (
    .clk, .rst_n, .scan_en, .write(select[22]), .data_in(write_data[17:0]), .value(value.iono_gain_carrier)
  );

  // read back
  // Each shaper coefficient is sign-extended through its own half-word.
  assign read_words[0] = value.mod_code_rate;
  assign read_words[1] = value.mod_carrier_rate;
  assign read_words[2] = value.trk_code_rate;
  assign read_words[3] = value.trk_carrier_rate;
  assign read_words[4] = {8'd0, value.periods_per_symbol, 2'd0, value.code_length};
  assign read_words[5] = {3'd0, value.mod_code_init_b, 3'd0, value.mod_code_init_a};
  assign read_words[6] = {19'd0, value.trk_code_init};

  for (genvar pair = 0; pair < 4; pair++) begin : g_shaper_word
    assign read_words[7+pair] = {
      {6{value.shaper[2*pair+1][9]}}, value.shaper[2*pair+1],
      {6{value.shaper[2*pair][9]}}, value.shaper[2*pair]
    };
  end

  assign read_words[11] = {21'd0, value.spacing, 4'd0, value.dump_shift};
  assign read_words[12] = {{14{value.k_carrier_p[17]}}, value.k_carrier_p};
  assign read_words[13] = {{14{value.k_carrier_i[17]}}, value.k_carrier_i};
  assign read_words[14] = {{14{value.k_code[17]}}, value.k_code};
  assign read_words[15] = {{14{value.k_uplink_code[17]}}, value.k_uplink_code};
  assign read_words[16] = {{14{value.k_uplink_carrier[17]}}, value.k_uplink_carrier};
  assign read_words[17] = value.target_code;
  assign read_words[18] = value.target_carrier;
  assign read_words[19] = {{14{value.iono_scale_code[17]}}, value.iono_scale_code};
  assign read_words[20] = {{14{value.iono_scale_carrier[17]}}, value.iono_scale_carrier};
  assign read_words[21] = {{14{value.iono_gain_code[17]}}, value.iono_gain_code};
  assign read_words[22] = {{14{value.iono_gain_carrier[17]}}, value.iono_gain_carrier};

endmodule
