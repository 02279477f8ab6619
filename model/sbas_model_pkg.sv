// Bit-exact reference model of sbas_uplink at its ports and core registers

package sbas_model_pkg;

  localparam int CORRELATORS = sbas_pkg::CORRELATORS;

  localparam int L1 = 0;
  localparam int L5 = 1;

  localparam int CODE_TABLE_LENGTH = 16384;
  localparam int REPLICA_DEPTH     = 128;
  localparam int OUTPUT_LATENCY    = 11;
  localparam int DUMP_DELAY        = 4;
  localparam int MIN_EPOCH         = 5000;
  localparam int MAX_EPOCH         = 131071;
  localparam int HISTORY_DEPTH     = 512;
  localparam int MAX_FILL          = 512;
  localparam int MESSAGE_BYTES     = 1024;
  localparam int SLOT_BITS         = 250;

  // Feedback stages as masks, bit k-1 for stage k
  localparam logic [12:0] G1_FEEDBACK = 13'h0204;  // stages 3, 10
  localparam logic [12:0] G2_FEEDBACK = 13'h03A6;  // stages 2, 3, 6, 8, 9, 10
  localparam logic [12:0] XA_FEEDBACK = 13'h1B00;  // stages 9, 10, 12, 13
  localparam logic [12:0] XB_FEEDBACK = 13'h18ED;  // stages 1, 3, 4, 6, 7, 8, 12, 13
  localparam int          XA_PERIOD   = 8190;

  // Event kinds
  localparam int NO_EVENT     = 0;
  localparam int STROBE_EVENT = 1;
  localparam int FORCED_EVENT = 2;

  // Chip streams
  localparam int STREAM_L1 = 0;
  localparam int STREAM_I5 = 1;
  localparam int STREAM_Q5 = 2;

  // History memories
  localparam int HISTORY_L1_CODE    = 0;
  localparam int HISTORY_L1_CARRIER = 1;
  localparam int HISTORY_L5_CODE    = 2;
  localparam int HISTORY_L5_CARRIER = 3;

  typedef bit [CODE_TABLE_LENGTH-1:0] code_table_t;

  // One frequency's fields, as stored by the core
  typedef struct packed {
    logic [31:0]      mod_code_rate;
    logic [31:0]      mod_carrier_rate;
    logic [31:0]      trk_code_rate;
    logic [31:0]      trk_carrier_rate;
    logic [13:0]      code_length;
    logic [7:0]       periods_per_symbol;
    logic [12:0]      mod_code_init_i;
    logic [12:0]      mod_code_init_q;
    logic [12:0]      trk_code_init;
    logic [7:0][9:0]  shaper;
    logic [3:0]       dump_shift;
    logic [2:0]       spacing;
    logic [17:0]      k_carrier_p;
    logic [17:0]      k_carrier_i;
    logic [17:0]      k_code;
    logic [17:0]      k_uplink_code;
    logic [17:0]      k_uplink_carrier;
    logic [31:0]      target_code;
    logic [31:0]      target_carrier;
    logic [17:0]      iono_scale_code;
    logic [17:0]      iono_scale_carrier;
    logic [17:0]      iono_gain_code;
    logic [17:0]      iono_gain_carrier;
  } band_set_t;

  typedef struct packed {
    band_set_t [1:0]  band;
    logic [1:0]       mod_en;
    logic [1:0]       trk_en;
    logic             loop_en;
    logic             iono_en;
    logic             restart;
    logic [8:0]       round_trip;
    logic [3:0]       smooth_shift;
  } config_set_t;

  typedef struct packed {
    logic [47:0] phase;
    logic [47:0] word;
  } nco_t;

  // NCO pair, chip index and cycle counter of one modulator or tracker
  typedef struct packed {
    logic        running;
    nco_t        code;
    nco_t        carrier;
    logic [13:0] chip;
    logic [15:0] cycles;
  } generator_t;

  typedef struct packed {
    logic [11:0] l1_i;
    logic [11:0] l1_q;
    logic        l1_valid;
    logic [11:0] l5_i;
    logic [11:0] l5_q;
    logic        l5_valid;
  } uplink_sample_t;

  class sbas_model;

    // Port values after the last edge
    logic [11:0] ul_l1_i, ul_l1_q, ul_l5_i, ul_l5_q;
    logic        ul_l1_valid, ul_l5_valid;

    // Book-keeping
    int unsigned edge_count;
    int unsigned event_count;
    int unsigned last_event_edge;
    bit          pending;

    // Configuration
    config_set_t active;
    config_set_t pending_set;

    // Epoch timer and PPS counter
    bit              seen_event;
    bit              epoch_pin;
    bit [DUMP_DELAY:0] epoch_rises;
    int unsigned     epoch_length;
    bit              pps_pin;
    logic [15:0]     second_count;
    logic [DUMP_DELAY:0][15:0] second_count_history;

    // Sticky and status flags
    bit       early_strobe;
    bit       missing_strobe;
    bit [1:0] underrun;
    bit       valid;
    int       fill;

    // Sine and cosine tables
    int cos_table[1024];
    int sin_table[1024];

    // Code tables and the initial states they were built from
    code_table_t mod_code_bits[3];
    code_table_t trk_code_bits[2];
    logic [12:0] mod_table_init[3];
    logic [12:0] trk_table_init[2];
    bit          tables_built;

    // Modulators
    generator_t  modulator[2];
    int unsigned period_count[2];
    int unsigned symbol_index[2];
    int          slot[2];
    int          bit_index[2];
    logic [7:0]  message_byte[2];
    logic [5:0]  encoder_memory[2];
    logic [7:0]  chip_history[3];
    logic [31:0] slot_ready[2];

    // Trackers
    generator_t  tracker[2];
    logic [REPLICA_DEPTH-1:0] replica[2];
    longint      accumulator_i[2][CORRELATORS];
    longint      accumulator_q[2][CORRELATORS];
    longint      period_i[2][CORRELATORS];
    longint      period_q[2][CORRELATORS];
    longint      dump_i[2][CORRELATORS];
    longint      dump_q[2][CORRELATORS];

    // Snapshots of the last event
    logic [31:0] cmd_code[2];
    logic [31:0] cmd_carrier[2];
    logic [31:0] meas_code[2];
    logic [31:0] meas_carrier[2];

    // Loop processor results, signed values kept sign-extended
    longint      d_code[2];
    longint      d_carrier[2];
    longint      integrator[2];
    logic [31:0] trk_code_word[2];
    logic [31:0] trk_carrier_word[2];
    longint      e_code[2];
    longint      e_carrier[2];
    longint      u_code[2];
    longint      u_carrier[2];
    longint      t_code[2];
    longint      t_carrier[2];
    logic [47:0] mod_code_word[2];
    logic [47:0] mod_carrier_word[2];

    // Ionosphere estimator
    bit          iono_started;
    longint      smoothed;
    longint      previous_carrier_diff;
    longint      steer_code[2];
    longint      steer_carrier[2];

    // Memories, kept through a core reset
    logic [7:0]  message[2][MESSAGE_BYTES];
    logic [31:0] history[4][HISTORY_DEPTH];

    // Output registers
    uplink_sample_t output_pipe[OUTPUT_LATENCY];
    int             output_index;

    function new();
      build_sin_cos_tables();
      foreach (message[band, index]) message[band][index] = 'x;
      foreach (history[memory, entry]) history[memory][entry] = 'x;
      tables_built = 0;
      edge_count = 0;
      last_event_edge = 0;
      reset_state();
    endfunction

    // ------------------------------------------------------------------
    // Notation
    // ------------------------------------------------------------------

    // Low bits of a value, read as signed
    static function longint wrap(longint value, int width);
      longint shifted;
      shifted = value <<< (64 - width);
      return shifted >>> (64 - width);
    endfunction

    static function longint saturate(longint value, int width);
      longint high;
      high = (longint'(1) <<< (width - 1)) - 1;
      if (value > high) return high;
      if (value < -high - 1) return -high - 1;
      return value;
    endfunction

    static function longint sat18(longint value);
      return saturate(value, 18);
    endfunction

    static function longint sat12(longint value);
      return saturate(value, 12);
    endfunction

    static function longint sext(logic [31:0] value, int width);
      return wrap(longint'(value), width);
    endfunction

    static function longint amplitude(logic chip_bit);
      return chip_bit ? -1 : 1;
    endfunction

    static function longint magnitude(longint value);
      return value < 0 ? -value : value;
    endfunction

    // ------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------

    // An ignored strobe sets EARLY_STROBE at the edge its dump event would have had
    function int epoch_timer(bit strobe);
      int unsigned spacing;
      epoch_rises = {epoch_rises[DUMP_DELAY-1:0], strobe && !epoch_pin};
      epoch_pin = strobe;
      spacing = edge_count - last_event_edge;

      if (epoch_rises[DUMP_DELAY]) begin
        if (!seen_event || spacing >= MIN_EPOCH) return STROBE_EVENT;
        early_strobe = 1;
      end

      if (seen_event && spacing == MAX_EPOCH) begin
        missing_strobe = 1;
        return FORCED_EVENT;
      end
      return NO_EVENT;
    endfunction

    function void pps_counter(bit strobe);
      if (strobe && !pps_pin) second_count = second_count + 16'd1;
      pps_pin = strobe;
      second_count_history = {second_count_history[DUMP_DELAY-1:0], second_count};
    endfunction

    // ------------------------------------------------------------------
    // Configuration and apply
    // ------------------------------------------------------------------

    static function band_set_t decode_band(input logic [31:0] shadow[0:66], input int band);
      band_set_t set;
      int base;
      base = band == L1 ? 0 : 32;
      set = '0;
      set.mod_code_rate      = shadow[base + 0];
      set.mod_carrier_rate   = shadow[base + 1];
      set.trk_code_rate      = shadow[base + 2];
      set.trk_carrier_rate   = shadow[base + 3];
      set.code_length        = shadow[base + 4][13:0];
      set.periods_per_symbol = shadow[base + 4][23:16];
      if (band == L1) begin
        set.mod_code_init_i = {3'b000, shadow[base + 5][9:0]};
        set.trk_code_init   = {3'b000, shadow[base + 6][9:0]};
      end else begin
        set.mod_code_init_i = shadow[base + 5][12:0];
        set.mod_code_init_q = shadow[base + 5][28:16];
        set.trk_code_init   = shadow[base + 6][12:0];
      end
      for (int pair = 0; pair < 4; pair++) begin
        set.shaper[2 * pair]     = shadow[base + 7 + pair][9:0];
        set.shaper[2 * pair + 1] = shadow[base + 7 + pair][25:16];
      end
      set.dump_shift         = shadow[base + 11][3:0];
      set.spacing            = shadow[base + 11][10:8];
      set.k_carrier_p        = shadow[base + 12][17:0];
      set.k_carrier_i        = shadow[base + 13][17:0];
      set.k_code             = shadow[base + 14][17:0];
      set.k_uplink_code      = shadow[base + 15][17:0];
      set.k_uplink_carrier   = shadow[base + 16][17:0];
      set.target_code        = shadow[base + 17];
      set.target_carrier     = shadow[base + 18];
      set.iono_scale_code    = shadow[base + 19][17:0];
      set.iono_scale_carrier = shadow[base + 20][17:0];
      set.iono_gain_code     = shadow[base + 21][17:0];
      set.iono_gain_carrier  = shadow[base + 22][17:0];
      return set;
    endfunction

    static function config_set_t decode_set(input logic [31:0] shadow[0:66]);
      config_set_t set;
      set = '0;
      set.band[L1]     = decode_band(shadow, L1);
      set.band[L5]     = decode_band(shadow, L5);
      set.mod_en       = shadow[64][1:0];
      set.trk_en       = shadow[64][3:2];
      set.loop_en      = shadow[64][4];
      set.iono_en      = shadow[64][5];
      set.restart      = shadow[64][8];
      set.round_trip   = shadow[65][8:0];
      set.smooth_shift = shadow[66][3:0];
      return set;
    endfunction

    // Shadow reset values
    static function config_set_t reset_set();
      logic [31:0] shadow[0:66];
      foreach (shadow[index]) shadow[index] = '0;
      shadow[0]  = 32'h0333_3333;
      shadow[2]  = 32'h0333_3333;
      shadow[4]  = {8'h00, 8'd2, 2'b00, 14'd1023};
      shadow[5]  = 32'h0000_03FF;
      shadow[6]  = 32'h0000_03FF;
      shadow[32] = 32'h2000_0000;
      shadow[34] = 32'h2000_0000;
      shadow[36] = {8'h00, 8'd2, 2'b00, 14'd10230};
      shadow[37] = 32'h1FFF_1FFF;
      shadow[38] = 32'h0000_1FFF;
      shadow[65] = 32'd260;
      return decode_set(shadow);
    endfunction

    // The set waits for the first dump event after this call. The bench keeps
    // the APPLY completion clear of the strobe pin edge up to that event.
    function void apply(input logic [31:0] shadow[0:66]);
      pending_set = decode_set(shadow);
      pending = 1;
    endfunction

    function int round_trip_epochs();
      return active.round_trip < 2 ? 2 : int'(active.round_trip);
    endfunction

    // ------------------------------------------------------------------
    // Starts and stops
    // ------------------------------------------------------------------

    static function generator_t start_generator(logic [31:0] code_rate, logic [31:0] carrier_rate);
      generator_t unit;
      unit = '0;
      unit.running = 1;
      unit.code.word = {code_rate, 16'h0000};
      unit.carrier.word = {carrier_rate, 16'h0000};
      return unit;
    endfunction

    function void start_modulator(int band);
      modulator[band] = start_generator(active.band[band].mod_code_rate,
                                        active.band[band].mod_carrier_rate);
      period_count[band] = 0;
      symbol_index[band] = 0;
      encoder_memory[band] = '0;
      if (band == L1) chip_history[STREAM_L1] = '0;
      else begin
        chip_history[STREAM_I5] = '0;
        chip_history[STREAM_Q5] = '0;
      end
      slot[band] = int'(second_count_history[DUMP_DELAY][4:0]);
      bit_index[band] = 0;
      begin_slot(band);
      fetch_byte(band);
      u_code[band] = 0;
      u_carrier[band] = 0;
      t_code[band] = 0;
      t_carrier[band] = 0;
    endfunction

    function void start_tracker(int band);
      tracker[band] = start_generator(active.band[band].trk_code_rate,
                                      active.band[band].trk_carrier_rate);
      integrator[band] = 0;
      replica[band] = '0;
      clear_correlators(band);
    endfunction

    function void stop_modulator(int band);
      modulator[band] = '0;
      period_count[band] = 0;
      symbol_index[band] = 0;
      bit_index[band] = 0;
      encoder_memory[band] = '0;
    endfunction

    function void stop_tracker(int band);
      tracker[band] = '0;
      replica[band] = '0;
      clear_correlators(band);
    endfunction

    // ------------------------------------------------------------------
    // NCOs
    // ------------------------------------------------------------------

    static function nco_t nco_advance(input nco_t nco, output bit carry);
      logic [48:0] sum;
      sum = {1'b0, nco.phase} + {1'b0, nco.word};
      carry = sum[48];
      nco.phase = sum[47:0];
      return nco;
    endfunction

    // Returns the unit one state on, with period_end set where the chip index returned to 0
    static function generator_t advance_generator(input generator_t unit, input int code_length,
                                                  output bit period_end);
      bit code_carry;
      bit carrier_carry;
      unit.code = nco_advance(unit.code, code_carry);
      unit.carrier = nco_advance(unit.carrier, carrier_carry);
      period_end = 0;
      if (code_carry) begin
        // A chip index at or past the end of a shortened code also ends the period
        if (int'(unit.chip) >= code_length - 1) begin
          unit.chip = '0;
          period_end = 1;
        end else begin
          unit.chip = unit.chip + 14'd1;
        end
      end
      if (carrier_carry) unit.cycles = unit.cycles + 16'd1;
      return unit;
    endfunction

    static function logic [31:0] code_snapshot(generator_t unit);
      return {unit.chip, unit.code.phase[47:30]};
    endfunction

    static function logic [31:0] carrier_snapshot(generator_t unit);
      return {unit.cycles, unit.carrier.phase[47:32]};
    endfunction

    function void advance_modulator(int band);
      bit period_end;
      modulator[band] = advance_generator(modulator[band], int'(active.band[band].code_length), period_end);
      if (period_end) end_code_period(band);
    endfunction

    function void advance_tracker(int band);
      bit period_end;
      tracker[band] = advance_generator(tracker[band], int'(active.band[band].code_length), period_end);
      if (period_end) end_tracker_period(band);
    endfunction

    // ------------------------------------------------------------------
    // Code generators
    // ------------------------------------------------------------------

    static function logic [12:0] shift_register_step(logic [12:0] state, int stages, logic [12:0] feedback);
      logic [12:0] mask;
      mask = 13'((32'd1 << stages) - 1);
      return ((state << 1) | 13'(^(state & feedback))) & mask;
    endfunction

    // L1 code bit for every chip index. The tables are output arguments, because
    // a wide function result came back as 0 in Verilator 5.046.
    static function void l1_code(output code_table_t bits, input logic [9:0] g2_init);
      logic [12:0] g1;
      logic [12:0] g2;
      g1 = 13'h03FF;
      g2 = {3'b000, g2_init};
      for (int i = 0; i < CODE_TABLE_LENGTH; i++) begin
        bits[i] = g1[9] ^ g2[9];
        g1 = shift_register_step(g1, 10, G1_FEEDBACK);
        g2 = shift_register_step(g2, 10, G2_FEEDBACK);
      end
    endfunction

    // L5 code bit for every chip index, XA short-cycled to 8,190 chips
    static function void l5_code(output code_table_t bits, input logic [12:0] xb_init);
      logic [12:0] xa;
      logic [12:0] xb;
      xa = 13'h1FFF;
      xb = xb_init;
      for (int i = 0; i < CODE_TABLE_LENGTH; i++) begin
        bits[i] = xa[12] ^ xb[12];
        xa = (i + 1) % XA_PERIOD == 0 ? 13'h1FFF : shift_register_step(xa, 13, XA_FEEDBACK);
        xb = shift_register_step(xb, 13, XB_FEEDBACK);
      end
    endfunction

    // Tables follow the active set, so a changed initial state acts from the event
    function void build_code_tables();
      logic [12:0] mod_init[3];
      logic [12:0] trk_init[2];
      mod_init[STREAM_L1] = active.band[L1].mod_code_init_i;
      mod_init[STREAM_I5] = active.band[L5].mod_code_init_i;
      mod_init[STREAM_Q5] = active.band[L5].mod_code_init_q;
      trk_init[L1] = active.band[L1].trk_code_init;
      trk_init[L5] = active.band[L5].trk_code_init;

      for (int stream = 0; stream < 3; stream++) begin
        if (!tables_built || mod_init[stream] !== mod_table_init[stream]) begin
          if (stream == STREAM_L1) l1_code(mod_code_bits[stream], mod_init[stream][9:0]);
          else l5_code(mod_code_bits[stream], mod_init[stream]);
          mod_table_init[stream] = mod_init[stream];
        end
      end
      for (int band = 0; band < 2; band++) begin
        if (!tables_built || trk_init[band] !== trk_table_init[band]) begin
          if (band == L1) l1_code(trk_code_bits[band], trk_init[band][9:0]);
          else l5_code(trk_code_bits[band], trk_init[band]);
          trk_table_init[band] = trk_init[band];
        end
      end
      tables_built = 1;
    endfunction

    // ------------------------------------------------------------------
    // Messages and the convolutional encoder
    // ------------------------------------------------------------------

    // Returns {g1, g2}, with memory[0] as u1 (newest) and memory[5] as u6
    static function logic [1:0] convolutional_encoder(logic u, logic [5:0] memory);
      logic g1;
      logic g2;
      g1 = u ^ memory[0] ^ memory[1] ^ memory[2] ^ memory[5];
      g2 = u ^ memory[1] ^ memory[2] ^ memory[4] ^ memory[5];
      return {g1, g2};
    endfunction

    function void begin_slot(int band);
      if (slot_ready[band][slot[band]]) slot_ready[band][slot[band]] = 1'b0;
      else underrun[band] = 1;
    endfunction

    // A byte is read as its first bit begins
    function void fetch_byte(int band);
      message_byte[band] = message[band][32 * slot[band] + bit_index[band] / 8];
    endfunction

    function logic message_bit(int band);
      return message_byte[band][7 - bit_index[band] % 8];
    endfunction

    function void next_message_bit(int band);
      encoder_memory[band] = {encoder_memory[band][4:0], message_bit(band)};
      bit_index[band]++;
      if (bit_index[band] == SLOT_BITS) begin
        bit_index[band] = 0;
        slot[band] = (slot[band] + 1) % 32;
        begin_slot(band);
      end
      if (bit_index[band] % 8 == 0) fetch_byte(band);
    endfunction

    function void end_code_period(int band);
      period_count[band]++;
      if (period_count[band] >= int'(active.band[band].periods_per_symbol)) begin
        period_count[band] = 0;
        symbol_index[band]++;
        if (symbol_index[band] % 2 == 0) next_message_bit(band);
      end
    endfunction

    function logic current_symbol(int band);
      logic [1:0] encoded;
      encoded = convolutional_encoder(message_bit(band), encoder_memory[band]);
      return symbol_index[band] % 2 == 0 ? encoded[1] : encoded[0];
    endfunction

    // ------------------------------------------------------------------
    // Chips, shaping and rotation
    // ------------------------------------------------------------------

    function void build_sin_cos_tables();
      real angle;
      for (int p = 0; p < 1024; p++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(2 * p + 1) / 2048.0;
        cos_table[p] = int'($floor(511.0 * $cos(angle) + 0.5));
        sin_table[p] = int'($floor(511.0 * $sin(angle) + 0.5));
      end
    endfunction

    // chips[i] is the chip bit of state n - i
    static function longint shape(logic [7:0] chips, logic [7:0][9:0] coefficients);
      longint sum;
      sum = 0;
      for (int i = 0; i < 8; i++)
        sum += sext(32'(coefficients[i]), 10) * amplitude(chips[i]);
      return sum;
    endfunction

    function void rotate(input longint b_i, input longint b_q, input logic [9:0] p,
                         output logic [11:0] y_i, output logic [11:0] y_q);
      longint cosine;
      longint sine;
      longint value;
      cosine = longint'(cos_table[p]);
      sine = longint'(sin_table[p]);
      value = sat12((b_i * cosine - b_q * sine + 512) >>> 10);
      y_i = value[11:0];
      value = sat12((b_i * sine + b_q * cosine + 512) >>> 10);
      y_q = value[11:0];
    endfunction

    // Data chip bits of the state, shaped and rotated. A message byte that was
    // never written makes the sample X.
    function void modulate(int band, output logic [11:0] y_i, output logic [11:0] y_q,
                           output logic sample_valid);
      logic [7:0][9:0] coefficients;
      logic symbol;
      longint b_i;
      longint b_q;
      int chip;
      int stream;

      y_i = '0;
      y_q = '0;
      sample_valid = modulator[band].running;
      if (!modulator[band].running) return;

      coefficients = active.band[band].shaper;
      chip = int'(modulator[band].chip);
      symbol = current_symbol(band);
      stream = band == L1 ? STREAM_L1 : STREAM_I5;
      chip_history[stream] = {chip_history[stream][6:0], mod_code_bits[stream][chip] ^ symbol};
      b_i = shape(chip_history[stream], coefficients);
      b_q = 0;
      if (band == L5) begin
        chip_history[STREAM_Q5] = {chip_history[STREAM_Q5][6:0], mod_code_bits[STREAM_Q5][chip]};
        b_q = shape(chip_history[STREAM_Q5], coefficients);
      end

      rotate(b_i, b_q, modulator[band].carrier.phase[47:38], y_i, y_q);
      if ($isunknown(chip_history[stream])) begin
        y_i = 'x;
        y_q = 'x;
      end
    endfunction

    // ------------------------------------------------------------------
    // Latency and valid
    // ------------------------------------------------------------------

    function void output_registers(uplink_sample_t sample);
      uplink_sample_t leaving;
      leaving = output_pipe[output_index];
      output_pipe[output_index] = sample;
      output_index = (output_index + 1) % OUTPUT_LATENCY;
      ul_l1_i     = leaving.l1_i;
      ul_l1_q     = leaving.l1_q;
      ul_l1_valid = leaving.l1_valid;
      ul_l5_i     = leaving.l5_i;
      ul_l5_q     = leaving.l5_q;
      ul_l5_valid = leaving.l5_valid;
    endfunction

    // ------------------------------------------------------------------
    // Downlink trackers
    // ------------------------------------------------------------------

    function void wipe_off(input logic [7:0] x_i, input logic [7:0] x_q, input logic [9:0] p,
                           output longint w_i, output longint w_q);
      longint sample_i;
      longint sample_q;
      longint cosine;
      longint sine;
      sample_i = sext(32'(x_i), 8);
      sample_q = sext(32'(x_q), 8);
      cosine = longint'(cos_table[p]);
      sine = longint'(sin_table[p]);
      w_i = (sample_i * cosine + sample_q * sine + 64) >>> 7;
      w_q = (sample_q * cosine - sample_i * sine + 64) >>> 7;
    endfunction

    function void correlate(int band, longint w_i, longint w_q);
      int spacing;
      longint sign;
      spacing = int'(active.band[band].spacing) + 1;
      for (int j = 0; j < CORRELATORS; j++) begin
        sign = amplitude(replica[band][j * spacing]);
        accumulator_i[band][j] = wrap(accumulator_i[band][j] + sign * w_i, 28);
        accumulator_q[band][j] = wrap(accumulator_q[band][j] + sign * w_q, 28);
      end
    endfunction

    function void track(int band, logic [7:0] x_i, logic [7:0] x_q);
      longint w_i;
      longint w_q;
      if (!tracker[band].running) return;
      replica[band] = {replica[band][REPLICA_DEPTH-2:0], trk_code_bits[band][int'(tracker[band].chip)]};
      wipe_off(x_i, x_q, tracker[band].carrier.phase[47:38], w_i, w_q);
      correlate(band, w_i, w_q);
    endfunction

    // A start or a stop drops the period in progress and the last finished one
    function void clear_correlators(int band);
      for (int j = 0; j < CORRELATORS; j++) begin
        accumulator_i[band][j] = 0;
        accumulator_q[band][j] = 0;
        period_i[band][j] = 0;
        period_q[band][j] = 0;
      end
    endfunction

    // Called as the chip index returns to 0, before the state's own sample is added
    function void end_tracker_period(int band);
      for (int j = 0; j < CORRELATORS; j++) begin
        period_i[band][j] = accumulator_i[band][j];
        period_q[band][j] = accumulator_q[band][j];
        accumulator_i[band][j] = 0;
        accumulator_q[band][j] = 0;
      end
    endfunction

    // Called before the event's own state is taken, so the period sums hold the last period that
    // ended at D - 2 or earlier. A period that ends at D - 1 reaches them only at the event's state.
    function void dump_correlators(int band);
      for (int j = 0; j < CORRELATORS; j++) begin
        dump_i[band][j] = period_i[band][j];
        dump_q[band][j] = period_q[band][j];
      end
    endfunction

    // ------------------------------------------------------------------
    // Loop processor
    // ------------------------------------------------------------------

    static function longint scale_dump(longint dump, int shift);
      return sat18(dump >>> shift);
    endfunction

    static function longint power(longint i, longint q);
      return i * i + q * q;
    endfunction

    static function longint quot(longint a, longint b);
      if (a >= b) return 32767;
      return (a <<< 15) / b;
    endfunction

    static function longint code_discriminator(longint early, longint late);
      longint difference;
      if (early + late == 0) return 0;
      difference = early - late;
      return difference < 0 ? -quot(-difference, early + late) : quot(difference, early + late);
    endfunction

    static function longint carrier_discriminator(longint i_prompt, longint q_prompt);
      longint ratio;
      if (q_prompt == 0) return 0;
      ratio = quot(magnitude(q_prompt), magnitude(i_prompt));
      return q_prompt < 0 ? -ratio : ratio;
    endfunction

    function void discriminators(int band);
      int shift;
      int prompt;
      longint i_early, q_early, i_prompt, q_prompt, i_late, q_late;
      shift = int'(active.band[band].dump_shift);
      prompt = (CORRELATORS - 1) / 2;
      i_early  = scale_dump(dump_i[band][prompt - 1], shift);
      q_early  = scale_dump(dump_q[band][prompt - 1], shift);
      i_prompt = scale_dump(dump_i[band][prompt], shift);
      q_prompt = scale_dump(dump_q[band][prompt], shift);
      i_late   = scale_dump(dump_i[band][prompt + 1], shift);
      q_late   = scale_dump(dump_q[band][prompt + 1], shift);
      d_code[band] = code_discriminator(power(i_early, q_early), power(i_late, q_late));
      d_carrier[band] = carrier_discriminator(i_prompt, q_prompt);
    endfunction

    function void tracker_words(int band);
      band_set_t set;
      longint carrier_word;
      longint code_word;
      set = active.band[band];
      if (!tracker[band].running) begin
        integrator[band] = 0;
        trk_code_word[band] = set.trk_code_rate;
        trk_carrier_word[band] = set.trk_carrier_rate;
        return;
      end
      integrator[band] = wrap(integrator[band] + ((sext(32'(set.k_carrier_i), 18) * d_carrier[band]) >>> 8), 32);
      carrier_word = wrap(longint'(set.trk_carrier_rate) + integrator[band]
                          + ((sext(32'(set.k_carrier_p), 18) * d_carrier[band]) >>> 8), 32);
      code_word = wrap(longint'(set.trk_code_rate) + ((sext(32'(set.k_code), 18) * d_code[band]) >>> 8), 32);
      trk_carrier_word[band] = carrier_word[31:0];
      trk_code_word[band] = code_word[31:0];
    endfunction

    // d is the exact difference of two 32-bit snapshots
    static function longint code_error(logic [31:0] measured, logic [31:0] commanded, int code_length);
      longint d;
      longint period;
      d = longint'(measured) - longint'(commanded);
      period = longint'(code_length) <<< 18;
      if (d >= period / 2) d = d - period;
      else if (d < -(period / 2)) d = d + period;
      return wrap(d, 32);
    endfunction

    static function longint carrier_error(logic [31:0] measured, logic [31:0] commanded);
      return wrap(longint'(measured) - longint'(commanded), 32);
    endfunction

    function void round_trip_error(int band);
      int address;
      int code_memory;
      code_memory = band == L1 ? HISTORY_L1_CODE : HISTORY_L5_CODE;
      if (!valid) begin
        e_code[band] = 0;
        e_carrier[band] = 0;
        return;
      end
      address = int'((event_count - round_trip_epochs()) % HISTORY_DEPTH);
      e_code[band] = code_error(meas_code[band], history[code_memory][address],
                                int'(active.band[band].code_length));
      e_carrier[band] = carrier_error(meas_carrier[band], history[code_memory + 1][address]);
    endfunction

    // The inner difference is taken exactly before sat18
    static function longint steer(longint u, longint gain, longint target, longint error);
      return wrap(u + ((gain * sat18(target - error - u)) >>> 16), 32);
    endfunction

    function void uplink_steering(int band);
      band_set_t set;
      set = active.band[band];
      if (!active.loop_en) begin
        u_code[band] = 0;
        u_carrier[band] = 0;
      end else if (valid) begin
        u_code[band] = steer(u_code[band], sext(32'(set.k_uplink_code), 18),
                             sext(set.target_code, 32), e_code[band]);
        u_carrier[band] = steer(u_carrier[band], sext(32'(set.k_uplink_carrier), 18),
                                sext(set.target_carrier, 32), e_carrier[band]);
      end
    endfunction

    // Q = sign(Delta) * floor(|Delta| * 2^scale_bits / N), so it truncates toward zero
    static function longint command_step(longint delta, longint epoch_cycles, int scale_bits);
      longint step;
      step = (magnitude(delta) <<< scale_bits) / epoch_cycles;
      return delta < 0 ? -step : step;
    endfunction

    static function logic [47:0] interpolate(logic [31:0] rate, longint target_before, longint target_after,
                                             longint epoch_cycles, int scale_bits);
      longint delta;
      longint step;
      delta = sat18(wrap(target_after - target_before, 32));
      step = command_step(delta, epoch_cycles, scale_bits);
      return {rate, 16'h0000} + step[47:0];
    endfunction

    function void command_interpolation(int band);
      longint steer_code_output;
      longint steer_carrier_output;
      longint target_code_next;
      longint target_carrier_next;
      steer_code_output = active.iono_en ? steer_code[band] : 0;
      steer_carrier_output = active.iono_en ? steer_carrier[band] : 0;
      target_code_next = wrap(u_code[band] + steer_code_output, 32);
      target_carrier_next = wrap(u_carrier[band] + steer_carrier_output, 32);
      mod_code_word[band] = interpolate(active.band[band].mod_code_rate, t_code[band], target_code_next,
                                        longint'(epoch_length), 30);
      mod_carrier_word[band] = interpolate(active.band[band].mod_carrier_rate, t_carrier[band],
                                           target_carrier_next, longint'(epoch_length), 32);
      t_code[band] = target_code_next;
      t_carrier[band] = target_carrier_next;
    endfunction

    function void loop_processor();
      for (int band = 0; band < 2; band++) begin
        discriminators(band);
        tracker_words(band);
        round_trip_error(band);
      end
      ionosphere_estimator();
      for (int band = 0; band < 2; band++) begin
        uplink_steering(band);
        command_interpolation(band);
      end
    endfunction

    // ------------------------------------------------------------------
    // Ionosphere estimator
    // ------------------------------------------------------------------

    function void clear_ionosphere();
      iono_started = 0;
      smoothed = 0;
      previous_carrier_diff = 0;
      steer_code = '{default: 0};
      steer_carrier = '{default: 0};
    endfunction

    // The first update also sets previous_carrier_diff
    function void ionosphere_estimator();
      longint code_range[2];
      longint carrier_range[2];
      longint code_diff;
      longint carrier_diff;
      longint predicted;
      longint smoothed_18;
      if (!(active.iono_en && valid)) return;

      for (int band = 0; band < 2; band++) begin
        code_range[band] = (sat18(e_code[band]) * sext(32'(active.band[band].iono_scale_code), 18)) >>> 8;
        carrier_range[band] = (sat18(e_carrier[band]) * sext(32'(active.band[band].iono_scale_carrier), 18)) >>> 8;
      end
      code_diff = wrap(code_range[L1] - code_range[L5], 32);
      carrier_diff = wrap(carrier_range[L1] - carrier_range[L5], 32);

      if (!iono_started) begin
        smoothed = code_diff;
        iono_started = 1;
      end else begin
        predicted = wrap(smoothed + carrier_diff - previous_carrier_diff, 32);
        smoothed = wrap(predicted + (wrap(code_diff - predicted, 32) >>> active.smooth_shift), 32);
      end
      previous_carrier_diff = carrier_diff;

      smoothed_18 = sat18(smoothed);
      for (int band = 0; band < 2; band++) begin
        steer_code[band] = (smoothed_18 * sext(32'(active.band[band].iono_gain_code), 18)) >>> 8;
        steer_carrier[band] = -((smoothed_18 * sext(32'(active.band[band].iono_gain_carrier), 18)) >>> 8);
      end
    endfunction

    // ------------------------------------------------------------------
    // History
    // ------------------------------------------------------------------

    function void history_write();
      int address;
      address = int'(event_count % HISTORY_DEPTH);
      history[HISTORY_L1_CODE][address]    = cmd_code[L1];
      history[HISTORY_L1_CARRIER][address] = cmd_carrier[L1];
      history[HISTORY_L5_CODE][address]    = cmd_code[L5];
      history[HISTORY_L5_CARRIER][address] = cmd_carrier[L5];
    endfunction

    function void update_fill(bit invalidating);
      if (invalidating) fill = 0;
      else if (fill < MAX_FILL) fill++;
      valid = fill >= round_trip_epochs() + 1;
    endfunction

    // ------------------------------------------------------------------
    // Dump events and the core edge
    // ------------------------------------------------------------------

    function void dump_event(bit forced);
      config_set_t previous;
      bit new_set;
      bit [1:0] mod_start;
      bit [1:0] trk_start;
      bit invalidating;

      // Count and length
      event_count++;
      epoch_length = seen_event ? edge_count - last_event_edge : MAX_EPOCH;
      last_event_edge = edge_count;
      seen_event = 1;

      // Correlator dumps
      dump_correlators(L1);
      dump_correlators(L5);

      // Pending set
      previous = active;
      new_set = pending;
      if (pending) begin
        active = pending_set;
        pending = 0;
        build_code_tables();
      end

      // Starts and stops
      for (int band = 0; band < 2; band++) begin
        mod_start[band] = active.mod_en[band] && (!previous.mod_en[band] || (new_set && active.restart));
        trk_start[band] = active.trk_en[band] && (!previous.trk_en[band] || (new_set && active.restart));

        if (mod_start[band]) start_modulator(band);
        else if (active.mod_en[band]) begin
          advance_modulator(band);
          modulator[band].code.word = mod_code_word[band];
          modulator[band].carrier.word = mod_carrier_word[band];
        end else stop_modulator(band);

        if (trk_start[band]) start_tracker(band);
        else if (active.trk_en[band]) begin
          advance_tracker(band);
          tracker[band].code.word = {trk_code_word[band], 16'h0000};
          tracker[band].carrier.word = {trk_carrier_word[band], 16'h0000};
        end else stop_tracker(band);
      end

      // Snapshots
      for (int band = 0; band < 2; band++) begin
        cmd_code[band]     = code_snapshot(modulator[band]);
        cmd_carrier[band]  = carrier_snapshot(modulator[band]);
        meas_code[band]    = code_snapshot(tracker[band]);
        meas_carrier[band] = carrier_snapshot(tracker[band]);
      end

      // History and comparison validity
      history_write();
      invalidating = forced || (new_set && active.round_trip != previous.round_trip)
                     || (|mod_start) || (|trk_start);
      update_fill(invalidating);

      // Estimator clears
      if ((|mod_start) || (|trk_start) || (new_set && previous.iono_en && !active.iono_en))
        clear_ionosphere();

      loop_processor();
    endfunction

    function void core_edge(input logic epoch_strobe, input logic pps_strobe,
                            input logic [7:0] dl_l1_i, input logic [7:0] dl_l1_q,
                            input logic [7:0] dl_l5_i, input logic [7:0] dl_l5_q);
      int event_kind;
      uplink_sample_t sample;

      edge_count++;
      event_kind = epoch_timer(epoch_strobe === 1'b1);
      pps_counter(pps_strobe === 1'b1);

      if (event_kind != NO_EVENT) dump_event(event_kind == FORCED_EVENT);
      else begin
        for (int band = 0; band < 2; band++) begin
          if (modulator[band].running) advance_modulator(band);
          if (tracker[band].running) advance_tracker(band);
        end
      end

      modulate(L1, sample.l1_i, sample.l1_q, sample.l1_valid);
      modulate(L5, sample.l5_i, sample.l5_q, sample.l5_valid);
      track(L1, dl_l1_i, dl_l1_q);
      track(L5, dl_l5_i, dl_l5_q);
      output_registers(sample);
    endfunction

    // ------------------------------------------------------------------
    // Bus writes that reach the core
    // ------------------------------------------------------------------

    function void write_message(input int band, input int index, input logic [7:0] value);
      if (band != L1 && band != L5) $error("write_message: band %0d is neither 0 (L1) nor 1 (L5)", band);
      else message[band][index] = value;
    endfunction

    function void set_slot_ready(input int band, input logic [31:0] bits);
      if (band != L1 && band != L5) $error("set_slot_ready: band %0d is neither 0 (L1) nor 1 (L5)", band);
      else slot_ready[band] = slot_ready[band] | bits;
    endfunction

    // Clears act before the next edge, whose own flags then stay set
    function void clear_status(input logic [31:0] bits);
      if (bits[3]) early_strobe = 0;
      if (bits[4]) missing_strobe = 0;
      if (bits[5]) underrun[L1] = 0;
      if (bits[6]) underrun[L5] = 0;
    endfunction

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    function void reset_state();
      uplink_sample_t idle;
      active = reset_set();
      pending_set = active;
      pending = 0;
      build_code_tables();

      event_count = 0;
      seen_event = 0;
      epoch_pin = 0;
      epoch_rises = '0;
      epoch_length = 0;
      pps_pin = 0;
      second_count = '0;
      second_count_history = '0;

      early_strobe = 0;
      missing_strobe = 0;
      underrun = '0;
      valid = 0;
      fill = 0;
      slot_ready = '{default: '0};

      for (int band = 0; band < 2; band++) begin
        stop_modulator(band);
        stop_tracker(band);
        message_byte[band] = '0;
        dump_correlators(band);
        cmd_code[band] = '0;
        cmd_carrier[band] = '0;
        meas_code[band] = '0;
        meas_carrier[band] = '0;
        d_code[band] = 0;
        d_carrier[band] = 0;
        integrator[band] = 0;
        trk_code_word[band] = '0;
        trk_carrier_word[band] = '0;
        e_code[band] = 0;
        e_carrier[band] = 0;
        u_code[band] = 0;
        u_carrier[band] = 0;
        t_code[band] = 0;
        t_carrier[band] = 0;
        mod_code_word[band] = '0;
        mod_carrier_word[band] = '0;
      end
      chip_history = '{default: '0};
      clear_ionosphere();

      idle = '0;
      output_pipe = '{default: idle};
      output_index = 0;
      {ul_l1_i, ul_l1_q, ul_l1_valid, ul_l5_i, ul_l5_q, ul_l5_valid} = idle;
    endfunction

    function void core_reset();
      edge_count++;
      reset_state();
    endfunction

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    function logic [31:0] core_status();
      logic [31:0] value;
      value = '0;
      value[0]  = pending;
      value[1]  = valid;
      value[2]  = active.round_trip < 240 || active.round_trip > 280;
      value[3]  = early_strobe;
      value[4]  = missing_strobe;
      value[5]  = underrun[L1];
      value[6]  = underrun[L5];
      value[7]  = modulator[L1].running;
      value[8]  = modulator[L5].running;
      value[9]  = tracker[L1].running;
      value[10] = tracker[L5].running;
      return value;
    endfunction

    function logic [31:0] band_status(int band, int offset, output bit ok);
      ok = 1;
      case (offset)
        'h00: return e_code[band][31:0];
        'h04: return e_carrier[band][31:0];
        'h08: return u_code[band][31:0];
        'h0C: return u_carrier[band][31:0];
        'h10: return steer_code[band][31:0];
        'h14: return steer_carrier[band][31:0];
        'h18: return d_code[band][31:0];
        'h1C: return d_carrier[band][31:0];
        'h20: return mod_code_word[band][47:16];
        'h24: return mod_carrier_word[band][47:16];
        'h28: return trk_code_word[band];
        'h2C: return trk_carrier_word[band];
        'h30: return cmd_code[band];
        'h34: return cmd_carrier[band];
        'h38: return meas_code[band];
        'h3C: return meas_carrier[band];
        default: ok = 0;
      endcase
      return '0;
    endfunction

    function logic [31:0] correlator_dump(int band, int offset, output bit ok);
      int j;
      j = offset / 8;
      ok = j < CORRELATORS;
      if (!ok) return '0;
      return offset % 8 == 0 ? dump_i[band][j][31:0] : dump_q[band][j][31:0];
    endfunction

    function logic [31:0] core_register(input int address, output bit ok);
      int offset;
      ok = 0;
      if (address < 0 || address % 4 != 0) return '0;

      // Message and history memories
      if (address >= 'h1000 && address < 'h3000) begin
        offset = address - 'h1000;
        ok = 1;
        return {24'h000000, message[offset / 'h1000][(offset % 'h1000) / 4]};
      end
      if (address >= 'h4000 && address < 'h6000) begin
        offset = address - 'h4000;
        ok = 1;
        return history[offset / 'h800][(offset % 'h800) / 4];
      end

      // Per-frequency status and dumps
      if (address >= 'h240 && address < 'h2C0) begin
        offset = address - 'h240;
        return band_status(offset / 'h40, offset % 'h40, ok);
      end
      if (address >= 'h300 && address < 'h400) begin
        offset = address - 'h300;
        return correlator_dump(offset / 'h80, offset % 'h80, ok);
      end

      ok = 1;
      case (address)
        'h200: return core_status();
        'h204: return '0;
        'h208: return event_count;
        'h20C: return {15'h0000, 17'(epoch_length)};
        'h210: return {3'b000, 5'(slot[L5]), 3'b000, 5'(slot[L1]), second_count};
        'h214: return 'x;
        'h218: return slot_ready[L1];
        'h21C: return slot_ready[L5];
        'h220: return smoothed[31:0];
        default: ok = 0;
      endcase
      return '0;
    endfunction

  endclass

endpackage
