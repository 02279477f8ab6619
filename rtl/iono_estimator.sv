// Ionosphere estimator: carrier-smoothed L1 minus L5 code difference and its steering outputs.
// An update forms the four scaled round-trip errors one after another on a serial shift-and-add
// multiplier, smooths their difference in three adder cycles and then forms the four steering products
// on the same multiplier, in at most 163 cycles. A clear zeroes the smoothed value, the first-update flag
// and the steering, and stops an update in progress.

module iono_estimator
  import sbas_pkg::config_t;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        update,
  input  config_t     active_config,
  input  logic [31:0] e_code_l1,
  input  logic [31:0] e_carrier_l1,
  input  logic [31:0] e_code_l5,
  input  logic [31:0] e_carrier_l5,
  output logic        done,
  output logic [31:0] smoothed,
  output logic [31:0] steer_code_l1,
  output logic [31:0] steer_carrier_l1,
  output logic [31:0] steer_code_l5,
  output logic [31:0] steer_carrier_l5
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    WAIT_PRODUCT,
    PREDICT,
    DIFFERENCE,
    SMOOTH
  } phase_t;

  phase_t      phase_q;
  logic [2:0]  product_index_q;
  logic        primed_q;
  logic [31:0] code_diff_q;
  logic [31:0] carrier_diff_q;
  logic [31:0] previous_carrier_diff_q;
  logic [31:0] smoothed_q;
  logic [31:0] steer_code_l1_q;
  logic [31:0] steer_carrier_l1_q;
  logic [31:0] steer_code_l5_q;
  logic [31:0] steer_carrier_l5_q;
  logic        done_q;

  logic        multiply_start;
  logic [31:0] multiplicand_source;
  logic [17:0] multiplicand;
  logic [17:0] multiplier;
  logic        multiply_busy;
  logic        multiply_done;
  // The low byte is shifted out of every result.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] scaled;
  logic [31:0] deviation;

  function automatic logic [17:0] saturate18(input logic [31:0] value);
    if ($signed(value) > 32'sd131071) begin
      return 18'h1FFFF;
    end else if ($signed(value) < -32'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  // operand selection
  always_comb begin
    case (product_index_q)
      3'd0: begin
        multiplicand_source = e_code_l1;
        multiplier = active_config.l1.iono_scale_code;
      end
      3'd1: begin
        multiplicand_source = e_code_l5;
        multiplier = active_config.l5.iono_scale_code;
      end
      3'd2: begin
        multiplicand_source = e_carrier_l1;
        multiplier = active_config.l1.iono_scale_carrier;
      end
      3'd3: begin
        multiplicand_source = e_carrier_l5;
        multiplier = active_config.l5.iono_scale_carrier;
      end
      3'd4: begin
        multiplicand_source = smoothed_q;
        multiplier = active_config.l1.iono_gain_code;
      end
      3'd5: begin
        multiplicand_source = smoothed_q;
        multiplier = active_config.l1.iono_gain_carrier;
      end
      3'd6: begin
        multiplicand_source = smoothed_q;
        multiplier = active_config.l5.iono_gain_code;
      end
      default: begin
        multiplicand_source = smoothed_q;
        multiplier = active_config.l5.iono_gain_carrier;
      end
    endcase
  end

  assign multiplicand = saturate18(multiplicand_source);
  assign multiply_start = phase_q == MULTIPLY;

  serial_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .busy         (multiply_busy),
    .done         (multiply_done),
    .product      (product)
  );

  // product >>> 8, sign-extended
  assign scaled = {{4{product[35]}}, product[35:8]};

  assign deviation = code_diff_q - carrier_diff_q;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      product_index_q <= '0;
      primed_q <= 1'b0;
      code_diff_q <= '0;
      carrier_diff_q <= '0;
      previous_carrier_diff_q <= '0;
      smoothed_q <= '0;
      steer_code_l1_q <= '0;
      steer_carrier_l1_q <= '0;
      steer_code_l5_q <= '0;
      steer_carrier_l5_q <= '0;
      done_q <= 1'b0;
    end else if (clear) begin
      phase_q <= update ? MULTIPLY : IDLE;
      product_index_q <= '0;
      primed_q <= 1'b0;
      smoothed_q <= '0;
      steer_code_l1_q <= '0;
      steer_carrier_l1_q <= '0;
      steer_code_l5_q <= '0;
      steer_carrier_l5_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (phase_q)
        IDLE: begin
          if (update) begin
            phase_q <= MULTIPLY;
            product_index_q <= '0;
          end
        end

        MULTIPLY: begin
          phase_q <= WAIT_PRODUCT;
        end

        WAIT_PRODUCT: begin
          if (multiply_done) begin
            phase_q <= MULTIPLY;
            product_index_q <= product_index_q + 3'd1;
            case (product_index_q)
              3'd0: code_diff_q <= scaled;
              3'd1: code_diff_q <= code_diff_q - scaled;
              3'd2: carrier_diff_q <= scaled;
              3'd3: carrier_diff_q <= carrier_diff_q - scaled;
              3'd4: steer_code_l1_q <= scaled;
              3'd5: steer_carrier_l1_q <= -scaled;
              3'd6: steer_code_l5_q <= scaled;
              default: steer_carrier_l5_q <= -scaled;
            endcase
            if (product_index_q == 3'd3) begin
              phase_q <= PREDICT;
            end
            if (product_index_q == 3'd7) begin
              phase_q <= IDLE;
              done_q <= 1'b1;
            end
          end
        end

        // smoothing
        // The first update after a clear takes the code difference as it stands. Later updates keep
        // the prediction in carrier_diff_q and the scaled deviation in code_diff_q between cycles.
        PREDICT: begin
          previous_carrier_diff_q <= carrier_diff_q;
          if (primed_q) begin
            carrier_diff_q <= smoothed_q + carrier_diff_q - previous_carrier_diff_q;
            phase_q <= DIFFERENCE;
          end else begin
            smoothed_q <= code_diff_q;
            primed_q <= 1'b1;
            phase_q <= MULTIPLY;
          end
        end

        DIFFERENCE: begin
          code_diff_q <= 32'($signed(deviation) >>> active_config.common.smooth_shift);
          phase_q <= SMOOTH;
        end

        SMOOTH: begin
          smoothed_q <= carrier_diff_q + code_diff_q;
          phase_q <= MULTIPLY;
        end

        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  assign done = done_q;
  assign smoothed = smoothed_q;
  assign steer_code_l1 = steer_code_l1_q;
  assign steer_carrier_l1 = steer_carrier_l1_q;
  assign steer_code_l5 = steer_code_l5_q;
  assign steer_carrier_l5 = steer_carrier_l5_q;

  // sequence checks
  // An update must not arrive while one is running, and the errors given with it must hold until
  // the last of them has been taken into the multiplier.
  always @(posedge clk) begin
    if (rst_n && multiply_start) begin
      assert (!multiply_busy);
    end
    if (rst_n && update && !clear) begin
      assert (phase_q == IDLE);
    end
    if (rst_n && (phase_q == MULTIPLY || phase_q == WAIT_PRODUCT) && !product_index_q[2]) begin
      assert (e_code_l1 == $past(e_code_l1));
      assert (e_code_l5 == $past(e_code_l5));
      assert (e_carrier_l1 == $past(e_carrier_l1));
      assert (e_carrier_l5 == $past(e_carrier_l5));
    end
  end

endmodule
