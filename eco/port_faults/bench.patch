--- a/tb/sbas_uplink_tb.sv
+++ b/tb/sbas_uplink_tb.sv
@@ -110,6 +110,7 @@
 
   // Clocks, resets and ports
   real core_period;
+  real bus_period = 20.0;
   logic core_clk = 1'b0;
   logic hclk = 1'b0;
   logic core_rst_n = 1'b1;
@@ -181,17 +182,27 @@
     .scan_out(scan_out)
   );
 
+  // The test mode run takes both clocks at the 25 MHz of scan capture, whatever the revision's core period
+  function automatic bit capture_clocks();
+    string name;
+    return $value$plusargs("test=%s", name) && name == "test_mode_reset";
+  endfunction
+
   // Clock generation
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 12.218;
+    if (capture_clocks())
+      core_period = 40.0;
     forever #(core_period / 2.0) core_clk = ~core_clk;
   end
 
   // The bus clock starts off the core clock's grid so that edges rarely meet
   initial begin
+    if (capture_clocks())
+      bus_period = 40.0;
     #3.3;
-    forever #10.0 hclk = ~hclk;
+    forever #(bus_period / 2.0) hclk = ~hclk;
   end
 
   sbas_model model;
@@ -230,6 +241,7 @@
   int unsigned high_edges = 0;
   bit core_started = 0;
   bit core_in_reset = 1'b1;
+  bit core_reset_caught = 1'b0;
   realtime core_down_time = 0;
   realtime core_up_time = 0;
   int unsigned last_event_edge = 0;
@@ -248,15 +260,17 @@
   always @(posedge core_clk) begin
     bit ok;
     core_edges++;
