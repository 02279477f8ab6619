--- a/tb/sbas_uplink_tb.sv
+++ b/tb/sbas_uplink_tb.sv
@@ -41,6 +41,7 @@
   localparam int IONO_CONFIG = 'h108;
   localparam int APPLY = 'h180;
   localparam int BUS_STATUS = 'h184;
+  localparam int IDENTIFICATION = 'h188;
 
   // Core registers
   localparam int CORE_STATUS = 'h200;
@@ -542,6 +543,7 @@
     AREA_SHADOW,
     AREA_APPLY,
     AREA_BUS_STATUS,
+    AREA_IDENTIFICATION,
     AREA_CORE,
     AREA_MESSAGE,
     AREA_HISTORY
@@ -554,6 +556,8 @@
       return AREA_APPLY;
     if (address == BUS_STATUS)
       return AREA_BUS_STATUS;
+    if (address == IDENTIFICATION)
+      return AREA_IDENTIFICATION;
     if (address >= CORE_STATUS && address <= IONO_SMOOTHED)
       return AREA_CORE;
     if (address >= STATUS_L1 && address < STATUS_L5 + 'h40)
@@ -849,6 +853,7 @@
             if (view == CORE_OUT && transfers[index].rdata[1] !== 1'b0)
               fail("BUS_STATUS shows the core in reset while it runs");
           end
+          AREA_IDENTIFICATION: check_word(name, transfers[index].rdata, IDENTIFICATION_WORD);
           default: ;
         endcase
       end
@@ -1396,6 +1401,23 @@
     join
   endtask
 
+  // Back-to-back IDENTIFICATION reads, with core_rst_n falling or rising three bus cycles into them
+  task automatic identification_across(input bit rising);
+    for (int index = 0; index < 12; index++)
+      transfer_set(index, 1'b0, IDENTIFICATION, 32'h0);
+    fork
+      bus_run(12);
+      begin
+        wait (bus_busy);
+        repeat (3) @(posedge hclk);
+        if (rising)
+          core_reset_release();
+        else
+          core_reset_assert();
+      end
+    join
+  endtask
+
   task automatic run_core_reset();
     logic [31:0] data;
     int unsigned target;
@@ -1424,6 +1446,7 @@
     join
     $display("APPLY in flight at the core reset: %s", transfers[0].error ? "ERROR" : "OKAY");
     core_cycles(16);
+    bus_check(IDENTIFICATION);
     bus_check(EPOCH_COUNT);
     bus_check(TARGET_CODE);
     bus_read(BUS_STATUS, data);
@@ -1515,11 +1538,13 @@
     // rises. That fixes the first event and so the length of the next epoch.
     stop_strobes();
     core_cycles(20);
-    core_reset_assert();
+    identification_across(1'b0);
     strobe_hold = 1'b1;
     core_cycles(8);
-    core_reset_release();
-    wait_events(1);
+    target = events_seen + 1;
+    identification_across(1'b1);
+    while (events_seen < target)
+      @(negedge core_clk);
     core_cycles(20);
     strobe_hold = 1'b0;
     single_strobe(last_event_edge + 5321);
@@ -1623,6 +1648,22 @@
     wait_events(2);
     check_core_registers();
     check_slot(0, 1);
+
+    // hresetn while the core is held in reset, with bus-domain reads in the first cycle after it
+    core_reset_assert();
+    core_cycles(16);
+    bus_reset_assert();
+    repeat (2) @(posedge hclk);
+    transfer_set(0, 1'b0, IDENTIFICATION, 32'h0);
+    transfer_set(1, 1'b0, TARGET_CODE, 32'h0);
+    transfer_set(2, 1'b0, IDENTIFICATION, 32'h0);
+    release_bus_reset_with(3);
+    for (int index = 0; index < 3; index++)
+      if (transfers[index].error || transfers[index].aborted || transfers[index].waits != 0)
+        fail($sformatf("transfer %0d after hresetn with the core in reset not served at once", index));
+    core_reset_release();
+    poll_core_up();
+    bus_check(IDENTIFICATION);
   endtask
 
   task automatic run_apply_race();
@@ -1986,10 +2027,10 @@
         count = 0;
       end
     end
-    addresses = '{'h005C, 'h007C, 'h00DC, 'h00FC, 'h010C, 'h017C, 'h0188, 'h01FC, 'h0224, 'h023C, 'h02C0, 'h02FC,
+    addresses = '{'h005C, 'h007C, 'h00DC, 'h00FC, 'h010C, 'h017C, 'h018C, 'h01FC, 'h0224, 'h023C, 'h02C0, 'h02FC,
                   DUMP_L1 + 8 * CORRELATORS, DUMP_L1 + 8 * CORRELATORS + 4, DUMP_L5 + 8 * CORRELATORS + 4,
                   'h03FC, 'h0400, 'h0FFC, 'h3000, 'h3FFC, 'h6000, 'h8000, 'hFFFC, CORE_STATUS, EPOCH_COUNT,
-                  EPOCH_LENGTH, SECOND_COUNT, LOOP_CYCLES, IONO_SMOOTHED, BUS_STATUS, STATUS_L1 + D_CODE,
+                  EPOCH_LENGTH, SECOND_COUNT, LOOP_CYCLES, IONO_SMOOTHED, BUS_STATUS, IDENTIFICATION, STATUS_L1 + D_CODE,
                   STATUS_L5 + MEAS_CARRIER, DUMP_L1, DUMP_L5 + 8 * CORRELATORS - 4, HISTORY, HISTORY + 'h1FFC};
     foreach (addresses[index])
       transfer_set(index, 1'b1, addresses[index], 32'hFFFF_FFFF);
@@ -2000,7 +2041,8 @@
     check_core_registers();
 
     // Wrong sizes and unaligned addresses, on every kind of target
-    addresses = '{TARGET_CODE, CONTROL, APPLY, BUS_STATUS, CORE_STATUS, SLOT_READY_L1, MESSAGE_L1 + 8, HISTORY + 4};
+    addresses = '{TARGET_CODE, CONTROL, APPLY, BUS_STATUS, CORE_STATUS, SLOT_READY_L1, MESSAGE_L1 + 8, HISTORY + 4,
+                  IDENTIFICATION};
     count = 0;
     foreach (addresses[index]) begin
       for (int size = 0; size < 8; size++)
@@ -2053,7 +2095,12 @@
     transfer_set(4, 1'b1, 'h0060, 32'h1);
     transfer_set(5, 1'b1, MESSAGE_L1, 32'h0000_00A5);
     transfer_set(6, 1'b0, MESSAGE_L1, 32'h0);
-    bus_run(7);
+    transfer_set(7, 1'b1, IDENTIFICATION, ~IDENTIFICATION_WORD);
+    transfer_set(8, 1'b0, IDENTIFICATION, 32'h0);
+    transfer_set(9, 1'b1, IDENTIFICATION, 32'h0);
+    transfer_set(10, 1'b0, IDENTIFICATION, 32'h0);
+    transfer_set(11, 1'b0, BUS_STATUS, 32'h0);
+    bus_run(12);
 
     // A configuration that runs, so dumps and history have values, then the core map again
     write_slots(0, 0, 2, 9);
@@ -2532,6 +2579,19 @@
                        name, transfers[0].rdata, transfers[0].error ? "ERROR" : "OKAY", READY_VALUE));
     end
 
+    // IDENTIFICATION first after a cut read, while the core still serves it
+    for (offset = 1.9; offset < span; offset += span / 4.0) begin
+      cut_read(MESSAGE_L1 + 4 * CUT_BYTE, offset);
+      transfer_set(0, 1'b0, IDENTIFICATION, 32'h0);
+      transfer_set(1, 1'b0, SLOT_READY_L1, 32'h0);
+      transfers[1].check_data = 1'b0;
+      bus_release_now = 1'b1;
+      bus_run(2);
+      if (transfers[1].error || transfers[1].rdata !== READY_VALUE)
+        fail($sformatf("hresetn %0.1f ns into a read: SLOT_READY_L1 behind IDENTIFICATION returned 0x%08h with %s",
+                       offset, transfers[1].rdata, transfers[1].error ? "ERROR" : "OKAY"));
+    end
+
     // Nothing else moved
     compare_slot(0, 7, -1);
     for (int slot = 0; slot < 3; slot++)
