// Loop processor. After every dump event it turns the dumps, the tracker
// snapshots and the history into the tracker and modulator words that load
// at the next event. A state machine runs the discriminators, tracker loops
// and round-trip errors for L1 and then L5, lets the ionosphere estimator
// update, and then steers and interpolates both frequencies. Every product
// goes through one pipelined multiplier and every quotient through one
// serial divider, and each step does at most one add, compare or clamp on
// the work registers. The work registers are clocked only during a pass,
// and each word of the register file only when it is written.

module loop_processor
  import sbas_pkg::config_t;
  import sbas_pkg::band_config_t;
#(
  parameter int CORRELATORS = 7
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             event_now,
  input  config_t                          active_config,
  input  logic [1:0]                       start_mod,
  input  logic [1:0]                       start_trk,
  input  logic [1:0]                       trk_running,
  input  logic [CORRELATORS-1:0][27:0]     dump_i_l1,
  input  logic [CORRELATORS-1:0][27:0]     dump_q_l1,
  input  logic [CORRELATORS-1:0][27:0]     dump_i_l5,
  input  logic [CORRELATORS-1:0][27:0]     dump_q_l5,
  input  logic [31:0]                      meas_code_l1,
  input  logic [31:0]                      meas_carrier_l1,
  input  logic [31:0]                      meas_code_l5,
  input  logic [31:0]                      meas_carrier_l5,
  input  logic                             history_ready,
  input  logic                             compare_valid,
  input  logic [31:0]                      hist_code_l1,
  input  logic [31:0]                      hist_carrier_l1,
  input  logic [31:0]                      hist_code_l5,
  input  logic [31:0]                      hist_carrier_l5,
  input  logic [16:0]                      epoch_length,
  output logic                             iono_clear,
  output logic                             iono_update,
  output logic [31:0]                      iono_e_code_l1,
  output logic [31:0]                      iono_e_carrier_l1,
  output logic [31:0]                      iono_e_code_l5,
  output logic [31:0]                      iono_e_carrier_l5,
  input  logic                             iono_done,
  input  logic [31:0]                      steer_code_l1,
  input  logic [31:0]                      steer_carrier_l1,
  input  logic [31:0]                      steer_code_l5,
  input  logic [31:0]                      steer_carrier_l5,
  output logic [47:0]                      mod_code_word_l1,
  output logic [47:0]                      mod_carrier_word_l1,
  output logic [47:0]                      mod_code_word_l5,
  output logic [47:0]                      mod_carrier_word_l5,
  output logic [31:0]                      trk_code_word_l1,
  output logic [31:0]                      trk_carrier_word_l1,
  output logic [31:0]                      trk_code_word_l5,
  output logic [31:0]                      trk_carrier_word_l5,
  output logic [31:0]                      e_code_l1,
  output logic [31:0]                      e_carrier_l1,
  output logic [31:0]                      e_code_l5,
  output logic [31:0]                      e_carrier_l5,
  output logic [31:0]                      u_code_l1,
  output logic [31:0]                      u_carrier_l1,
  output logic [31:0]                      u_code_l5,
  output logic [31:0]                      u_carrier_l5,
  output logic [15:0]                      d_code_l1,
  output logic [15:0]                      d_carrier_l1,
  output logic [15:0]                      d_code_l5,
  output logic [15:0]                      d_carrier_l5,
  output logic [15:0]                      loop_cycles_last,
  output logic [15:0]                      loop_cycles_worst,
  output logic                             busy
);

  localparam int PROMPT = (CORRELATORS - 1) / 2;
  localparam int EARLY = PROMPT - 1;
  localparam int LATE = PROMPT + 1;
  // E + L reaches 2^36, and |Delta| * 2^32 needs 50 bits.
  localparam int WORK_WIDTH = 37;
  localparam int QUOTIENT_WIDTH = 50;

  // The multiplier registers its operands, its half products and its sum,
  // so a product is read three steps after its operands are presented.
  localparam logic [2:0] MULTIPLY_LATENCY = 3'd3;

  typedef enum logic [4:0] {
    IDLE,
    DUMP_WAIT,
    CARRIER_LOAD,
    CARRIER_ABS,
    SQUARE,
    CODE_PREPARE,
    CODE_MAGNITUDE,
    DIVIDE_CHECK,
    DIVIDE_START,
    DIVIDE_WAIT,
    GAIN,
    ERROR_DIFFERENCE,
    ERROR_COMPARE,
    ERROR_WRAP,
    IONO_CLEAR,
    IONO_UPDATE,
    IONO_WAIT,
    STEER,
    TARGET
  } state_t;

  typedef enum logic [1:0] {
    CARRIER_DISCRIMINATOR,
    CODE_DISCRIMINATOR,
    CODE_INTERPOLATION,
    CARRIER_INTERPOLATION
  } division_t;

  typedef enum logic [2:0] {
    SCALE_EARLY_I,
    SCALE_EARLY_Q,
    SCALE_LATE_I,
    SCALE_LATE_Q,
    SCALE_PROMPT_I,
    SCALE_PROMPT_Q
  } scale_t;

  function automatic logic signed [17:0] saturate18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end
    if (value < -40'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic [17:0] magnitude18(input logic signed [17:0] value);
    return value[17] ? 18'(-value) : 18'(value);
  endfunction

  // sequencer state
  state_t             state;
  division_t          division;
  logic               band;
  logic [2:0]         count;
  logic               any_start;
  logic [15:0]        cycle_count;

  // register file
  logic [1:0][31:0]   acc;
  logic [1:0][31:0]   u_code;
  logic [1:0][31:0]   u_carrier;
  logic [1:0][31:0]   t_code;
  logic [1:0][31:0]   t_carrier;
  logic [1:0][31:0]   e_code;
  logic [1:0][31:0]   e_carrier;
  logic [1:0][15:0]   d_code;
  logic [1:0][15:0]   d_carrier;
  logic [1:0][31:0]   trk_code_word;
  logic [1:0][31:0]   trk_carrier_word;
  logic [1:0][47:0]   mod_code_word;
  logic [1:0][47:0]   mod_carrier_word;

  // work registers
  logic [WORK_WIDTH-1:0] work_a;
  logic [WORK_WIDTH-1:0] work_b;
  logic                  sign_negative;
  logic                  sign_zero;

  logic gated_clk;
  logic finish;

  // frequency being processed
  band_config_t band_config;
  logic signed [27:0] dump_early_i;
  logic signed [27:0] dump_early_q;
  logic signed [27:0] dump_prompt_i;
  logic signed [27:0] dump_prompt_q;
  logic signed [27:0] dump_late_i;
  logic signed [27:0] dump_late_q;
  logic [31:0] meas_code;
  logic [31:0] meas_carrier;
  logic [31:0] hist_code;
  logic [31:0] hist_carrier;
  logic [31:0] steer_code;
  logic [31:0] steer_carrier;

  assign band_config = band ? active_config.l5 : active_config.l1;
  assign dump_early_i = band ? dump_i_l5[EARLY] : dump_i_l1[EARLY];
  assign dump_early_q = band ? dump_q_l5[EARLY] : dump_q_l1[EARLY];
  assign dump_prompt_i = band ? dump_i_l5[PROMPT] : dump_i_l1[PROMPT];
  assign dump_prompt_q = band ? dump_q_l5[PROMPT] : dump_q_l1[PROMPT];
  assign dump_late_i = band ? dump_i_l5[LATE] : dump_i_l1[LATE];
  assign dump_late_q = band ? dump_q_l5[LATE] : dump_q_l1[LATE];
  assign meas_code = band ? meas_code_l5 : meas_code_l1;
  assign meas_carrier = band ? meas_carrier_l5 : meas_carrier_l1;
  assign hist_code = band ? hist_code_l5 : hist_code_l1;
  assign hist_carrier = band ? hist_carrier_l5 : hist_carrier_l1;
  assign steer_code = band ? steer_code_l5 : steer_code_l1;
  assign steer_carrier = band ? steer_carrier_l5 : steer_carrier_l1;

  // dump scaling
  scale_t             scale_select;
  logic signed [27:0] scale_input;
  logic signed [27:0] scale_shifted;
  logic signed [17:0] scaled;

  always_comb begin
    scale_select = SCALE_EARLY_I;
    if (state == CARRIER_LOAD) begin
      scale_select = count[0] ? SCALE_PROMPT_I : SCALE_PROMPT_Q;
    end else begin
      case (count[1:0])
        2'd0: scale_select = SCALE_EARLY_I;
        2'd1: scale_select = SCALE_EARLY_Q;
        2'd2: scale_select = SCALE_LATE_I;
        2'd3: scale_select = SCALE_LATE_Q;
      endcase
    end
  end

  always_comb begin
    unique case (scale_select)
      SCALE_EARLY_I: scale_input = dump_early_i;
      SCALE_EARLY_Q: scale_input = dump_early_q;
      SCALE_LATE_I: scale_input = dump_late_i;
      SCALE_LATE_Q: scale_input = dump_late_q;
      SCALE_PROMPT_I: scale_input = dump_prompt_i;
      SCALE_PROMPT_Q: scale_input = dump_prompt_q;
      default: scale_input = dump_early_i;
    endcase
  end

  assign scale_shifted = scale_input >>> band_config.dump_shift;
  assign scaled = saturate18(40'(scale_shifted));

  // multiplier operands
  logic signed [17:0] multiplier_a;
  logic signed [17:0] multiplier_b;
  logic signed [35:0] product;

  always_comb begin
    multiplier_a = scaled;
    multiplier_b = scaled;
    if (state == GAIN) begin
      unique case (count)
        3'd0: multiplier_a = band_config.k_carrier_i;
        3'd2: multiplier_a = band_config.k_carrier_p;
        default: multiplier_a = band_config.k_code;
      endcase
      multiplier_b = (count == 3'd3) ? 18'(signed'(d_code[band])) : 18'(signed'(d_carrier[band]));
    end else if (state == STEER) begin
      multiplier_a = (count == 3'd3) ? band_config.k_uplink_code : band_config.k_uplink_carrier;
      multiplier_b = (count == 3'd3) ? work_a[17:0] : work_b[17:0];
    end
  end

  signed_multiplier u_multiplier (
    .clk     (gated_clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  logic signed [31:0] product_shift8;
  logic signed [31:0] product_shift16;
  logic [31:0]        acc_stepped;

  assign product_shift8 = 32'(product >>> 8);
  assign product_shift16 = 32'(product >>> 16);
  assign acc_stepped = work_a[31:0] + product_shift8;

  // discriminator operands
  logic [WORK_WIDTH-1:0] power_sum;
  logic [WORK_WIDTH:0]   power_difference;

  assign power_sum = work_a + work_b;
  assign power_difference = {1'b0, work_a} - {1'b0, work_b};

  // divider
  logic                      discriminator;
  logic                      division_trivial;
  logic                      trivial_next;
  logic                      divider_start;
  logic                      divider_busy;
  logic [WORK_WIDTH-1:0]     divider_remainder;
  logic [WORK_WIDTH-1:0]     divider_divisor;
  logic [QUOTIENT_WIDTH-1:0] divider_dividend;
  logic [5:0]                divider_steps;
  logic [QUOTIENT_WIDTH-1:0] quotient;
  logic [17:0]               delta_code_magnitude;
  logic [17:0]               delta_carrier_magnitude;

  assign discriminator = division == CARRIER_DISCRIMINATOR || division == CODE_DISCRIMINATOR;
  assign trivial_next = discriminator && (sign_zero || work_a >= work_b);
  assign divider_start = state == DIVIDE_START && !division_trivial;
  assign delta_code_magnitude = magnitude18(work_a[17:0]);
  assign delta_carrier_magnitude = magnitude18(work_b[17:0]);

  always_comb begin
    divider_remainder = work_a;
    divider_divisor = work_b;
    divider_dividend = '0;
    divider_steps = 6'd15;
    if (division == CODE_INTERPOLATION) begin
      divider_remainder = '0;
      divider_divisor = WORK_WIDTH'(epoch_length);
      divider_dividend = {2'b00, delta_code_magnitude, 30'd0};
      divider_steps = 6'(QUOTIENT_WIDTH);
    end else if (division == CARRIER_INTERPOLATION) begin
      divider_remainder = '0;
      divider_divisor = WORK_WIDTH'(epoch_length);
      divider_dividend = {delta_carrier_magnitude, 32'd0};
      divider_steps = 6'(QUOTIENT_WIDTH);
    end
  end

  serial_divider #(
    .DIVISOR_WIDTH  (WORK_WIDTH),
    .QUOTIENT_WIDTH (QUOTIENT_WIDTH)
  ) u_divider (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .start          (divider_start),
    .remainder_init (divider_remainder),
    .dividend       (divider_dividend),
    .divisor        (divider_divisor),
    .steps          (divider_steps),
    .busy           (divider_busy),
    .quotient       (quotient)
  );

  logic        division_done;
  logic [14:0] discriminator_magnitude;
  logic [15:0] discriminator_value;
  logic        interpolation_negative;
  logic [47:0] interpolation_base;
  logic [47:0] interpolation_word;

  assign division_done = (state == DIVIDE_START && division_trivial) || (state == DIVIDE_WAIT && !divider_busy);
  assign discriminator_magnitude = division_trivial ? 15'h7FFF : quotient[14:0];

  always_comb begin
    discriminator_value = {1'b0, discriminator_magnitude};
    if (sign_zero) begin
      discriminator_value = '0;
    end else if (sign_negative) begin
      discriminator_value = -{1'b0, discriminator_magnitude};
    end
  end

  // The quotient is added or subtracted through one adder with the sign as
  // carry in, so no separate negation stands in front of it.
  always_comb begin
    if (division == CODE_INTERPOLATION) begin
      interpolation_negative = work_a[17];
      interpolation_base = {band_config.mod_code_rate, 16'h0};
    end else begin
      interpolation_negative = work_b[17];
      interpolation_base = {band_config.mod_carrier_rate, 16'h0};
    end
  end

  assign interpolation_word = interpolation_base + (quotient[47:0] ^ {48{interpolation_negative}}) + 48'(interpolation_negative);

  // round-trip error
  // The wrap is decided in its own step, which leaves the correction (minus
  // C, C or 0) in work_b for the add that follows.
  logic signed [WORK_WIDTH-1:0] code_period;
  logic signed [WORK_WIDTH-1:0] code_half_period;
  logic signed [WORK_WIDTH-1:0] error_above;
  logic signed [WORK_WIDTH-1:0] error_below;
  logic signed [WORK_WIDTH-1:0] error_correction;
  logic [31:0]                  error_wrapped;

  assign code_period = WORK_WIDTH'({band_config.code_length, 18'd0});
  assign code_half_period = WORK_WIDTH'({band_config.code_length, 17'd0});
  assign error_above = signed'(work_a) - code_half_period;
  assign error_below = signed'(work_a) + code_half_period;

  always_comb begin
    error_correction = '0;
    if (!error_above[WORK_WIDTH-1]) begin
      error_correction = -code_period;
    end else if (error_below[WORK_WIDTH-1]) begin
      error_correction = code_period;
    end
  end

  assign error_wrapped = work_a[31:0] + work_b[31:0];

  // uplink steering and target
  logic [31:0]        steer_code_used;
  logic [31:0]        steer_carrier_used;
  logic [31:0]        u_held;
  logic [31:0]        u_stepped;
  logic [31:0]        u_next;

  assign steer_code_used = active_config.common.iono_en ? steer_code : 32'd0;
  assign steer_carrier_used = active_config.common.iono_en ? steer_carrier : 32'd0;

  // U(k) waits in work_a (code) and work_b (carrier) for its product.
  assign u_held = count[0] ? work_b[31:0] : work_a[31:0];
  assign u_stepped = u_held + product_shift16;

  always_comb begin
    if (!active_config.common.loop_en) begin
      u_next = '0;
    end else if (compare_valid) begin
      u_next = u_stepped;
    end else begin
      u_next = u_held;
    end
  end

  // sequencer
  assign busy = state != IDLE;
  assign finish = state != IDLE && division_done && division == CARRIER_INTERPOLATION && band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      division <= CARRIER_DISCRIMINATOR;
      division_trivial <= 1'b0;
      band <= 1'b0;
      count <= '0;
      any_start <= 1'b0;
      cycle_count <= '0;
      iono_clear <= 1'b0;
      iono_update <= 1'b0;
    end else begin
      iono_clear <= 1'b0;
      iono_update <= 1'b0;
      count <= count + 3'd1;
      cycle_count <= cycle_count + 16'd1;
      if (event_now) begin
        state <= DUMP_WAIT;
        band <= 1'b0;
        count <= '0;
        cycle_count <= 16'd1;
        any_start <= |{start_mod, start_trk};
      end else begin
        unique case (state)
          IDLE: begin
            count <= '0;
            cycle_count <= cycle_count;
          end
          // The trackers' dump registers take the new sums at edge D + 4.
          DUMP_WAIT: begin
            if (count == 3'd5) begin
              state <= CARRIER_LOAD;
              count <= '0;
            end
          end
          CARRIER_LOAD: begin
            if (count == 3'd1) begin
              state <= CARRIER_ABS;
            end
          end
          CARRIER_ABS: begin
            state <= DIVIDE_CHECK;
            division <= CARRIER_DISCRIMINATOR;
          end
          SQUARE: begin
            if (count == MULTIPLY_LATENCY + 3'd3) begin
              state <= CODE_PREPARE;
            end
          end
          CODE_PREPARE: begin
            state <= CODE_MAGNITUDE;
          end
          CODE_MAGNITUDE: begin
            state <= DIVIDE_CHECK;
            division <= CODE_DISCRIMINATOR;
          end
          DIVIDE_CHECK: begin
            division_trivial <= trivial_next;
            state <= DIVIDE_START;
          end
          DIVIDE_START, DIVIDE_WAIT: begin
            if (!division_done) begin
              state <= DIVIDE_WAIT;
            end else begin
              unique case (division)
                CARRIER_DISCRIMINATOR: state <= SQUARE;
                CODE_DISCRIMINATOR: state <= GAIN;
                CODE_INTERPOLATION: begin
                  state <= DIVIDE_CHECK;
                  division <= CARRIER_INTERPOLATION;
                end
                CARRIER_INTERPOLATION: begin
                  state <= band ? IDLE : STEER;
                  band <= !band;
                end
              endcase
            end
            count <= '0;
          end
          GAIN: begin
            if (count == MULTIPLY_LATENCY + 3'd3) begin
              state <= ERROR_DIFFERENCE;
            end
          end
          ERROR_DIFFERENCE: begin
            if (history_ready) begin
              state <= ERROR_COMPARE;
            end
          end
          ERROR_COMPARE: begin
            state <= ERROR_WRAP;
          end
          ERROR_WRAP: begin
            state <= band ? IONO_CLEAR : CARRIER_LOAD;
            band <= !band;
            count <= '0;
          end
          IONO_CLEAR: begin
            iono_clear <= any_start || !active_config.common.iono_en;
            state <= IONO_UPDATE;
          end
          IONO_UPDATE: begin
            iono_update <= active_config.common.iono_en && compare_valid;
            state <= active_config.common.iono_en && compare_valid ? IONO_WAIT : STEER;
            count <= '0;
          end
          IONO_WAIT: begin
            if (iono_done) begin
              state <= STEER;
            end
            count <= '0;
          end
          STEER: begin
            if (count == MULTIPLY_LATENCY + 3'd4) begin
              state <= TARGET;
              count <= '0;
            end
          end
          TARGET: begin
            if (count == 3'd2) begin
              state <= DIVIDE_CHECK;
              division <= CODE_INTERPOLATION;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  // cycle counts
  // cycle_count already includes the edge that writes the last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_cycles_last <= '0;
      loop_cycles_worst <= '0;
    end else if (finish && !event_now) begin
      loop_cycles_last <= cycle_count;
      if (cycle_count > loop_cycles_worst) begin
        loop_cycles_worst <= cycle_count;
      end
    end
  end

  // work register clock
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (event_now || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // work registers
  always_ff @(posedge gated_clk) begin
    unique case (state)
      CARRIER_LOAD: begin
        if (count[0]) begin
          work_b <= WORK_WIDTH'(scaled);
        end else begin
          work_a <= WORK_WIDTH'(scaled);
        end
      end
      CARRIER_ABS: begin
        sign_negative <= work_a[17];
        sign_zero <= work_a[17:0] == 18'd0;
        work_a <= WORK_WIDTH'(magnitude18(work_a[17:0]));
        work_b <= WORK_WIDTH'(magnitude18(work_b[17:0]));
      end
      SQUARE: begin
        unique case (count)
          MULTIPLY_LATENCY + 3'd0: work_a <= WORK_WIDTH'(product);
          MULTIPLY_LATENCY + 3'd1: work_a <= work_a + WORK_WIDTH'(product);
          MULTIPLY_LATENCY + 3'd2: work_b <= WORK_WIDTH'(product);
          MULTIPLY_LATENCY + 3'd3: work_b <= work_b + WORK_WIDTH'(product);
          default: ;
        endcase
      end

      // E - L and E + L, then the size of E - L
      CODE_PREPARE: begin
        sign_negative <= power_difference[WORK_WIDTH];
        sign_zero <= work_a == work_b;
        work_a <= power_difference[WORK_WIDTH-1:0];
        work_b <= power_sum;
      end
      CODE_MAGNITUDE: begin
        if (sign_negative) begin
          work_a <= -work_a;
        end
      end

      // ACC(k+1), then the carrier rate beside it and the code rate
      GAIN: begin
        unique case (count)
          3'd0: begin
            work_a <= WORK_WIDTH'(acc[band]);
            work_b <= WORK_WIDTH'(band_config.trk_carrier_rate);
          end
          MULTIPLY_LATENCY + 3'd0: work_a <= WORK_WIDTH'(acc_stepped);
          MULTIPLY_LATENCY + 3'd1: work_a <= WORK_WIDTH'(work_a[31:0] + work_b[31:0]);
          MULTIPLY_LATENCY + 3'd2: work_b <= WORK_WIDTH'(band_config.trk_code_rate);
          default: ;
        endcase
      end

      ERROR_DIFFERENCE: begin
        work_a <= WORK_WIDTH'(signed'({1'b0, meas_code}) - signed'({1'b0, hist_code}));
      end
      ERROR_COMPARE: begin
        work_b <= error_correction;
      end

      // TARGET - E, minus U(k), clamp, then U(k) for the product
      STEER: begin
        unique case (count)
          3'd0: begin
            work_a <= WORK_WIDTH'(signed'(band_config.target_code)) - WORK_WIDTH'(signed'(e_code[band]));
            work_b <= WORK_WIDTH'(signed'(band_config.target_carrier)) - WORK_WIDTH'(signed'(e_carrier[band]));
          end
          3'd1: begin
            work_a <= work_a - WORK_WIDTH'(signed'(u_code[band]));
            work_b <= work_b - WORK_WIDTH'(signed'(u_carrier[band]));
          end
          3'd2: begin
            work_a <= WORK_WIDTH'(saturate18(40'(signed'(work_a))));
            work_b <= WORK_WIDTH'(saturate18(40'(signed'(work_b))));
          end
          MULTIPLY_LATENCY + 3'd2: begin
            work_a <= WORK_WIDTH'(u_code[band]);
            work_b <= WORK_WIDTH'(u_carrier[band]);
          end
          default: ;
        endcase
      end

      // T(k+1), then T(k+1) - T(k), then the clamp
      TARGET: begin
        unique case (count)
          3'd0: begin
            work_a <= WORK_WIDTH'(u_code[band] + steer_code_used);
            work_b <= WORK_WIDTH'(u_carrier[band] + steer_carrier_used);
          end
          3'd1: begin
            work_a <= WORK_WIDTH'(work_a[31:0] - t_code[band]);
            work_b <= WORK_WIDTH'(work_b[31:0] - t_carrier[band]);
          end
          default: begin
            work_a <= WORK_WIDTH'(saturate18(40'(signed'(work_a[31:0]))));
            work_b <= WORK_WIDTH'(saturate18(40'(signed'(work_b[31:0]))));
          end
        endcase
      end
      default: ;
    endcase
  end

  // register file next values
  // A start clears ACC, U and T at the event edge itself, before the pass uses them.
  logic [31:0] acc_next;
  logic [31:0] u_write;
  logic [31:0] t_code_write;
  logic [31:0] t_carrier_write;
  logic [31:0] trk_carrier_next;
  logic [31:0] trk_code_next;
  logic [31:0] e_code_next;
  logic [31:0] e_carrier_next;

  assign acc_next = event_now || !trk_running[band] ? 32'd0 : acc_stepped;
  assign u_write = event_now ? 32'd0 : u_next;
  assign t_code_write = event_now ? 32'd0 : work_a[31:0];
  assign t_carrier_write = event_now ? 32'd0 : work_b[31:0];
  assign trk_carrier_next = trk_running[band] ? work_a[31:0] + product_shift8 : work_b[31:0];
  assign trk_code_next = trk_running[band] ? work_b[31:0] + product_shift8 : work_b[31:0];
  assign e_code_next = compare_valid ? error_wrapped : 32'd0;
  assign e_carrier_next = compare_valid ? meas_carrier - hist_carrier : 32'd0;

  // register file
  for (genvar f = 0; f < 2; f++) begin : g_band
    logic here;
    logic divided;

    assign here = !event_now && band == 1'(f);
    assign divided = here && division_done;

    gated_register #(.WIDTH(32)) u_acc (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (event_now ? start_trk[f] : here && state == GAIN && count == MULTIPLY_LATENCY),
      .d       (acc_next),
      .q       (acc[f])
    );

    gated_register #(.WIDTH(32)) u_trk_carrier_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (here && state == GAIN && count == MULTIPLY_LATENCY + 3'd2),
      .d       (trk_carrier_next),
      .q       (trk_carrier_word[f])
    );

    gated_register #(.WIDTH(32)) u_trk_code_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (here && state == GAIN && count == MULTIPLY_LATENCY + 3'd3),
      .d       (trk_code_next),
      .q       (trk_code_word[f])
    );

    gated_register #(.WIDTH(16)) u_d_carrier (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (divided && division == CARRIER_DISCRIMINATOR),
      .d       (discriminator_value),
      .q       (d_carrier[f])
    );

    gated_register #(.WIDTH(16)) u_d_code (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (divided && division == CODE_DISCRIMINATOR),
      .d       (discriminator_value),
      .q       (d_code[f])
    );

    gated_register #(.WIDTH(32)) u_e_carrier (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (here && state == ERROR_DIFFERENCE && history_ready),
      .d       (e_carrier_next),
      .q       (e_carrier[f])
    );

    gated_register #(.WIDTH(32)) u_e_code (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (here && state == ERROR_WRAP),
      .d       (e_code_next),
      .q       (e_code[f])
    );

    gated_register #(.WIDTH(32)) u_u_code (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (event_now ? start_mod[f] : here && state == STEER && count == MULTIPLY_LATENCY + 3'd3),
      .d       (u_write),
      .q       (u_code[f])
    );

    gated_register #(.WIDTH(32)) u_u_carrier (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (event_now ? start_mod[f] : here && state == STEER && count == MULTIPLY_LATENCY + 3'd4),
      .d       (u_write),
      .q       (u_carrier[f])
    );

    gated_register #(.WIDTH(32)) u_t_code (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (event_now ? start_mod[f] : here && state == TARGET && count == 3'd1),
      .d       (t_code_write),
      .q       (t_code[f])
    );

    gated_register #(.WIDTH(32)) u_t_carrier (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (event_now ? start_mod[f] : here && state == TARGET && count == 3'd1),
      .d       (t_carrier_write),
      .q       (t_carrier[f])
    );

    gated_register #(.WIDTH(48)) u_mod_code_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (divided && division == CODE_INTERPOLATION),
      .d       (interpolation_word),
      .q       (mod_code_word[f])
    );

    gated_register #(.WIDTH(48)) u_mod_carrier_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (divided && division == CARRIER_INTERPOLATION),
      .d       (interpolation_word),
      .q       (mod_carrier_word[f])
    );
  end

  // outputs
  assign iono_e_code_l1 = e_code[0];
  assign iono_e_carrier_l1 = e_carrier[0];
  assign iono_e_code_l5 = e_code[1];
  assign iono_e_carrier_l5 = e_carrier[1];
  assign e_code_l1 = e_code[0];
  assign e_carrier_l1 = e_carrier[0];
  assign e_code_l5 = e_code[1];
  assign e_carrier_l5 = e_carrier[1];
  assign u_code_l1 = u_code[0];
  assign u_carrier_l1 = u_carrier[0];
  assign u_code_l5 = u_code[1];
  assign u_carrier_l5 = u_carrier[1];
  assign d_code_l1 = d_code[0];
  assign d_carrier_l1 = d_carrier[0];
  assign d_code_l5 = d_code[1];
  assign d_carrier_l5 = d_carrier[1];
  assign trk_code_word_l1 = trk_code_word[0];
  assign trk_carrier_word_l1 = trk_carrier_word[0];
  assign trk_code_word_l5 = trk_code_word[1];
  assign trk_carrier_word_l5 = trk_carrier_word[1];
  assign mod_code_word_l1 = mod_code_word[0];
  assign mod_carrier_word_l1 = mod_carrier_word[0];
  assign mod_code_word_l5 = mod_code_word[1];
  assign mod_carrier_word_l5 = mod_carrier_word[1];

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && event_now) begin
      assert (!busy);
    end
    if (rst_n && busy) begin
      assert (cycle_count <= 16'd4000);
    end
  end

endmodule
