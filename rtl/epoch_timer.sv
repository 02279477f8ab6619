// Epoch timer: dump events from the epoch strobe, epoch counters and the PPS count.
// A rising edge seen by the strobe pin register at edge E is accepted when its event at E + 4 would
// come at least 5,000 cycles after the last one, and three registered pulses (soon, middle, now) carry
// it to the units. If no strobe is accepted in time, a forced event comes 131,071 cycles after the last.

module epoch_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch_strobe,
  input  logic        pps_strobe,
  output logic        event_soon,
  output logic        event_now,
  output logic        event_forced,
  output logic [31:0] epoch_count,
  output logic [16:0] epoch_length,
  output logic [15:0] second_count,
  output logic        early_strobe,
  output logic        missing_strobe
);

  localparam int EVENT_DELAY = 4;
  localparam logic [16:0] SHORTEST_EPOCH = 17'd5000;
  localparam logic [16:0] LONGEST_EPOCH = 17'd131071;

  // The decision is taken on the counter value of edge E, and the event follows EVENT_DELAY edges later.
  localparam logic [16:0] SHORTEST_COUNT = SHORTEST_EPOCH - 17'(EVENT_DELAY);
  localparam logic [16:0] FORCED_COUNT = LONGEST_EPOCH - 17'(EVENT_DELAY);

  logic        epoch_strobe_pin_q;
  logic        epoch_strobe_last_q;
  logic        pps_strobe_pin_q;
  logic        pps_strobe_last_q;
  logic        event_soon_q;
  logic        event_middle_q;
  logic        event_now_q;
  logic        event_forced_q;
  logic        had_event_q;
  logic [16:0] since_event_q;
  logic [31:0] epoch_count_q;
  logic [16:0] epoch_length_q;
  logic [15:0] second_count_q;
  logic        second_deferred_q;
  logic        early_strobe_q;
  logic        missing_strobe_q;

  logic        epoch_rise;
  logic        pps_rise;
  logic        event_pending;
  logic        accept;
  logic        force_event;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_strobe_pin_q <= 1'b0;
      epoch_strobe_last_q <= 1'b0;
      pps_strobe_pin_q <= 1'b0;
      pps_strobe_last_q <= 1'b0;
    end else begin
      epoch_strobe_pin_q <= epoch_strobe;
      epoch_strobe_last_q <= epoch_strobe_pin_q;
      pps_strobe_pin_q <= pps_strobe;
      pps_strobe_last_q <= pps_strobe_pin_q;
    end
  end

  assign epoch_rise = epoch_strobe_pin_q && !epoch_strobe_last_q;
  assign pps_rise = pps_strobe_pin_q && !pps_strobe_last_q;

  // acceptance
  // While an event is in flight, any new edge would land within a few cycles of it, so it is early.
  assign event_pending = event_soon_q || event_middle_q || event_now_q;
  assign accept = epoch_rise && !event_pending && (!had_event_q || since_event_q >= SHORTEST_COUNT);
  assign force_event = had_event_q && !event_pending && !accept && since_event_q == FORCED_COUNT;

  // event pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_soon_q <= 1'b0;
      event_middle_q <= 1'b0;
      event_now_q <= 1'b0;
      event_forced_q <= 1'b0;
      early_strobe_q <= 1'b0;
      missing_strobe_q <= 1'b0;
    end else begin
      event_soon_q <= accept || force_event;
      event_middle_q <= event_soon_q;
      event_now_q <= event_middle_q;
      if (accept || force_event) begin
        event_forced_q <= force_event;
      end
      early_strobe_q <= epoch_rise && !accept;
      missing_strobe_q <= force_event;
    end
  end

  // epoch counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      had_event_q <= 1'b0;
      since_event_q <= '0;
      epoch_count_q <= '0;
      epoch_length_q <= '0;
    end else if (event_now_q) begin
      had_event_q <= 1'b1;
      since_event_q <= '0;
      epoch_count_q <= epoch_count_q + 32'd1;
      epoch_length_q <= had_event_q ? since_event_q + 17'd1 : LONGEST_EPOCH;
    end else if (had_event_q) begin
      since_event_q <= since_event_q + 17'd1;
    end
  end

  // PPS count
  // The count holds at the two edges before an event and catches up at the event. A start then sees
  // exactly the edges sampled up to D - 4, whether its unit reads the count at D - 2 or at D.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_count_q <= '0;
      second_deferred_q <= 1'b0;
    end else if (event_soon_q || event_middle_q) begin
      second_deferred_q <= second_deferred_q || pps_rise;
    end else begin
      second_count_q <= second_count_q + {15'd0, second_deferred_q} + {15'd0, pps_rise};
      second_deferred_q <= 1'b0;
    end
  end

  assign event_soon = event_soon_q;
  assign event_now = event_now_q;
  assign event_forced = event_forced_q;
  assign epoch_count = epoch_count_q;
  assign epoch_length = epoch_length_q;
  assign second_count = second_count_q;
  assign early_strobe = early_strobe_q;
  assign missing_strobe = missing_strobe_q;

  // event timing checks
  // Every event that is not forced comes exactly EVENT_DELAY edges after a rising edge at the strobe
  // pin register, and every spacing stays within the two limits.
  always @(posedge clk) begin
    if (rst_n && event_now_q && !event_forced_q) begin
      assert ($past(epoch_rise, EVENT_DELAY - 1));
    end
    if (rst_n && event_now_q && had_event_q) begin
      assert (since_event_q >= SHORTEST_EPOCH - 17'd1);
      assert (since_event_q < LONGEST_EPOCH);
    end
  end

endmodule
