--- a/rtl/domain_bridge.sv
+++ b/rtl/domain_bridge.sv
@@ -3,7 +3,9 @@
 // returns. On the core side we keep the pending and active configuration sets, decide at event_soon what
 // the next event starts, and serve register, message and history accesses. Each reset clears only its own
 // side, and each side answers only after it has seen the other side low, so no reset can create a request
-// or an acknowledge.
+// or an acknowledge. The one exception is the bus side's copy of the core reset, which the core reset
+// clears at once, so that the bus sees every core reset, however short, before the core can take a
+// request that the bus raised without knowing of it.
 //
 // hresetn clears the shadows and the bus-side access registers while the core may be taking them, so the
 // core holds what it takes (a set in staging_q, an access in request_*_q) until it has seen hresetn high
@@ -105,7 +107,7 @@ module domain_bridge
   logic [31:0]   access_read_data_q;
 
   // core side
-  logic          core_reset_q;
+  logic          core_running;
   logic          bus_running;
   logic          apply_request;
   apply_state_t  apply_state_q;
@@ -147,21 +149,19 @@ module domain_bridge
   logic [31:0]   register_read_data;
 
   // core reset seen by the bus
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      core_reset_q <= 1'b1;
-    end else begin
-      core_reset_q <= 1'b0;
-    end
-  end
-
+  // The core's reset clears both stages at once and they release through two hclk edges, so that
+  // core_in_reset rises with the core reset in every mode, also in test mode, where rst_n follows the port
+  // with no stretch, and stays high until the core has been out of reset for two hclk edges. By then the
+  // idle and acknowledge levels that the bus sees are the core's own again. hresetn leaves it alone.
   synchronizer u_sync_core_reset (
     .clk      (hclk),
-    .rst_n    (hresetn),
-    .data_in  (core_reset_q),
-    .data_out (core_in_reset)
+    .rst_n    (rst_n),
+    .data_in  (1'b1),
+    .data_out (core_running)
   );
 
+  assign core_in_reset = !core_running;
+
   // bus reset seen by the core
   // We pass a register and not the port, so that the crossing is bounded like the other bus registers.
   // It clears at once with hresetn and stays low for at least one hclk cycle.
@@ -414,7 +414,7 @@ module domain_bridge
   assign invalidate = invalidate_q;
 
   always_ff @(posedge clk) begin
-    if (rst_n && !core_reset_q && !pending_valid_q && !take_q) begin
+    if (rst_n && $past(rst_n) && !pending_valid_q && !take_q) begin
       assert (pending_q == active_q);
     end
   end
@@ -487,7 +487,6 @@ module domain_bridge
       request_address_q <= '0;
       request_write_q <= 1'b0;
       request_data_q <= '0;
-      holding_q <= '0;
       message_request_q <= 1'b0;
       history_request_q <= 1'b0;
     end else begin
@@ -521,7 +520,6 @@ module domain_bridge
         end
         EXECUTE: begin
           if (target_register) begin
-            holding_q <= register_read_data;
             access_ack_q <= 1'b1;
             access_state_q <= ACKNOWLEDGE;
           end else begin
@@ -532,7 +530,6 @@ module domain_bridge
         end
         MEMORY: begin
           if (message_done || history_done) begin
-            holding_q <= target_history ? history_read_data : {24'd0, message_read_data};
             access_ack_q <= 1'b1;
             access_state_q <= ACKNOWLEDGE;
           end
@@ -549,6 +546,17 @@ module domain_bridge
     end
   end
 
+  // read data
+  // No reset: the bus loads it only at an acknowledge, which the core raises after loading it, and a core
+  // reset must not change a word whose acknowledge may already be in the bus's synchronizer.
+  always_ff @(posedge clk) begin
+    if (access_state_q == EXECUTE && target_register) begin
+      holding_q <= register_read_data;
+    end else if (access_state_q == MEMORY && (message_done || history_done)) begin
+      holding_q <= target_history ? history_read_data : {24'd0, message_read_data};
+    end
+  end
+
   // register map
   core_register_map #(.CORRELATORS(CORRELATORS)) u_register_map (
     .clk               (clk),
--- a/rtl/message_store.sv
+++ b/rtl/message_store.sv
@@ -2,9 +2,10 @@
 //
 // Each frequency has one 1024x8 SRAM holding 32 slots of 32 bytes. A start
 // reads byte 0 of the slot given by the PPS count, and from then on the store
-// keeps the current byte and prefetches the next one as soon as a byte is
-// taken into use. The bus shares each SRAM port, and a modulator read always
-// goes first, with the bus waiting one cycle.
+// keeps the current byte and reads the byte after it at the take of the
+// current byte's first bit, which is that byte's write deadline. The bus
+// shares each SRAM port, and a modulator read always goes first, with the bus
+// waiting one cycle.
 
 module message_store (
   input  logic        clk,
@@ -63,6 +64,7 @@ module message_store (
   logic [7:0] current_byte_q [2];
   logic [7:0] prefetch_byte_q [2];
   logic [1:0] prefetch_needed_q;
+  logic [1:0] prefetch_hold_q;
   logic [1:0] prefetch_ready_q;
   logic [1:0] next_bit_q;
   logic [4:0] slot_q [2];
@@ -224,7 +226,12 @@ module message_store (
   // Bit pointer, current byte and prefetch
   // A start loads byte 0 at edge D + 2, ahead of the encoder's first take at
   // D + 3. Takes that still arrive from the previous run up to then are
-  // served from the old byte.
+  // served from the old byte. The take of a byte's last bit loads the next
+  // byte and sets prefetch_hold_q, and the read of the byte after that waits
+  // for the next take, the first bit of the byte just loaded: a bus write
+  // that completes before that bit begins is in the read. The last byte of a
+  // slot has two bits, so the next slot's byte 0 is read a bit before it is
+  // needed.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int band = 0; band < 2; band++) begin
@@ -235,6 +242,7 @@ module message_store (
         prefetch_byte_q[band] <= '0;
       end
       prefetch_needed_q <= '0;
+      prefetch_hold_q <= '0;
       prefetch_ready_q <= '0;
       next_bit_q <= '0;
     end else begin
@@ -254,8 +262,10 @@ module message_store (
           current_byte_q[band] <= ram_read_data[band];
           next_bit_q[band] <= ram_read_data[band][7];
           prefetch_needed_q[band] <= 1'b1;
+          prefetch_hold_q[band] <= 1'b0;
           prefetch_ready_q[band] <= 1'b0;
         end else if (bit_take[band]) begin
+          prefetch_hold_q[band] <= byte_end[band];
           if (byte_end[band]) begin
             if (pointer_byte_q[band] == LAST_BYTE) begin
               pointer_slot_q[band] <= pointer_slot_q[band] + 5'd1;
@@ -264,9 +274,11 @@ module message_store (
             pointer_bit_q[band] <= '0;
             current_byte_q[band] <= prefetch_byte_q[band];
             next_bit_q[band] <= prefetch_byte_q[band][7];
-            prefetch_needed_q[band] <= 1'b1;
             prefetch_ready_q[band] <= 1'b0;
           end else begin
+            if (prefetch_hold_q[band]) begin
+              prefetch_needed_q[band] <= 1'b1;
+            end
             pointer_bit_q[band] <= pointer_bit_q[band] + 3'd1;
             next_bit_q[band] <= current_byte_q[band][3'd6 - pointer_bit_q[band]];
           end
