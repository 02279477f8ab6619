// Hand-worked cases for the reference model

// Checks compare narrower values at 64 bits on purpose
/* verilator lint_off WIDTHEXPAND */

module model_selftest;
  import sbas_model_pkg::*;

  sbas_model   model;
  logic [31:0] shadow[0:66];
  int          passed;
  int          failed;

  // ------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------

  function automatic void check(string name, longint actual, longint expected);
    if (actual == expected) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual, expected, expected);
    end
  endfunction

  function automatic longint read(int address);
    bit ok;
    logic [31:0] value;
    value = model.core_register(address, ok);
    if (!ok) begin
      failed++;
      $display("FAIL read 0x%0h gave ERROR", address);
    end
    return longint'($signed(value));
  endfunction

  function automatic longint status_bit(int position);
    logic [31:0] value;
    value = 32'(read('h200));
    return longint'(value[position]);
  endfunction

  function automatic void edge_with(bit epoch, bit pps, logic [7:0] l1_i = 0, logic [7:0] l1_q = 0);
    model.core_edge(epoch, pps, l1_i, l1_q, 8'h00, 8'h00);
  endfunction

  function automatic void run_to(int unsigned edge_number);
    while (model.edge_count < edge_number) edge_with(0, 0);
  endfunction

  // The strobe pin register sees the rise at pin_edge
  function automatic void rise_at(int unsigned pin_edge);
    run_to(pin_edge - 1);
    edge_with(1, 0);
  endfunction

  function automatic void start_model();
    model = new();
    model.core_reset();
    model.core_reset();
  endfunction

  // Shadow reset values, typed from the register map
  function automatic void default_shadows();
    foreach (shadow[index]) shadow[index] = '0;
    shadow['h000 / 4] = 32'h0333_3333;
    shadow['h008 / 4] = 32'h0333_3333;
    shadow['h010 / 4] = (32'd2 << 16) | 32'd1023;
    shadow['h014 / 4] = 32'h0000_03FF;
    shadow['h018 / 4] = 32'h0000_03FF;
    shadow['h080 / 4] = 32'h2000_0000;
    shadow['h088 / 4] = 32'h2000_0000;
    shadow['h090 / 4] = (32'd2 << 16) | 32'd10230;
    shadow['h094 / 4] = 32'h1FFF_1FFF;
    shadow['h098 / 4] = 32'h0000_1FFF;
    shadow['h104 / 4] = 32'd260;
  endfunction

  // Shift register stepped stage by stage as the code table describes it
  function automatic bit [16383:0] stage_sequence(int stages, int feedback[$], logic [12:0] initial_state,
                                                  int length);
    bit [16383:0] sequence_bits;
    bit stage[1:13];
    bit feedback_bit;
    for (int k = 1; k <= stages; k++) stage[k] = initial_state[k - 1];
    for (int i = 0; i < length; i++) begin
      sequence_bits[i] = stage[stages];
      feedback_bit = 0;
      foreach (feedback[t]) feedback_bit ^= stage[feedback[t]];
      for (int k = stages; k >= 2; k--) stage[k] = stage[k - 1];
      stage[1] = feedback_bit;
    end
    return sequence_bits;
  endfunction

  function automatic int first_ten_chips(code_table_t bits);
    int value;
    value = 0;
    for (int i = 0; i < 10; i++) value = (value << 1) | int'(bits[i]);
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Notation
  // ------------------------------------------------------------------

  task automatic test_notation();
    check("sat18 high", sbas_model::sat18(200000), 131071);
    check("sat18 low", sbas_model::sat18(-200000), -131072);
    check("sat18 inside", sbas_model::sat18(-131072), -131072);
    check("sat12 high", sbas_model::sat12(2048), 2047);
    check("sat12 low", sbas_model::sat12(-2049), -2048);
    check("wrap32 carry", sbas_model::wrap(64'h1_0000_0005, 32), 5);
    check("wrap32 sign", sbas_model::wrap(64'h8000_0000, 32), -64'sd2147483648);
    check("wrap28 sign", sbas_model::wrap(64'h0800_0000, 28), -134217728);
    check("dump shift floors", sbas_model::scale_dump(-5, 1), -3);
    check("dump shift saturates", sbas_model::scale_dump(-134217728, 0), -131072);
    check("amplitude of 1", sbas_model::amplitude(1'b1), -1);
  endtask

  // ------------------------------------------------------------------
  // Register fields
  // ------------------------------------------------------------------

  task automatic test_decode();
    config_set_t set;
    default_shadows();
    set = sbas_model::reset_set();
    check("reset L1 code rate", set.band[L1].mod_code_rate, 32'h0333_3333);
    check("reset L5 tracker code rate", set.band[L5].trk_code_rate, 32'h2000_0000);
    check("reset L5 code length", set.band[L5].code_length, 10230);
    check("reset L1 periods per symbol", set.band[L1].periods_per_symbol, 2);
    check("reset Q5 initial state", set.band[L5].mod_code_init_q, 13'h1FFF);
    check("reset round trip", set.round_trip, 260);
    check("reset set matches the register map", set == sbas_model::decode_set(shadow), 1);

    shadow['h0B8 / 4] = 32'hFFFF_FFFF;
    shadow['h0A8 / 4] = 32'h0200_01FF;
    shadow['h014 / 4] = 32'hFFFF_FFFF;
    shadow['h100 / 4] = 32'hFFFF_F13F;
    shadow['h104 / 4] = 32'hFFFF_FFFF;
    set = sbas_model::decode_set(shadow);
    check("K_CODE L5 sign", sbas_model::sext(32'(set.band[L5].k_code), 18), -1);
    check("SHAPER c6", sbas_model::sext(32'(set.band[L5].shaper[6]), 10), 511);
    check("SHAPER c7", sbas_model::sext(32'(set.band[L5].shaper[7]), 10), -512);
    check("L1 G2 field is 10 bits", set.band[L1].mod_code_init_i, 13'h03FF);
    check("L1 has no Q5 field", set.band[L1].mod_code_init_q, 0);
    check("CONTROL enables", {set.mod_en, set.trk_en, set.loop_en, set.iono_en, set.restart}, 7'h7F);
    check("ROUND_TRIP field", set.round_trip, 511);
  endtask

  // ------------------------------------------------------------------
  // Sine and cosine tables
  // ------------------------------------------------------------------

  task automatic test_sin_cos();
    int mirror_errors;
    int quarter_errors;
    int half_errors;
    model = new();
    check("cos[0]", model.cos_table[0], 511);
    check("sin[0]", model.sin_table[0], 2);
    check("sin[1]", model.sin_table[1], 5);
    check("cos[127]", model.cos_table[127], 362);
    check("sin[127]", model.sin_table[127], 360);
    check("cos[255]", model.cos_table[255], 2);
    check("cos[256]", model.cos_table[256], -2);
    check("sin[256]", model.sin_table[256], 511);
    check("cos[512]", model.cos_table[512], -511);
    check("sin[1023]", model.sin_table[1023], -2);

    mirror_errors = 0;
    quarter_errors = 0;
    half_errors = 0;
    for (int p = 0; p < 1024; p++) begin
      if (model.cos_table[p] != model.cos_table[1023 - p] || model.sin_table[p] != -model.sin_table[1023 - p])
        mirror_errors++;
      if (model.sin_table[p] != model.cos_table[(p + 768) % 1024]) quarter_errors++;
      if (model.cos_table[(p + 512) % 1024] != -model.cos_table[p]) half_errors++;
    end
    check("table mirror symmetry", mirror_errors, 0);
    check("sine is cosine a quarter on", quarter_errors, 0);
    check("cosine changes sign in half a turn", half_errors, 0);
  endtask

  // ------------------------------------------------------------------
  // Code generators
  // ------------------------------------------------------------------

  task automatic test_l1_code();
    bit [16383:0] g1;
    bit [16383:0] g2;
    code_table_t  bits;
    int           errors;
    int           delays[2];
    logic [9:0]   inits[2];

    // PRN 1 first chips 1440 (octal) give G2 = NOT of them, stage 10 first
    sbas_model::l1_code(bits, 10'o0337);
    check("PRN 1 first ten chips", first_ten_chips(bits), 'o1440);
    sbas_model::l1_code(bits, 10'o1106);
    check("PRN 120 first ten chips", first_ten_chips(bits), 'o0671);
    sbas_model::l1_code(bits, 10'h3FF);
    check("reset G2 state gives zero chips", first_ten_chips(bits), 0);

    // Whole period against G2 delayed by its PRN delay
    g1 = stage_sequence(10, '{3, 10}, 13'h3FF, 1023);
    g2 = stage_sequence(10, '{2, 3, 6, 8, 9, 10}, 13'h3FF, 1023);
    delays = '{5, 145};
    inits = '{10'o0337, 10'o1106};
    for (int prn = 0; prn < 2; prn++) begin
      sbas_model::l1_code(bits, inits[prn]);
      errors = 0;
      for (int i = 0; i < 1023; i++)
        if (bits[i] != (g1[i] ^ g2[(i - delays[prn] + 1023) % 1023])) errors++;
      check($sformatf("L1 code with G2 delay %0d", delays[prn]), errors, 0);
    end
  endtask

  task automatic test_l5_code();
    bit [16383:0] xa;
    bit [16383:0] xb;
    code_table_t  bits;
    int           errors;
    int           advances[2];
    logic [12:0]  inits[2];

    sbas_model::l5_code(bits, 13'h1FFF);
    check("L5 all-ones first 13 chips", int'(bits[12:0]), 0);
    check("L5 all-ones chip 13", bits[13], 0);
    check("L5 all-ones chip 14", bits[14], 1);

    // PRN 1 I5 and Q5 XB states are all ones advanced by 266 and 1,701 chips
    xa = stage_sequence(13, '{9, 10, 12, 13}, 13'h1FFF, 8190);
    xb = stage_sequence(13, '{1, 3, 4, 6, 7, 8, 12, 13}, 13'h1FFF, 8191);
    advances = '{266, 1701};
    inits = '{13'b0010011101010, 13'b0011001101001};
    for (int code = 0; code < 2; code++) begin
      sbas_model::l5_code(bits, inits[code]);
      errors = 0;
      for (int i = 0; i < 10230; i++)
        if (bits[i] != (xa[i % 8190] ^ xb[(i + advances[code]) % 8191])) errors++;
      check($sformatf("L5 code with XB advance %0d", advances[code]), errors, 0);
    end
  endtask

  // ------------------------------------------------------------------
  // Convolutional encoder
  // ------------------------------------------------------------------

  task automatic test_encoder();
    logic [5:0]  memory;
    logic [1:0]  pair;
    logic [13:0] impulse;
    logic [13:0] worked;
    logic [6:0]  message_bits;

    // One bit then zeros gives the generators, 171 and 133 (octal) interleaved
    memory = '0;
    impulse = '0;
    for (int b = 0; b < 7; b++) begin
      pair = sbas_model::convolutional_encoder(b == 0, memory);
      impulse = {impulse[11:0], pair};
      memory = {memory[4:0], b == 0};
    end
    check("encoder impulse response", impulse, 14'b11_10_11_11_00_01_11);

    // 1011000 worked by hand
    message_bits = 7'b1011000;
    memory = '0;
    worked = '0;
    for (int b = 6; b >= 0; b--) begin
      pair = sbas_model::convolutional_encoder(message_bits[b], memory);
      worked = {worked[11:0], pair};
      memory = {memory[4:0], message_bits[b]};
    end
    check("encoder worked sequence", worked, 14'b11_10_00_10_01_01_00);
  endtask

  // Impulse in slots 0 and 1, slot 1 not ready
  task automatic test_message_path();
    bit expected[14];
    logic [1:0] pairs[7];
    int unsigned event_edge;

    pairs = '{2'b11, 2'b10, 2'b11, 2'b11, 2'b00, 2'b01, 2'b11};
    foreach (pairs[b]) begin
      expected[2 * b] = pairs[b][1];
      expected[2 * b + 1] = pairs[b][0];
    end

    start_model();
    for (int index = 0; index < 64; index++) model.write_message(L1, index, 8'h00);
    model.write_message(L1, 0, 8'h80);
    model.write_message(L1, 32, 8'h80);
    model.set_slot_ready(L1, 32'h0000_0001);
    default_shadows();
    shadow['h000 / 4] = 32'h8000_0000;
    shadow['h010 / 4] = (32'd1 << 16) | 32'd16;
    shadow['h100 / 4] = 32'h0000_0001;
    model.apply(shadow);
    rise_at(10);
    event_edge = 14;
    run_to(event_edge);
    check("slot ready bit taken at start", read('h218), 0);
    check("no underrun at start", status_bit(5), 0);

    // Code periods of 32 states, one per symbol
    for (int m = 0; m < 14; m++) begin
      run_to(event_edge + 32 * m);
      check($sformatf("symbol index %0d", m), model.symbol_index[L1], m);
      check($sformatf("symbol %0d", m), model.current_symbol(L1), expected[m]);
    end
    run_to(event_edge + 32 * 20);
    check("symbols after the impulse", model.current_symbol(L1), 0);

    // Bit 0 of slot 1 begins at symbol 500
    run_to(event_edge + 32 * 500 - 1);
    check("still slot 0", read('h210) >>> 16, 0);
    check("no underrun before slot 1", status_bit(5), 0);
    for (int m = 0; m < 14; m++) begin
      run_to(event_edge + 32 * (500 + m));
      check($sformatf("slot 1 symbol %0d", m), model.current_symbol(L1), expected[m]);
    end
    check("slot 1 being sent", (read('h210) >>> 16) & 32'h1F, 1);
    check("underrun of slot 1", status_bit(5), 1);
    model.clear_status(32'h0000_0020);
    check("underrun cleared", status_bit(5), 0);
  endtask

  // ------------------------------------------------------------------
  // Shaping, rotation and wipe-off
  // ------------------------------------------------------------------

  task automatic test_shaper_rotator();
    logic [7:0][9:0] coefficients;
    logic [11:0] y_i;
    logic [11:0] y_q;
    longint w_i;
    longint w_q;

    coefficients[0] = 10'sd100;
    coefficients[1] = -10'sd50;
    coefficients[2] = 10'sd20;
    coefficients[3] = 10'sd511;
    coefficients[4] = -10'sd512;
    coefficients[5] = 10'sd0;
    coefficients[6] = 10'sd7;
    coefficients[7] = -10'sd1;
    check("shaper sum", sbas_model::shape(8'b1001_0110, coefficients), 1161);
    check("shaper all zero chips", sbas_model::shape(8'b0000_0000, coefficients), 75);

    model = new();
    model.rotate(1000, 0, 10'd0, y_i, y_q);
    check("rotate I at p 0", $signed(y_i), 499);
    check("rotate Q at p 0", $signed(y_q), 2);
    model.rotate(-1000, 0, 10'd0, y_i, y_q);
    check("rotate -I at p 0", $signed(y_i), -499);
    check("rotate -Q at p 0", $signed(y_q), -2);
    model.rotate(4088, -4088, 10'd127, y_i, y_q);
    check("rotate saturates I", $signed(y_i), 2047);
    check("rotate small Q", $signed(y_q), -8);
    model.rotate(0, 1000, 10'd256, y_i, y_q);
    check("rotate Q input I", $signed(y_i), -499);
    check("rotate Q input Q", $signed(y_q), -2);

    model.wipe_off(8'd100, 8'd0, 10'd0, w_i, w_q);
    check("wipe-off I", w_i, 399);
    check("wipe-off Q", w_q, -2);
    model.wipe_off(-8'sd128, 8'sd127, 10'd0, w_i, w_q);
    check("wipe-off full scale I", w_i, -509);
    check("wipe-off full scale Q", w_q, 509);
  endtask

  // First samples at the ports, PRN 1 at half a chip per cycle
  task automatic test_uplink_latency();
    bit chips[10];
    int expected_i;
    int unsigned pin_edge;

    chips = '{1, 1, 0, 0, 1, 0, 0, 0, 0, 0};
    start_model();
    for (int index = 0; index < 32; index++) begin
      model.write_message(L1, index, 8'h00);
      model.write_message(L5, index, 8'h00);
    end
    default_shadows();
    shadow['h000 / 4] = 32'h8000_0000;
    shadow['h014 / 4] = 32'o0337;
    shadow['h01C / 4] = 32'd511;
    shadow['h09C / 4] = 32'd511;
    shadow['h100 / 4] = 32'h0000_0003;
    model.apply(shadow);
    check("pending after apply", status_bit(0), 1);

    pin_edge = 20;
    rise_at(pin_edge);
    run_to(pin_edge + 14);
    check("L1 not valid at E+14", model.ul_l1_valid, 0);
    check("L5 not valid at E+14", model.ul_l5_valid, 0);
    check("L1 zero while not valid", model.ul_l1_i, 0);
    check("pending taken", status_bit(0), 0);
    check("running L1", status_bit(7), 1);
    check("running L5", status_bit(8), 1);

    run_to(pin_edge + 15);
    check("L1 valid at E+15", model.ul_l1_valid, 1);
    check("L5 valid at E+15", model.ul_l5_valid, 1);
    check("L5 first I", $signed(model.ul_l5_i), 254);
    check("L5 first Q", $signed(model.ul_l5_q), 256);

    for (int n = 0; n < 20; n++) begin
      run_to(pin_edge + 15 + n);
      expected_i = chips[n / 2] ? -255 : 255;
      check($sformatf("L1 I at E+%0d", 15 + n), $signed(model.ul_l1_i), expected_i);
      check($sformatf("L1 Q at E+%0d", 15 + n), $signed(model.ul_l1_q), chips[n / 2] ? -1 : 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Loop processor arithmetic
  // ------------------------------------------------------------------

  task automatic test_quotient();
    check("quot 3/4", sbas_model::quot(3, 4), 24576);
    check("quot equal", sbas_model::quot(4, 4), 32767);
    check("quot above", sbas_model::quot(5, 4), 32767);
    check("quot zero", sbas_model::quot(0, 7), 0);
    check("quot 1/3", sbas_model::quot(1, 3), 10922);
    check("quot by zero", sbas_model::quot(1, 0), 32767);
    check("code disc early", sbas_model::code_discriminator(9, 1), 26214);
    check("code disc late", sbas_model::code_discriminator(1, 9), -26214);
    check("code disc balanced", sbas_model::code_discriminator(5, 5), 0);
    check("code disc empty", sbas_model::code_discriminator(0, 0), 0);
    check("code disc one-sided", sbas_model::code_discriminator(0, 9), -32767);
    check("carrier disc", sbas_model::carrier_discriminator(4, -3), -24576);
    check("carrier disc negative I", sbas_model::carrier_discriminator(-4, 3), 24576);
    check("carrier disc I zero", sbas_model::carrier_discriminator(0, 5), 32767);
    check("carrier disc Q zero", sbas_model::carrier_discriminator(0, 0), 0);
  endtask

  task automatic test_discriminators_and_words();
    int prompt;
    prompt = (CORRELATORS - 1) / 2;
    model = new();
    default_shadows();
    shadow['h02C / 4] = 32'd2;
    shadow['h00C / 4] = 32'd16;
    shadow['h030 / 4] = 32'h0003_FE00;
    shadow['h034 / 4] = 32'd256;
    shadow['h038 / 4] = 32'd512;
    model.active = sbas_model::decode_set(shadow);
    model.dump_i[L1][prompt - 1] = 40;
    model.dump_q[L1][prompt - 1] = 0;
    model.dump_i[L1][prompt] = -400;
    model.dump_q[L1][prompt] = 200;
    model.dump_i[L1][prompt + 1] = 20;
    model.dump_q[L1][prompt + 1] = 3;
    model.discriminators(L1);
    check("D_CODE from scaled dumps", model.d_code[L1], 19660);
    check("D_CARRIER from scaled dumps", model.d_carrier[L1], 16384);

    // K_CARRIER_P = -512 read from its 18-bit field
    model.tracker[L1].running = 1;
    model.d_carrier[L1] = 1000;
    model.d_code[L1] = -1000;
    model.tracker_words(L1);
    check("carrier integrator", model.integrator[L1], 1000);
    check("tracker carrier word", model.trk_carrier_word[L1], 32'hFFFF_FC28);
    check("tracker code word", model.trk_code_word[L1], 32'h0333_3333 - 2000);
    model.tracker_words(L1);
    check("integrator accumulates", model.integrator[L1], 2000);
    model.tracker[L1].running = 0;
    model.tracker_words(L1);
    check("stopped tracker integrator", model.integrator[L1], 0);
    check("stopped tracker code word", model.trk_code_word[L1], 32'h0333_3333);
  endtask

  task automatic test_code_error();
    longint period;
    period = 1023 * 262144;
    check("code error zero", sbas_model::code_error(0, 0, 1023), 0);
    check("code error at +C/2 wraps", sbas_model::code_error(32'd134086656, 0, 1023), -134086656);
    check("code error below +C/2", sbas_model::code_error(32'd134086655, 0, 1023), 134086655);
    check("code error at -C/2 stays", sbas_model::code_error(0, 32'd134086656, 1023), -134086656);
    check("code error below -C/2 wraps", sbas_model::code_error(0, 32'd134086657, 1023), 134086655);
    check("code error across chip 0", sbas_model::code_error(32'd5, 32'(period - 3), 1023), 8);
    check("carrier error wraps", sbas_model::carrier_error(32'h0000_0010, 32'hFFFF_FFF0), 32);
    check("carrier error sign", sbas_model::carrier_error(32'h0000_0000, 32'h8000_0000), -64'sd2147483648);
  endtask

  task automatic test_steering();
    check("steer unity gain", sbas_model::steer(0, 65536, 1000, 200), 800);
    check("steer half gain", sbas_model::steer(0, 32768, 1000, 200), 400);
    check("steer saturates", sbas_model::steer(0, 65536, 300000, 0), 131071);
    check("steer shift floors", sbas_model::steer(10, 3, 0, 5), 9);
    check("steer from U", sbas_model::steer(100, 65536, 1000, 200), 800);
  endtask

  task automatic test_interpolation();
    check("code step", sbas_model::command_step(1000, 81840, 30), 13120012);
    check("code step negative", sbas_model::command_step(-1000, 81840, 30), -13120012);
    check("carrier step", sbas_model::command_step(1000, 81840, 32), 52480050);
    check("carrier step short epoch", sbas_model::command_step(1, 5000, 32), 858993);
    check("code word", sbas_model::interpolate(32'h0333_3333, 1000, 0, 81840, 30), 48'h0333_326A_CDF4);
    check("carrier word below zero", sbas_model::interpolate(32'h0, 0, -1000, 81840, 32), 48'hFFFF_FCDF_37CE);
    check("delta saturates", sbas_model::interpolate(32'h2000_0000, 0, 200000, 81840, 30), 48'h2000_667F_D327);
    check("delta wraps", sbas_model::interpolate(32'h0, 32'sh7FFF_FFFF, -64'sd2147483648, 1024, 30), 48'h0000_0010_0000);
  endtask

  task automatic test_ionosphere();
    model = new();
    default_shadows();
    shadow['h04C / 4] = 32'd256;
    shadow['h050 / 4] = 32'd512;
    shadow['h054 / 4] = 32'd128;
    shadow['h058 / 4] = 32'd256;
    shadow['h0CC / 4] = 32'd256;
    shadow['h0D0 / 4] = 32'd512;
    shadow['h100 / 4] = 32'h0000_0020;
    shadow['h108 / 4] = 32'd2;
    model.active = sbas_model::decode_set(shadow);
    model.valid = 1;

    model.e_code = '{1000, 200};
    model.e_carrier = '{50, -30};
    model.ionosphere_estimator();
    check("first update takes code_diff", model.smoothed, 800);
    check("first steering code", model.steer_code[L1], 400);
    check("first steering carrier", model.steer_carrier[L1], -800);

    model.e_code = '{800, 200};
    model.e_carrier = '{70, -30};
    model.ionosphere_estimator();
    check("smoothed after carrier aiding", model.smoothed, 780);
    check("steering code", model.steer_code[L1], 390);
    check("steering carrier", model.steer_carrier[L1], -780);
    check("L5 steering gain zero", model.steer_code[L5], 0);

    model.e_code = '{759, 200};
    model.e_carrier = '{70, -30};
    model.ionosphere_estimator();
    check("smoothing shift floors", model.smoothed, 724);

    model.valid = 0;
    model.e_code = '{0, 0};
    model.ionosphere_estimator();
    check("estimator holds while invalid", model.smoothed, 724);
  endtask

  // ------------------------------------------------------------------
  // Epochs
  // ------------------------------------------------------------------

  task automatic test_epochs();
    int unsigned first_event;
    int unsigned event_edge;

    // Strobe high as the reset ends
    start_model();
    edge_with(1, 0);
    first_event = model.edge_count + 4;
    run_to(first_event - 1);
    check("no event before E+4", model.event_count, 0);
    run_to(first_event);
    check("event at E+4", model.event_count, 1);
    check("EPOCH_COUNT", read('h208), 1);
    check("first EPOCH_LENGTH", read('h20C), 131071);

    // 4,999 is early, 5,001 and 5,000 are taken
    rise_at(first_event + 4999 - 4);
    rise_at(first_event + 5001 - 4);
    run_to(first_event + 4999);
    check("early strobe ignored", model.event_count, 1);
    check("EARLY_STROBE", status_bit(3), 1);
    run_to(first_event + 5001);
    check("strobe at 5,001 taken", model.event_count, 2);
    check("EPOCH_LENGTH 5,001", read('h20C), 5001);
    event_edge = first_event + 5001;
    rise_at(event_edge + 5000 - 4);
    run_to(event_edge + 5000);
    check("strobe at 5,000 taken", model.event_count, 3);
    check("EPOCH_LENGTH 5,000", read('h20C), 5000);
    check("EARLY_STROBE is sticky", status_bit(3), 1);
    model.clear_status(32'h0000_0008);
    check("EARLY_STROBE cleared", status_bit(3), 0);

    // Forced event exactly 131,071 cycles on
    event_edge = event_edge + 5000;
    run_to(event_edge + 131070);
    check("no forced event at 131,070", model.event_count, 3);
    check("no MISSING_STROBE yet", status_bit(4), 0);
    run_to(event_edge + 131071);
    check("forced event", model.event_count, 4);
    check("MISSING_STROBE", status_bit(4), 1);
    check("forced EPOCH_LENGTH", read('h20C), 131071);
    model.clear_status(32'h0000_0010);

    // A strobe exactly 131,071 cycles on is taken as it stands
    event_edge = event_edge + 131071;
    rise_at(event_edge + 131071 - 4);
    run_to(event_edge + 131071);
    check("strobe at 131,071 taken", model.event_count, 5);
    check("no MISSING_STROBE at 131,071", status_bit(4), 0);
    run_to(event_edge + 131072);
    check("one event only", model.event_count, 5);

    // Just after a forced event a strobe is early
    event_edge = event_edge + 131071;
    rise_at(event_edge + 131072 - 4);
    run_to(event_edge + 131072);
    check("forced event before strobe", model.event_count, 6);
    check("strobe one cycle late is early", status_bit(3), 1);

    // No forced event before the first strobe
    start_model();
    run_to(model.edge_count + 140000);
    check("no forced event after reset", model.event_count, 0);
    check("no MISSING_STROBE after reset", status_bit(4), 0);
  endtask

  // ------------------------------------------------------------------
  // Apply, history and comparison validity
  // ------------------------------------------------------------------

  task automatic test_history_and_valid();
    int unsigned event_edge;
    int unsigned pin_edge;

    start_model();
    default_shadows();
    check("reset set matches the register map", sbas_model::reset_set() == sbas_model::decode_set(shadow), 1);
    for (int index = 0; index < 1024; index++) model.write_message(L1, index, 8'h00);
    shadow['h000 / 4] = 32'h8000_0000;
    shadow['h104 / 4] = 32'd0;
    shadow['h100 / 4] = 32'h0000_0001;
    model.apply(shadow);
    check("range flag before the set acts", status_bit(2), 0);

    // PPS rises at E-10, E-8 and E count, the one at E+2 does not
    pin_edge = 40;
    run_to(pin_edge - 11);
    edge_with(0, 1);
    edge_with(0, 0);
    edge_with(0, 1);
    run_to(pin_edge - 1);
    model.core_edge(1, 1, 0, 0, 0, 0);
    edge_with(0, 0);
    edge_with(0, 1);
    event_edge = pin_edge + 4;
    run_to(event_edge);
    check("event 1", model.event_count, 1);
    check("slot from SECOND_COUNT at D-4", (read('h210) >>> 16) & 32'h1F, 3);
    check("SECOND_COUNT", read('h210) & 32'hFFFF, 4);
    check("ROUND_TRIP 0 out of range", status_bit(2), 1);
    check("VALID at event 1", status_bit(1), 0);

    for (int k = 2; k <= 4; k++) begin
      rise_at(event_edge + 5000 - 4);
      event_edge = event_edge + 5000;
      run_to(event_edge);
      check($sformatf("event %0d", k), model.event_count, k);
      check($sformatf("VALID at event %0d", k), status_bit(1), k == 4);
    end

    // 2,500 chips of 1,023 after 5,000 cycles at half a chip per cycle
    check("history entry of the start", read('h4000 + 4 * 1), 0);
    check("history entry 2", read('h4000 + 4 * 2), 32'h0718_0000);
    check("carrier history entry 2", read('h4800 + 4 * 2), 0);
    check("CMD_CODE after 7,500 chips", read('h270), 339 * 262144);
    check("E_CODE against a stopped tracker", read('h240), -119013376);
    check("U_CODE while LOOP_EN is 0", read('h248), 0);
    check("MOD_CODE_WORD at base rate", read('h260), 32'sh8000_0000);

    run_to(event_edge + 131071);
    check("forced event 5", model.event_count, 5);
    check("VALID after a forced event", status_bit(1), 0);
  endtask

  // ------------------------------------------------------------------
  // Tracker correlation
  // ------------------------------------------------------------------

  task automatic test_tracker();
    int unsigned event_edge;
    int prompt;
    bit ok;
    logic [31:0] value;

    // Code rate 0 holds chip 0, so the chip index never returns to 0 and no period ends
    start_model();
    default_shadows();
    shadow['h008 / 4] = 32'h0;
    shadow['h100 / 4] = 32'h0000_0004;
    model.apply(shadow);
    rise_at(10);
    event_edge = 14;
    while (model.edge_count < event_edge + 5000 - 1) begin
      if (model.edge_count == event_edge + 5000 - 5) model.core_edge(1, 0, 8'd100, 8'd0, 8'd0, 8'd0);
      else edge_with(0, 0, 8'd100, 8'd0);
    end
    check("tracking L1", status_bit(9), 1);
    edge_with(0, 0, 8'd100, 8'd0);
    check("event 2", model.event_count, 2);
    for (int j = 0; j < CORRELATORS; j++) begin
      check($sformatf("DUMP_I %0d with no period end", j), read('h300 + 8 * j), 0);
      check($sformatf("DUMP_Q %0d with no period end", j), read('h304 + 8 * j), 0);
    end
    check("D_CODE with no period end", read('h258), 0);
    check("D_CARRIER with no period end", read('h25C), 0);
    value = model.core_register('h300 + 8 * CORRELATORS, ok);
    check("dump past CORRELATORS is ERROR", ok, 0);

    // Correlator j takes the replica bit j S states back, and sums wrap at 28 bits
    model = new();
    model.active.band[L1].spacing = 3'd2;
    model.replica[L1] = 128'h40;
    model.accumulator_i[L1][0] = (64'd1 << 27) - 1;
    model.correlate(L1, 10, 0);
    check("accumulator wraps at 28 bits", model.accumulator_i[L1][0], -(64'd1 << 27) + 9);
    prompt = (CORRELATORS - 1) / 2;
    for (int j = 1; j < CORRELATORS; j++)
      check($sformatf("correlator %0d replica tap", j), model.accumulator_i[L1][j], j == 2 ? -10 : 10);
    check("prompt is the middle correlator", prompt, CORRELATORS / 2);
  endtask

  // ------------------------------------------------------------------
  // Period dumps
  // ------------------------------------------------------------------

  int unsigned period_events[$];

  // Runs to an edge with one level on dl_l5_i, raising the strobe pin 4 edges before each listed event
  function automatic void l5_level_to(int unsigned edge_number, int level);
    bit strobe;
    while (model.edge_count < edge_number) begin
      strobe = 0;
      foreach (period_events[index])
        if (model.edge_count + 1 + 4 == period_events[index]) strobe = 1;
      model.core_edge(strobe, 0, 8'h00, 8'h00, 8'(level), 8'h00);
    end
  endfunction

  function automatic void check_l5_dumps(string name, longint sum_i, longint sum_q);
    for (int j = 0; j < CORRELATORS; j++) begin
      check($sformatf("%s DUMP_I %0d", name, j), read('h380 + 8 * j), sum_i);
      check($sformatf("%s DUMP_Q %0d", name, j), read('h384 + 8 * j), sum_q);
    end
  endfunction

  // The L5 tracker from all-ones states, 16 chips of 512 states, so a period is 8,192 states and
  // chip 14 is its only chip bit 1. Every correlator then sums the period's level times
  // 8,192 - 2 * 512 = 7,168, because the level changes only where the chip index returns to 0.
  // Levels 100, -100, 50, -50 and 25 wipe off to (399, -2), (-399, 2), (200, -1), (-200, 1) and
  // (100, 0). Period p of a run from state s ends at s + 8,192 p - 1.
  task automatic test_period_dumps();
    int unsigned s;

    start_model();
    default_shadows();
    shadow['h088 / 4] = 32'h0080_0000;
    shadow['h090 / 4] = (32'd2 << 16) | 32'd16;
    shadow['h100 / 4] = 32'h0000_0008;
    model.apply(shadow);
    s = 14;
    period_events = '{s, s + 8192, s + 13192, s + 18192, s + 24577, s + 29577, s + 41000, s + 49153,
                      s + 54153, s + 60000, s + 68193, s + 75193, s + 80193, s + 85193};

    // Start, then period 1 ending at D - 1 waits for the next event
    l5_level_to(s, 100);
    check("period start event", model.event_count, 1);
    check_l5_dumps("start", 0, 0);
    l5_level_to(s + 8191, 100);
    l5_level_to(s + 8192, -100);
    check_l5_dumps("period 1 ending at D - 1", 0, 0);
    l5_level_to(s + 13192, -100);
    check_l5_dumps("period 1 at the next event", 2860032, -14336);
    check("MEAS_CODE 5,000 states into period 2", read('h2B8), 2560000);
    check("D_CARRIER from the saturated prompt", read('h29C), -3584);
    l5_level_to(s + 16383, -100);
    l5_level_to(s + 18192, 50);
    check_l5_dumps("period 2", -2860032, 14336);

    // Period 3 ends at D - 2 and is reported, then an epoch with no period end
    l5_level_to(s + 24575, 50);
    l5_level_to(s + 24577, -50);
    check_l5_dumps("period 3 ending at D - 2", 1433600, -7168);
    l5_level_to(s + 29577, -50);
    check_l5_dumps("epoch with no period end", 1433600, -7168);

    // Periods 4 and 5 end in one epoch, and the later one is reported
    l5_level_to(s + 32767, -50);
    l5_level_to(s + 40959, 25);
    l5_level_to(s + 41000, -100);
    check_l5_dumps("epoch with two period ends", 716800, 0);

    // Stop: its event reports period 6, which ends at D - 2, and the next event 0
    shadow['h100 / 4] = 32'h0;
    model.apply(shadow);
    l5_level_to(s + 49151, -100);
    l5_level_to(s + 49153, 50);
    check("tracker stopped", status_bit(10), 0);
    check_l5_dumps("stop event", -2860032, 14336);
    l5_level_to(s + 54153, 50);
    check_l5_dumps("event after the stop", 0, 0);

    // A second run from s + 60,000, its period 1 ending at D - 2
    shadow['h100 / 4] = 32'h8;
    model.apply(shadow);
    l5_level_to(s + 59999, 50);
    l5_level_to(s + 60000, -50);
    check("tracker started again", status_bit(10), 1);
    check_l5_dumps("start after a stop", 0, 0);
    l5_level_to(s + 68191, -50);
    l5_level_to(s + 68193, 100);
    check_l5_dumps("second run period 1", -1433600, 7168);

    // Restart: its event still reports the second run, whose cut period 2 never ends
    shadow['h100 / 4] = 32'h108;
    model.apply(shadow);
    l5_level_to(s + 75192, 100);
    l5_level_to(s + 75193, 50);
    check_l5_dumps("restart event", -1433600, 7168);
    l5_level_to(s + 80193, 50);
    check_l5_dumps("cut period never ends", 0, 0);
    l5_level_to(s + 83384, 50);
    l5_level_to(s + 85193, -100);
    check_l5_dumps("third run period 1", 1433600, -7168);
    check("period events", model.event_count, 14);
  endtask

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  task automatic test_register_map();
    bit ok;
    logic [31:0] value;
    start_model();
    value = model.core_register('h202, ok);
    check("unaligned is ERROR", ok, 0);
    value = model.core_register('h224, ok);
    check("hole after IONO_SMOOTHED is ERROR", ok, 0);
    value = model.core_register('h2C0, ok);
    check("hole after L5 status is ERROR", ok, 0);
    value = model.core_register('h3000, ok);
    check("hole between memories is ERROR", ok, 0);
    value = model.core_register('h6000, ok);
    check("past the history is ERROR", ok, 0);
    value = model.core_register('h214, ok);
    check("LOOP_CYCLES readable", ok, 1);
    check("STATUS_CLEAR reads 0", read('h204), 0);
    model.write_message(L5, 1023, 8'hA5);
    check("L5 message byte 1023", read('h2FFC), 32'h0000_00A5);
    model.set_slot_ready(L5, 32'h8000_0001);
    check("SLOT_READY_L5", read('h21C), 32'sh8000_0001);
    model.core_reset();
    check("SLOT_READY cleared by reset", read('h21C), 0);
    check("message kept through reset", read('h2FFC), 32'h0000_00A5);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    test_notation();
    test_decode();
    test_sin_cos();
    test_l1_code();
    test_l5_code();
    test_encoder();
    test_message_path();
    test_shaper_rotator();
    test_uplink_latency();
    test_quotient();
    test_discriminators_and_words();
    test_code_error();
    test_steering();
    test_interpolation();
    test_ionosphere();
    test_epochs();
    test_history_and_valid();
    test_tracker();
    test_period_dumps();
    test_register_map();

    $display("model_selftest: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model_selftest failed");
    $finish;
  end

endmodule
