// Crossings between the bus and the core. An apply and a core access each use a four-phase level
// handshake through two-flop synchronizers, and the sender holds the data still until the acknowledge
// returns. On the core side we keep the pending and active configuration sets, decide at event_soon what
// the next event starts, and serve register, message and history accesses. Each reset clears only its own
// side, and each side answers only after it has seen the other side low, so no reset can create a request
// or an acknowledge.
//
// hresetn clears the shadows and the bus-side access registers while the core may be taking them, so the
// core holds what it takes (a set in staging_q, an access in request_*_q) until it has seen hresetn high
// at 3 more edges, and drops it otherwise. The bus raises a request only when the core shows, through an
// idle level, that it has finished what it was serving and has seen the request low.

module domain_bridge
  import sbas_pkg::config_t;
  import sbas_pkg::config_reset;
#(
  parameter int CORRELATORS = sbas_pkg::CORRELATORS
) (
  input  logic                              hclk,
  input  logic                              hresetn,
  input  config_t                           shadow,
  input  logic                              apply_wanted,
  output logic                              apply_done,
  output logic                              apply_busy,
  input  logic                              access_wanted,
  input  logic [15:2]                       access_address,
  input  logic                              access_write,
  input  logic [31:0]                       access_write_data,
  output logic                              access_done,
  output logic [31:0]                       access_read_data,
  output logic                              core_in_reset,
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              event_soon,
  input  logic                              event_now,
  output config_t                           active_config,
  output config_t                           next_config,
  output logic [1:0]                        start_mod,
  output logic [1:0]                        start_trk,
  output logic                              invalidate,
  input  logic                              history_ready,
  input  logic                              compare_valid,
  input  logic                              early_strobe,
  input  logic                              missing_strobe,
  input  logic [1:0]                        underrun,
  input  logic [1:0]                        running,
  input  logic [1:0]                        tracking,
  input  logic [31:0]                       epoch_count,
  input  logic [16:0]                       epoch_length,
  input  logic [15:0]                       second_count,
  input  logic [4:0]                        slot_l1,
  input  logic [4:0]                        slot_l5,
  input  logic [15:0]                       loop_cycles_last,
  input  logic [15:0]                       loop_cycles_worst,
  input  logic [31:0]                       slot_ready_l1,
  input  logic [31:0]                       slot_ready_l5,
  input  logic [31:0]                       smoothed,
  input  logic [1:0][15:0][31:0]            frequency_status,
  input  logic [1:0][CORRELATORS-1:0][27:0] dump_i,
  input  logic [1:0][CORRELATORS-1:0][27:0] dump_q,
  output logic [1:0]                        ready_set,
  output logic [31:0]                       ready_set_bits,
  output logic                              message_request,
  output logic                              message_band,
  output logic                              message_write,
  output logic [9:0]                        message_index,
  output logic [7:0]                        message_write_data,
  input  logic                              message_done,
  input  logic [7:0]                        message_read_data,
  output logic                              history_request,
  output logic [1:0]                        history_memory,
  output logic [8:0]                        history_index,
  input  logic                              history_done,
  input  logic [31:0]                       history_read_data
);

  localparam config_t RESET_CONFIG = config_reset();

  typedef enum logic [1:0] {
    APPLY_RELEASE,
    APPLY_READY,
    APPLY_HOLD,
    APPLY_ACKNOWLEDGE
  } apply_state_t;

  typedef enum logic [2:0] {
    RELEASE,
    READY,
    HOLD,
    EXECUTE,
    MEMORY,
    ACKNOWLEDGE
  } access_state_t;

  // bus side
  logic          bus_running_q;
  logic          apply_request_q;
  logic          apply_ack;
  logic          apply_idle;
  logic          access_request_q;
  logic          access_ack;
  logic          access_idle;
  logic [31:0]   access_write_data_q;
  logic [31:0]   access_read_data_q;

  // core side
  logic          core_reset_q;
  logic          bus_running;
  logic          apply_request;
  apply_state_t  apply_state_q;
  logic [1:0]    apply_hold_q;
  logic          apply_idle_q;
  logic          apply_ack_q;
  logic          stage;
  logic          confirmed;
  logic          commit;
  logic          staging_clk;
  logic          pending_clk;
  logic          active_clk;
  config_t       staging_q;
  config_t       pending_q;
  config_t       active_q;
  logic          pending_valid_q;
  logic          take_q;
  logic          window_q;
  logic          restart;
  logic [1:0]    start_mod_next;
  logic [1:0]    start_trk_next;
  logic [1:0]    start_mod_q;
  logic [1:0]    start_trk_q;
  logic          invalidate_q;
  logic          access_request;
  access_state_t access_state_q;
  logic [1:0]    access_hold_q;
  logic          access_idle_q;
  logic          access_ack_q;
  logic [15:2]   request_address_q;
  logic          request_write_q;
  logic [31:0]   request_data_q;
  logic [31:0]   holding_q;
  logic          message_request_q;
  logic          history_request_q;
  logic          target_register;
  logic          target_history;
  logic          register_write;
  logic [31:0]   register_read_data;

  // core reset seen by the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_q <= 1'b1;
    end else begin
      core_reset_q <= 1'b0;
    end
  end

  synchronizer u_sync_core_reset (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (core_reset_q),
    .data_out (core_in_reset)
  );

  // bus reset seen by the core
  // We pass a register and not the port, so that the crossing is bounded like the other bus registers.
  // It clears at once with hresetn and stays low for at least one hclk cycle.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_running_q <= 1'b0;
    end else begin
      bus_running_q <= 1'b1;
    end
  end

  synchronizer u_sync_bus_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bus_running_q),
    .data_out (bus_running)
  );

  // apply, bus side
  // The acknowledge synchronizers reset high and the idle synchronizers low, so after hresetn the bus
  // waits for the core's real levels before it raises a new request.
  synchronizer #(.RESET_VALUE(1'b1)) u_sync_apply_ack (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (apply_ack_q),
    .data_out (apply_ack)
  );

  synchronizer u_sync_apply_idle (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (apply_idle_q),
    .data_out (apply_idle)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_request_q <= 1'b0;
    end else if (apply_request_q) begin
      if (apply_ack || core_in_reset) begin
        apply_request_q <= 1'b0;
      end
    end else if (apply_wanted && apply_idle && !apply_ack && !core_in_reset) begin
      apply_request_q <= 1'b1;
    end
  end

  assign apply_done = apply_request_q && apply_ack;
  assign apply_busy = apply_request_q;

  // access, bus side
  synchronizer #(.RESET_VALUE(1'b1)) u_sync_access_ack (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (access_ack_q),
    .data_out (access_ack)
  );

  synchronizer u_sync_access_idle (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (access_idle_q),
    .data_out (access_idle)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      access_request_q <= 1'b0;
      access_write_data_q <= '0;
      access_read_data_q <= '0;
    end else begin
      if (access_request_q) begin
        if (access_ack || core_in_reset) begin
          access_request_q <= 1'b0;
        end
      end else if (access_wanted && access_idle && !access_ack && !core_in_reset) begin
        access_request_q <= 1'b1;
        access_write_data_q <= access_write_data;
      end
      if (access_done) begin
        access_read_data_q <= holding_q;
      end
    end
  end

  assign access_done = access_request_q && access_ack;
  assign access_read_data = access_read_data_q;

  // handshake checks, bus side
  // The core leaves idle at least 3 edges before it acknowledges, so a request is never completed while
  // its idle level is still seen high.
  always @(posedge hclk) begin
    if (apply_done) begin
      assert (!apply_idle);
    end
    if (access_done) begin
      assert (!access_idle);
    end
  end

  // apply, core side
  // The request synchronizers reset high, so after a core reset a request is taken only once its level
  // has been seen low. A staged set is confirmed by bus_running at the 3 edges after the copy. Once
  // confirmed it is a whole copy and may still commit after a later bus reset. We hold the commit off from
  // event_soon to event_now to keep next_config still.
  synchronizer #(.RESET_VALUE(1'b1)) u_sync_apply_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (apply_request_q),
    .data_out (apply_request)
  );

  assign stage = apply_state_q == APPLY_READY && apply_request;
  assign confirmed = apply_hold_q == 2'd3 || (apply_hold_q == 2'd2 && bus_running);
  assign commit = apply_state_q == APPLY_HOLD && confirmed && !event_soon && !window_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_state_q <= APPLY_RELEASE;
      apply_hold_q <= 2'd0;
      apply_idle_q <= 1'b0;
      apply_ack_q <= 1'b0;
    end else begin
      case (apply_state_q)
        APPLY_RELEASE: begin
          if (!apply_request) begin
            apply_idle_q <= 1'b1;
            apply_state_q <= APPLY_READY;
          end
        end
        APPLY_READY: begin
          if (apply_request) begin
            apply_hold_q <= 2'd0;
            apply_idle_q <= 1'b0;
            apply_state_q <= APPLY_HOLD;
          end
        end
        APPLY_HOLD: begin
          if (commit) begin
            apply_ack_q <= 1'b1;
            apply_state_q <= APPLY_ACKNOWLEDGE;
          end else if (confirmed) begin
            apply_hold_q <= 2'd3;
          end else if (bus_running) begin
            apply_hold_q <= apply_hold_q + 2'd1;
          end else begin
            apply_state_q <= APPLY_RELEASE;
          end
        end
        APPLY_ACKNOWLEDGE: begin
          if (!apply_request) begin
            apply_ack_q <= 1'b0;
            apply_idle_q <= 1'b1;
            apply_state_q <= APPLY_READY;
          end
        end
      endcase
    end
  end

  // staged set
  // No reset, since a set is always copied in before it can commit.
  clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (stage),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_q <= shadow;
  end

  // pending set
  // The gate stays open during reset, so that the asynchronous reset reaches these registers in a
  // simulation whose reset never shows a falling edge.
  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= RESET_CONFIG;
    end else begin
      pending_q <= staging_q;
    end
  end

  // event decision
  // pending_q equals active_q whenever no set is pending, so it serves as next_config without a mux.
  assign restart = pending_valid_q && pending_q.common.restart;
  assign start_mod_next[0] = pending_q.common.mod_l1_en && (!active_q.common.mod_l1_en || restart);
  assign start_mod_next[1] = pending_q.common.mod_l5_en && (!active_q.common.mod_l5_en || restart);
  assign start_trk_next[0] = pending_q.common.trk_l1_en && (!active_q.common.trk_l1_en || restart);
  assign start_trk_next[1] = pending_q.common.trk_l5_en && (!active_q.common.trk_l5_en || restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      take_q <= 1'b0;
      window_q <= 1'b0;
      start_mod_q <= '0;
      start_trk_q <= '0;
      invalidate_q <= 1'b0;
    end else begin
      if (commit) begin
        pending_valid_q <= 1'b1;
      end else if (event_soon) begin
        pending_valid_q <= 1'b0;
      end
      if (event_soon) begin
        take_q <= pending_valid_q;
        window_q <= 1'b1;
        start_mod_q <= start_mod_next;
        start_trk_q <= start_trk_next;
        invalidate_q <= |{start_mod_next, start_trk_next}
          || (pending_valid_q && pending_q.common.round_trip != active_q.common.round_trip);
      end else if (event_now) begin
        take_q <= 1'b0;
        window_q <= 1'b0;
      end
    end
  end

  // active set
  // The gate stays open during reset, so that the asynchronous reset reaches these registers in a
  // simulation whose reset never shows a falling edge.
  clock_gate u_gate_active (
    .clk         (clk),
    .enable      (event_now && take_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= RESET_CONFIG;
    end else begin
      active_q <= pending_q;
    end
  end

  assign active_config = active_q;
  assign next_config = pending_q;
  assign start_mod = start_mod_q;
  assign start_trk = start_trk_q;
  assign invalidate = invalidate_q;

  always_ff @(posedge clk) begin
    if (rst_n && !core_reset_q && !pending_valid_q && !take_q) begin
      assert (pending_q == active_q);
    end
  end

  // handshake checks, core side
  // A set commits no sooner than 3 edges after its copy and only with bus_running seen at each of them,
  // and pending_q stays still at the edges from event_soon to event_now. An access executes only after
  // its own 3 edges with bus_running. Each idle and acknowledge check is guarded by the term it starts
  // from, so that a four-state run whose core has not been reset yet skips it.
  always @(posedge clk) begin
    if (rst_n && apply_idle_q) begin
      assert (apply_state_q == APPLY_READY);
    end
    if (rst_n && apply_state_q == APPLY_READY) begin
      assert (apply_idle_q);
    end
    if (rst_n && apply_ack_q) begin
      assert (apply_state_q == APPLY_ACKNOWLEDGE);
    end
    if (rst_n && apply_state_q == APPLY_ACKNOWLEDGE) begin
      assert (apply_ack_q);
    end
    if (rst_n && access_idle_q) begin
      assert (access_state_q == READY);
    end
    if (rst_n && access_state_q == READY) begin
      assert (access_idle_q);
    end
    if (rst_n && access_ack_q) begin
      assert (access_state_q == ACKNOWLEDGE);
    end
    if (rst_n && access_state_q == ACKNOWLEDGE) begin
      assert (access_ack_q);
    end
    if (rst_n && access_state_q == HOLD) begin
      assert (access_hold_q != 2'd3);
    end
    if (rst_n && commit) begin
      assert ($past(apply_state_q, 1) == APPLY_HOLD && $past(apply_state_q, 2) == APPLY_HOLD);
      assert (apply_hold_q == 2'd3 || ($past(bus_running, 1) && $past(bus_running, 2)));
    end
    if (rst_n && $past(rst_n) && ($past(event_soon) || $past(window_q))) begin
      assert (pending_q == $past(pending_q));
    end
    if (rst_n && access_state_q == EXECUTE) begin
      assert ($past(access_state_q, 1) == HOLD && $past(access_state_q, 3) == HOLD);
      assert ($past(access_state_q, 4) == READY);
      assert ($past(bus_running, 1) && $past(bus_running, 2) && $past(bus_running, 3));
    end
  end

  // access, core side
  synchronizer #(.RESET_VALUE(1'b1)) u_sync_access_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (access_request_q),
    .data_out (access_request)
  );

  assign target_register = request_address_q[15:12] == 4'h0;
  assign target_history = request_address_q[14];
  assign register_write = access_state_q == EXECUTE && target_register && request_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state_q <= RELEASE;
      access_hold_q <= 2'd0;
      access_idle_q <= 1'b0;
      access_ack_q <= 1'b0;
      request_address_q <= '0;
      request_write_q <= 1'b0;
      request_data_q <= '0;
      holding_q <= '0;
      message_request_q <= 1'b0;
      history_request_q <= 1'b0;
    end else begin
      message_request_q <= 1'b0;
      history_request_q <= 1'b0;
      case (access_state_q)
        RELEASE: begin
          if (!access_request) begin
            access_idle_q <= 1'b1;
            access_state_q <= READY;
          end
        end
        READY: begin
          if (access_request) begin
            request_address_q <= access_address;
            request_write_q <= access_write;
            request_data_q <= access_write_data_q;
            access_hold_q <= 2'd0;
            access_idle_q <= 1'b0;
            access_state_q <= HOLD;
          end
        end
        HOLD: begin
          if (!bus_running) begin
            access_state_q <= RELEASE;
          end else if (access_hold_q == 2'd2) begin
            access_state_q <= EXECUTE;
          end else begin
            access_hold_q <= access_hold_q + 2'd1;
          end
        end
        EXECUTE: begin
          if (target_register) begin
            holding_q <= register_read_data;
            access_ack_q <= 1'b1;
            access_state_q <= ACKNOWLEDGE;
          end else begin
            message_request_q <= !target_history;
            history_request_q <= target_history;
            access_state_q <= MEMORY;
          end
        end
        MEMORY: begin
          if (message_done || history_done) begin
            holding_q <= target_history ? history_read_data : {24'd0, message_read_data};
            access_ack_q <= 1'b1;
            access_state_q <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!access_request) begin
            access_ack_q <= 1'b0;
            access_idle_q <= 1'b1;
            access_state_q <= READY;
          end
        end
        default: access_state_q <= RELEASE;
      endcase
    end
  end

  // register map
  core_register_map #(.CORRELATORS(CORRELATORS)) u_register_map (
    .clk               (clk),
    .rst_n             (rst_n),
    .address           (request_address_q[9:2]),
    .write             (register_write),
    .write_data        (request_data_q),
    .read_data         (register_read_data),
    .pending           (pending_valid_q || take_q),
    .round_trip_range  (active_q.common.round_trip < 9'd240 || active_q.common.round_trip > 9'd280),
    .history_ready     (history_ready),
    .compare_valid     (compare_valid),
    .early_strobe      (early_strobe),
    .missing_strobe    (missing_strobe),
    .underrun          (underrun),
    .running           (running),
    .tracking          (tracking),
    .epoch_count       (epoch_count),
    .epoch_length      (epoch_length),
    .second_count      (second_count),
    .slot_l1           (slot_l1),
    .slot_l5           (slot_l5),
    .loop_cycles_last  (loop_cycles_last),
    .loop_cycles_worst (loop_cycles_worst),
    .slot_ready_l1     (slot_ready_l1),
    .slot_ready_l5     (slot_ready_l5),
    .smoothed          (smoothed),
    .frequency_status  (frequency_status),
    .dump_i            (dump_i),
    .dump_q            (dump_q),
    .ready_set         (ready_set),
    .ready_set_bits    (ready_set_bits)
  );

  // memories
  assign message_request = message_request_q;
  assign message_band = request_address_q[13];
  assign message_write = request_write_q;
  assign message_index = request_address_q[11:2];
  assign message_write_data = request_data_q[7:0];
  assign history_request = history_request_q;
  assign history_memory = request_address_q[12:11];
  assign history_index = request_address_q[10:2];

endmodule
