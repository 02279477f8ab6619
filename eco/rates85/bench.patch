--- a/tb/sbas_uplink_tb.sv
+++ b/tb/sbas_uplink_tb.sv
@@ -233,6 +233,7 @@
   realtime core_down_time = 0;
   realtime core_up_time = 0;
   int unsigned last_event_edge = 0;
+  realtime last_event_time = 0;
   int unsigned previous_event_count = 0;
   int unsigned events_seen = 0;
   bit history_written[512];
@@ -273,6 +274,7 @@
     if (model.event_count != previous_event_count) begin
       if (model.event_count != 0) begin
         last_event_edge = core_edges;
+        last_event_time = $realtime;
         events_seen++;
         history_written[model.event_count % 512] = 1'b1;
       end
@@ -470,6 +472,9 @@
 
   // Shadow mirror and address map
 
+  // Reset code rates, nominal at the 85.0 MHz core clock
+  localparam logic [31:0] RESET_CODE_RATE[2] = '{32'h0314_BEBB, 32'h1ECF_734A};
+
   logic [31:0] shadow[0:66];
   logic [31:0] active_set[0:66];
   int unsigned applies = 0;
@@ -480,13 +485,13 @@
   function automatic void shadow_reset();
     for (int index = 0; index <= 66; index++)
       shadow[index] = 32'h0;
-    shadow[MOD_CODE_RATE / 4] = 32'h0333_3333;
-    shadow[TRK_CODE_RATE / 4] = 32'h0333_3333;
+    shadow[MOD_CODE_RATE / 4] = RESET_CODE_RATE[0];
+    shadow[TRK_CODE_RATE / 4] = RESET_CODE_RATE[0];
     shadow[CODE_CONFIG / 4] = {8'h0, 8'd2, 2'b0, 14'd1023};
     shadow[MOD_CODE_INIT / 4] = 32'h3FF;
     shadow[TRK_CODE_INIT / 4] = 32'h3FF;
-    shadow[(MOD_CODE_RATE + 'h80) / 4] = 32'h2000_0000;
-    shadow[(TRK_CODE_RATE + 'h80) / 4] = 32'h2000_0000;
+    shadow[(MOD_CODE_RATE + 'h80) / 4] = RESET_CODE_RATE[1];
+    shadow[(TRK_CODE_RATE + 'h80) / 4] = RESET_CODE_RATE[1];
     shadow[(CODE_CONFIG + 'h80) / 4] = {8'h0, 8'd2, 2'b0, 14'd10230};
     shadow[(MOD_CODE_INIT + 'h80) / 4] = 32'h1FFF_1FFF;
     shadow[(TRK_CODE_INIT + 'h80) / 4] = 32'h1FFF;
@@ -2512,6 +2517,58 @@
     join
   endtask
 
+  // Reads of the four rate registers of both frequencies, set up as transfers 0 to 7
+  function automatic void set_rate_reads();
+    for (int index = 0; index < 8; index++)
+      transfer_set(index, 1'b0, (index / 4) * 'h80 + 4 * (index % 4), 32'h0);
+  endfunction
+
+  // Code rates at their reset values and carrier rates at 0, as the register map gives them
+  function automatic void check_rate_reads(input string when);
+    for (int index = 0; index < 8; index++) begin
+      if (transfers[index].error || transfers[index].aborted)
+        fail($sformatf("rate register 0x%03h %s not served", transfers[index].address, when));
+      check_word($sformatf("rate register 0x%03h %s", transfers[index].address, when), transfers[index].rdata,
+                 index % 2 == 0 ? RESET_CODE_RATE[index / 4] : 32'h0);
+    end
+  endfunction
+
+  // Starts every unit on the reset rates and times the code snapshots of the next event against the
+  // run's own clock. The start clears the NCOs, so those snapshots hold the chips of one epoch.
+  task automatic check_nominal_rates();
+    localparam real NOMINAL[2] = '{1.023e6, 10.23e6};
+    // Period rounding of period_ns is under 100 ppm, and the 81.84 MHz values run 3.9% fast here
+    localparam real TOLERANCE = 1.0e-3;
+    localparam int SNAPSHOT[2] = '{CMD_CODE, MEAS_CODE};
+    realtime start_time;
+    realtime span;
+    logic [31:0] data;
+    real chips;
+    real rate;
+
+    // The modulators start on message slot 0, which this run has not written for L1. Written, it keeps
+    // the model's samples known in a four-state simulation.
+    write_slot(0, 0, 17);
+    write_shadow(CONTROL, ALL_UNITS);
+    write_apply();
+    single_strobe(core_edges + 30);
+    start_time = last_event_time;
+    single_strobe(last_event_edge + 6000);
+    span = last_event_time - start_time;
+    for (int band = 0; band < 2; band++)
+      for (int unit = 0; unit < 2; unit++) begin
+        read_core(status_base(band) + SNAPSHOT[unit], data);
+        chips = real'(data[31:18]) + real'(data[17:0]) / 262144.0;
+        rate = chips / (span * 1.0e-9);
+        $display("L%0d %s: %0.4f chips in %0.3f us, %0.6f Mchip/s", band == 0 ? 1 : 5,
+                 unit == 0 ? "modulator" : "tracker", chips, span / 1000.0, rate / 1.0e6);
+        if (rate < NOMINAL[band] * (1.0 - TOLERANCE) || rate > NOMINAL[band] * (1.0 + TOLERANCE))
+          fail($sformatf("L%0d %s runs at %0.6f Mchip/s from the reset rates, expected %0.3f within %0.1f%%",
+                         band == 0 ? 1 : 5, unit == 0 ? "modulator" : "tracker", rate / 1.0e6,
+                         NOMINAL[band] / 1.0e6, TOLERANCE * 100.0));
+      end
+  endtask
+
   task automatic run_short_bus_reset();
     localparam int CUT_BYTE = 32 * 7 + 3;
     localparam int NEXT_BYTE = 32 * 7 + 17;
@@ -2526,6 +2583,9 @@
     string name;
 
     power_up();
+    set_rate_reads();
+    bus_run(8);
+    check_rate_reads("after power-up");
     write_slot(0, 7, 17);
     for (int slot = 0; slot < 3; slot++)
       write_slot(1, slot, 17);
@@ -2597,6 +2657,19 @@
     for (int slot = 0; slot < 3; slot++)
       compare_slot(1, slot, -1);
     bus_check(SLOT_READY_L1);
+
+    // Rate registers written, then read from the first cycle after hresetn
+    for (int index = 0; index < 8; index++)
+      write_shadow((index / 4) * 'h80 + 4 * (index % 4), 32'hA5C3_0000 | index);
+    bus_reset_assert();
+    repeat (2) @(posedge hclk);
+    set_rate_reads();
+    release_bus_reset_with(8);
+    check_rate_reads("after hresetn");
+
+    check_nominal_rates();
+    read_band_status(0);
+    read_band_status(1);
   endtask
 
   // Edge at which bit 0 of message j after the start begins, for a code NCO that starts from phase 0