-    if (core_rst_n !== 1'b1) begin
+    // A pulse that fell and rose since the last edge reset the core too, and this edge is its first high one
+    if (core_rst_n !== 1'b1 || core_reset_caught) begin
       high_edges = 0;
       core_started = 1'b1;
       if (!core_in_reset)
         core_down_time = $realtime;
       core_in_reset = 1'b1;
-    end else if (high_edges < 3) begin
-      high_edges++;
     end
+    if (core_rst_n === 1'b1 && high_edges < 3)
+      high_edges++;
+    core_reset_caught = 1'b0;
     if (high_edges < 3) begin
       model.core_reset();
       if (candidate != null)
@@ -291,8 +305,10 @@
   end
 
   // An asynchronous assertion reaches the bus domain before the next core edge
-  always @(negedge core_rst_n)
+  always @(negedge core_rst_n) begin
     core_down_time = $realtime;
+    core_reset_caught = 1'b1;
+  end
 
   // Uplink checks
   bit armed[2];
@@ -363,7 +379,7 @@
     if (core_started) begin
       if (measuring)
         measure_cycles++;
-      if (scan_out !== 32'h0)
+      if (test_mode === 1'b0 && scan_out !== 32'h0)
         fail($sformatf("scan_out expected 0 got 0x%08h", scan_out));
     end
 
@@ -644,11 +660,12 @@
     end
   end
 
-  // The bus domain follows the core reset pin within 4 bus cycles (80 ns), so 100 ns on either side is settled
+  // The bus domain follows the core reset pin within 4 bus cycles, so 5 cycles on either side is settled
   function automatic core_view_t core_view(input realtime start);
-    if (core_started && core_rst_n === 1'b0 && core_down_time + 100.0 <= start)
+    if (core_started && core_rst_n === 1'b0 && core_down_time + 5.0 * bus_period <= start)
       return CORE_IN;
-    if (!core_in_reset && core_up_time + 100.0 <= start && core_down_time <= core_up_time && core_rst_n === 1'b1)
+    if (!core_in_reset && core_up_time + 5.0 * bus_period <= start && core_down_time <= core_up_time
+        && core_rst_n === 1'b1)
       return CORE_OUT;
     return CORE_CHANGING;
   endfunction
@@ -1108,6 +1125,7 @@
     int unsigned limit;
     case (test_name)
       "round_trip": limit = 3_000_000;
+      "apply_race": limit = 650_000;
       "apply_reset": limit = 400_000;
       "epoch_limits": limit = 600_000;
       "symbol_edges": limit = 400_000;
@@ -2776,6 +2794,351 @@
       fail($sformatf("UNDERRUN flags %b with every slot ready", data[6:5]));
   endtask
 
+  // Core out of reset, and seen out of reset by the bus domain for long enough that no access may fail
+  task automatic settle_core();
+    while (core_in_reset)
+      @(negedge core_clk);
+    poll_core_up();
+    while ($realtime < core_up_time + 5.0 * bus_period)
+      @(negedge hclk);
+  endtask
+
+  // L1 runs a code period of 16 chips of 2 cycles as its symbol, so byte b begins 512 b cycles after the start
+  localparam int DEADLINE_BYTE_CYCLES = 512;
+
+  // A message write that ends margin cycles before the deadline edge. It is launched from the latency of an
+  // undisturbed write, and where it lands is read back from the transfer.
+  task automatic deadline_write(input int index, input logic [7:0] value, input int unsigned deadline,
+                                input int margin, input realtime latency, input int unsigned start);
+    int unsigned launch;
+    launch = deadline - margin - int'($ceil((latency + bus_period) / core_period));
+    while (core_edges < launch)
+      @(negedge core_clk);
+    bus_write(MESSAGE_L1 + 4 * index, {24'h0, value});
+    if (transfers[0].error) begin
+      fail($sformatf("write of L1 byte %0d refused", index));
+    end else if (transfers[0].end_edge >= deadline) begin
+      fail($sformatf("write of L1 byte %0d ends at D + %0d, not before byte %0d begins at D + %0d", index,
+                     transfers[0].end_edge - start, index - 1, deadline - start));
+    end else begin
+      $display("L1 byte %0d written with 0x%02h, complete at D + %0d, %0d cycles before byte %0d begins", index, value,
+               transfers[0].end_edge - start, deadline - transfers[0].end_edge, index - 1);
+    end
+  endtask
+
+  task automatic run_message_deadline();
+    localparam int WRITES = 4;
+    localparam int CHECKED_BYTES = 7;
+    localparam int TARGET[WRITES] = '{2, 3, 4, 5};
+    localparam logic [7:0] VALUE[WRITES] = '{8'hFF, 8'hA5, 8'h3C, 8'h96};
+    // Cycles from the end of each write to the first bit of the byte before it. No write may end after that
+    // edge, where the outcome is free and the model would still expect the new byte. The last write ends far
+    // ahead of its deadline and shows that writes reach the samples at all.
+    localparam int MARGIN[WRITES] = '{18, 45, 6, 300};
+    realtime latency;
+    int unsigned start;
+    int unsigned state;
+    int index;
+    int differences[CHECKED_BYTES];
+    bit reported;
+
+    power_up();
+
+    // Slot 0 cleared on both, every slot ready
+    for (int count = 0; count < 64; count++)
+      transfer_set(count, 1'b1, (count < 32 ? MESSAGE_L1 : MESSAGE_L5) + 4 * (count % 32), 32'h0);
+    bus_run(64);
+    for (int count = 0; count < 64; count++)
+      if (transfers[count].error || transfers[count].aborted)
+        fail($sformatf("message write to 0x%04h refused", transfers[count].address));
+    bus_write(SLOT_READY_L1, 32'hFFFF_FFFF);
+    bus_write(SLOT_READY_L5, 32'hFFFF_FFFF);
+
+    // Write latency, from the address phase to the end of the transfer
+    bus_write(MESSAGE_L1 + 4 * TARGET[0], 32'h0);
+    latency = transfers[0].end_time - transfers[0].start_time;
+    $display("message write completes %0.1f ns after its address phase", latency);
+
+    // Half a chip per cycle, one period per symbol, c0 alone
+    write_band(0, MOD_CODE_RATE, 32'h8000_0000);
+    write_band(0, CODE_CONFIG, 32'h0001_0010);
+    write_band(0, SHAPER_01, 32'h0000_01FF);
+    write_shadow(CONTROL, MOD_L1_EN | MOD_L5_EN);
+    write_apply();
+    single_strobe(core_edges + 30);
+    wait_epoch(1);
+    start = last_event_edge;
+
+    // The candidate keeps the old bytes, to show that the samples tell every write apart
+    candidate = new model;
+    foreach (differences[count])
+      differences[count] = 0;
+    reported = 1'b0;
+    fork
+      for (int write = 0; write < WRITES; write++)
+        deadline_write(TARGET[write], VALUE[write], start + DEADLINE_BYTE_CYCLES * (TARGET[write] - 1), MARGIN[write],
+                       latency, start);
+      forever begin
+        @(negedge core_clk);
+        // The ports show the sample of state n after edge n + 11
+        state = core_edges - 11;
+        if (state >= start + CHECKED_BYTES * DEADLINE_BYTE_CYCLES)
+          break;
+        if (state < start)
+          continue;
+        index = (state - start) / DEADLINE_BYTE_CYCLES;
+        if (!ports_match(candidate))
+          differences[index]++;
+        if (!reported && !ports_match(model)) begin
+          reported = 1'b1;
+          fail($sformatf("samples differ from the model from state D + %0d, in L1 byte %0d%s", state - start, index,
+                         ports_match(candidate) ? ", as sent with the byte's old value" : ""));
+        end
+      end
+    join
+    candidate = null;
+
+    for (int write = 0; write < WRITES; write++) begin
+      $display("L1 byte %0d: %0d of %0d samples differ from those of its old value", TARGET[write],
+               differences[TARGET[write]], DEADLINE_BYTE_CYCLES);
+      if (differences[TARGET[write]] == 0)
+        fail($sformatf("the samples of L1 byte %0d are the same with 0x%02h and with 0x00", TARGET[write],
+                       VALUE[write]));
+    end
+    compare_slot(0, 0, -1);
+  endtask
+
+  // Short core resets swept over the last 110 ns of a read, from before the core acknowledges it to after
+  // the bus has taken the data. That is the acknowledge's two flops and the data cycle, with a bus cycle to
+  // spare for the spread of the crossings. The read must end with ERROR or with the word the core acknowledged.
+  task automatic reset_read_sweep(input int address, input logic [31:0] expected, input bit register_read);
+    localparam real WIDTH[3] = '{3.1, 1.3, 6.7};
+    realtime span;
+    realtime offset;
+    realtime width;
+    int trial;
+    int okay;
+    int refused;
+
+    transfer_set(0, 1'b0, address, 32'h0);
+    bus_run(1);
+    check_word($sformatf("read of 0x%04h", address), transfers[0].rdata, expected);
+    span = transfers[0].end_time - transfers[0].start_time - bus_period;
+    $display("read of 0x%04h completes %0.1f ns after its acceptance", address, span);
+
+    trial = 0;
+    okay = 0;
+    refused = 0;
+    for (offset = span - 110.0; offset < span; offset += 2.9) begin
+      if (offset < 1.0)
+        continue;
+      width = WIDTH[trial % 3];
+      transfer_set(0, 1'b0, address, 32'h0);
+      transfers[0].check_data = 1'b0;
+      fork
+        bus_run(1);
+        begin
+          wait (bus_busy);
+          @(posedge hclk);
+          #(bus_period + offset);
+          core_rst_n = 1'b0;
+          #(width);
+          core_rst_n = 1'b1;
+        end
+      join
+      if (!transfers[0].done) begin
+        fail($sformatf("read of 0x%04h with core_rst_n low for %0.1f ns from %0.1f ns after its acceptance not served",
+                       address, width, offset));
+      end else if (transfers[0].error) begin
+        refused++;
+      end else if (transfers[0].rdata === expected) begin
+        okay++;
+      end else begin
+        fail($sformatf("read of 0x%04h with core_rst_n low for %0.1f ns from %0.1f ns after its acceptance: %s",
+                       address, width, offset, $sformatf("OKAY with 0x%08h, expected 0x%08h or ERROR",
+                       transfers[0].rdata, expected)));
+      end
+      settle_core();
+      if (register_read)
+        bus_write(address, expected);
+      trial++;
+    end
+
+    $display("read of 0x%04h with core_rst_n pulses from %0.1f to %0.1f ns after its acceptance: %0d OKAY, %0d ERROR",
+             address, span - 110.0, offset - 2.9, okay, refused);
+    if (okay == 0 || refused == 0)
+      fail($sformatf("the pulses on the read of 0x%04h did not reach both sides of its acknowledge", address));
+  endtask
+
+  task automatic run_reset_read();
+    localparam int BYTE_INDEX = 50;
+    localparam logic [7:0] BYTE_VALUE = 8'hDA;
+    localparam logic [31:0] READY_VALUE = 32'h8421_1248;
+
+    power_up();
+    bus_write(MESSAGE_L5 + 4 * BYTE_INDEX, {24'h0, BYTE_VALUE});
+    reset_read_sweep(MESSAGE_L5 + 4 * BYTE_INDEX, {24'h0, BYTE_VALUE}, 1'b0);
+
+    // The core reset clears SLOT_READY_L1, so each trial writes it again
+    bus_write(SLOT_READY_L1, READY_VALUE);
+    reset_read_sweep(SLOT_READY_L1, READY_VALUE, 1'b1);
+    bus_check(MESSAGE_L5 + 4 * BYTE_INDEX);
+  endtask
+
+  // A slave left waiting is freed with hresetn, and the core is reset, so that the next trial starts clean
+  task automatic free_slave();
+    present_idle();
+    hresetn = 1'b0;
+    shadow_reset();
+    repeat (2) @(posedge hclk);
+    #1;
+    hresetn = 1'b1;
+    core_reset_assert();
+    core_cycles(4);
+    core_reset_release();
+    settle_core();
+  endtask
+
+  // A read that must end with ERROR or with its own byte
+  function automatic void check_read_outcome(input string name, input int index, input logic [7:0] value,
+                                             input bit error_allowed);
+    if (!transfers[index].done)
+      fail($sformatf("%s: read of 0x%04h not served", name, transfers[index].address));
+    else if (transfers[index].error && !error_allowed)
+      fail($sformatf("%s: read of 0x%04h got ERROR", name, transfers[index].address));
+    else if (!transfers[index].error && transfers[index].rdata !== {24'h0, value})
+      fail($sformatf("%s: read of 0x%04h returned OKAY with 0x%08h, expected 0x%08h%s", name, transfers[index].address,
+                     transfers[index].rdata, {24'h0, value}, error_allowed ? " or ERROR" : ""));
+  endfunction
+
+  // In test mode core_rst_n reaches the core without its synchronizer, so a pulse of any width resets it
+  task automatic run_test_mode_reset();
+    localparam int FIRST_BYTE = 5;
+    localparam int CUT_BYTE = 25;
+    localparam int NEXT_BYTE = 26;
+    localparam logic [7:0] FIRST_VALUE = 8'h32;
+    localparam logic [7:0] CUT_VALUE = 8'hED;
+    localparam logic [7:0] NEXT_VALUE = 8'h5C;
+    // The first pulse falls within a core cycle, the second holds core_rst_n low across a core edge
+    localparam real PHASE[2] = '{9.7, 35.3};
+    localparam real RISE[9] = '{-30.1, -19.7, -10.3, -4.9, -1.3, 1.3, 4.9, 10.3, 19.7};
+    realtime span;
+    realtime offset;
+    realtime accepted;
+    realtime pulse_end;
+    realtime rise;
+    string name;
+    int trials;
+    int hangs;
+
+    // The model keeps the synchronizer's two edges after every release, which only delays the time from which
+    // the bench takes the core as running.
+    test_mode = 1'b1;
+    power_up();
+    $display("test mode, core_clk and hclk at %0.1f and %0.1f ns", core_period, bus_period);
+    transfer_set(0, 1'b1, MESSAGE_L1 + 4 * FIRST_BYTE, {24'h0, FIRST_VALUE});
+    transfer_set(1, 1'b1, MESSAGE_L1 + 4 * CUT_BYTE, {24'h0, CUT_VALUE});
+    transfer_set(2, 1'b1, MESSAGE_L1 + 4 * NEXT_BYTE, {24'h0, NEXT_VALUE});
+    bus_run(3);
+
+    // An undisturbed read bounds the time the core can acknowledge. Its acknowledge crosses two flops, and
+    // the bus then holds the data for a cycle before the transfer ends.
+    transfer_set(0, 1'b0, MESSAGE_L1 + 4 * CUT_BYTE, 32'h0);
+    bus_run(1);
+    span = transfers[0].end_time - transfers[0].start_time - bus_period;
+    $display("read of 0x%04h completes %0.1f ns after its acceptance", MESSAGE_L1 + 4 * CUT_BYTE, span);
+
+    // 2 ns pulses from 2 to 6 bus cycles into a read of byte 25, with a read of byte 26 behind it
+    trials = 0;
+    hangs = 0;
+    for (int cycles = 2; cycles <= 6; cycles++)
+      for (int phase = 0; phase < 2; phase++) begin
+        offset = cycles * bus_period + PHASE[phase];
+        name = $sformatf("core_rst_n low for 2 ns from %0.1f ns after the acceptance of a read", offset);
+        if (offset + 2.0 > span - 4.0 * bus_period)
+          fail($sformatf("%s may meet its acknowledge", name));
+        transfer_set(0, 1'b0, MESSAGE_L1 + 4 * CUT_BYTE, 32'h0);
+        transfer_set(1, 1'b0, MESSAGE_L1 + 4 * NEXT_BYTE, 32'h0);
+        transfers[0].check_data = 1'b0;
+        transfers[1].check_data = 1'b0;
+        fork
+          bus_run(2);
+          begin
+            wait (bus_busy);
+            @(posedge hclk);
+            #(bus_period + offset);
+            core_rst_n = 1'b0;
+            #2.0;
+            core_rst_n = 1'b1;
+          end
+        join
+        trials++;
+        if (!transfers[0].done) begin
+          $display("%s: the read never completes", name);
+          hangs++;
+          free_slave();
+          continue;
+        end
+        if (!transfers[0].error)
+          fail($sformatf("%s: OKAY with 0x%08h, expected ERROR", name, transfers[0].rdata));
+
+        // The next read may still find the core in reset up to 4 bus cycles after the core's next edge
+        pulse_end = transfers[0].start_time - 1.0 + bus_period + offset + 2.0;
+        accepted = transfers[0].end_time - 1.0;
+        check_read_outcome(name, 1, NEXT_VALUE, accepted < pulse_end + core_period + 5.0 * bus_period);
+        $display("%s: %s, then %s", name, transfers[0].error ? "ERROR" : "OKAY", transfers[1].error ? "ERROR" : "OKAY");
+        settle_core();
+        transfer_set(0, 1'b0, MESSAGE_L1 + 4 * CUT_BYTE, 32'h0);
+        bus_run(1);
+        check_read_outcome($sformatf("%s, once settled", name), 0, CUT_VALUE, 1'b0);
+      end
+
+    // core_rst_n low for 42 ns and rising about the acceptance of a read of byte 5, with a read of byte 25
+    // behind it
+    foreach (RISE[trial]) begin
+      transfer_set(0, 1'b0, MESSAGE_L1 + 4 * FIRST_BYTE, 32'h0);
+      transfer_set(1, 1'b0, MESSAGE_L1 + 4 * CUT_BYTE, 32'h0);
+      transfers[0].check_data = 1'b0;
+      transfers[1].check_data = 1'b0;
+      fork
+        begin
+          @(posedge hclk);
+          bus_run(2);
+        end
+        begin
+          @(posedge hclk);
+          #(2.0 * bus_period + RISE[trial] - 42.0);
+          core_rst_n = 1'b0;
+          #42.0;
+          core_rst_n = 1'b1;
+          rise = $realtime;
+        end
+      join
+      trials++;
+      accepted = transfers[0].start_time - 1.0 + bus_period;
+      name = $sformatf("core_rst_n low for 42 ns up to %0.1f ns from the acceptance of a read", rise - accepted);
+      if (rise - accepted > RISE[trial] + 0.01 || rise - accepted < RISE[trial] - 0.01)
+        fail($sformatf("%s, meant to rise at %0.1f ns", name, RISE[trial]));
+      if (!transfers[0].done || !transfers[1].done) begin
+        $display("%s: the reads never complete", name);
+        hangs++;
+        free_slave();
+        continue;
+      end
+      check_read_outcome(name, 0, FIRST_VALUE, 1'b1);
+      check_read_outcome(name, 1, CUT_VALUE, 1'b1);
+      $display("%s: %s, then %s", name, transfers[0].error ? "ERROR" : "OKAY", transfers[1].error ? "ERROR" : "OKAY");
+      settle_core();
+      transfer_set(0, 1'b0, MESSAGE_L1 + 4 * CUT_BYTE, 32'h0);
+      transfer_set(1, 1'b0, MESSAGE_L1 + 4 * FIRST_BYTE, 32'h0);
+      bus_run(2);
+      check_read_outcome($sformatf("%s, once settled", name), 0, CUT_VALUE, 1'b0);
+      check_read_outcome($sformatf("%s, once settled", name), 1, FIRST_VALUE, 1'b0);
+    end
+    if (hangs != 0)
+      fail($sformatf("%0d of %0d reads met by a core reset never complete", hangs, trials));
+  endtask
+
   // Every array starts cleared, also where a simulator fills variables at random
   initial begin
     model = new();
@@ -2801,20 +3164,31 @@
     join_none
     case (test_name)
       "workload": run_workload();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_reset_read();
+      end
       "bus_reset": run_bus_reset();
-      "apply_race": run_apply_race();
+      // Sign-off takes twelve runs at most, so the apply runs share one.
+      "apply_race": begin
+        run_apply_race();
+        run_apply_reset();
+      end
       "round_trip": run_round_trip();
       "epoch_limits": run_epoch_limits();
       "message_slots": begin
         run_message_slots();
         run_slot_drift();
+        run_message_deadline();
       end
       "bus_errors": run_bus_errors();
       "ionosphere": run_ionosphere();
       "symbol_edges": run_symbol_edges();
       "apply_reset": run_apply_reset();
       "short_bus_reset": run_short_bus_reset();
+      "message_deadline": run_message_deadline();
+      "reset_read": run_reset_read();
+      "test_mode_reset": run_test_mode_reset();
       default: fail({"unknown run ", test_name});
     endcase
     core_cycles(20);
