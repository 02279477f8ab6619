// Shared configuration types

package sbas_pkg;

  // Complex correlators per frequency
  localparam int CORRELATORS = 5;

  // One frequency's configuration set
  typedef struct packed {
    logic [31:0]       mod_code_rate;
    logic [31:0]       mod_carrier_rate;
    logic [31:0]       trk_code_rate;
    logic [31:0]       trk_carrier_rate;
    logic [13:0]       code_length;
    logic [7:0]        periods_per_symbol;
    logic [12:0]       mod_code_init_a;
    logic [12:0]       mod_code_init_b;
    logic [12:0]       trk_code_init;
    logic [7:0][9:0]   shaper;
    logic [3:0]        dump_shift;
    logic [2:0]        spacing;
    logic [17:0]       k_carrier_p;
    logic [17:0]       k_carrier_i;
    logic [17:0]       k_code;
    logic [17:0]       k_uplink_code;
    logic [17:0]       k_uplink_carrier;
    logic [31:0]       target_code;
    logic [31:0]       target_carrier;
    logic [17:0]       iono_scale_code;
    logic [17:0]       iono_scale_carrier;
    logic [17:0]       iono_gain_code;
    logic [17:0]       iono_gain_carrier;
  } band_config_t;

  // Settings shared by both frequencies
  typedef struct packed {
    logic              mod_l1_en;
    logic              mod_l5_en;
    logic              trk_l1_en;
    logic              trk_l5_en;
    logic              loop_en;
    logic              iono_en;
    logic              restart;
    logic [8:0]        round_trip;
    logic [3:0]        smooth_shift;
  } common_config_t;

  typedef struct packed {
    band_config_t      l1;
    band_config_t      l5;
    common_config_t    common;
  } config_t;

  // Reset values of the shadows, also the core's defaults
  function automatic config_t config_reset();
    config_t value;
    value = '0;
    value.l1.mod_code_rate = 32'h0333_3333;
    value.l1.trk_code_rate = 32'h0333_3333;
    value.l1.code_length = 14'd1023;
    value.l1.periods_per_symbol = 8'd2;
    value.l1.mod_code_init_a = 13'h03FF;
    value.l1.trk_code_init = 13'h03FF;
    value.l5.mod_code_rate = 32'h2000_0000;
    value.l5.trk_code_rate = 32'h2000_0000;
    value.l5.code_length = 14'd10230;
    value.l5.periods_per_symbol = 8'd2;
    value.l5.mod_code_init_a = 13'h1FFF;
    value.l5.mod_code_init_b = 13'h1FFF;
    value.l5.trk_code_init = 13'h1FFF;
    value.common.round_trip = 9'd260;
    return value;
  endfunction

endpackage
