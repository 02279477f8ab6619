--- a/rtl/domain_bridge.sv
+++ b/rtl/domain_bridge.sv
@@ -4,8 +4,9 @@
 // the next event starts, and serve register, message and history accesses. Each reset clears only its own
 // side, and each side answers only after it has seen the other side low, so no reset can create a request
 // or an acknowledge. The one exception is the bus side's copy of the core reset, which the core reset
-// clears at once, so that the bus sees every core reset, however short, before the core can take a
-// request that the bus raised without knowing of it.
+// clears at once, so that the bus sees every core reset, however short. That copy acts at once only on
+// the clear pins of the request copies that the core reads, and the bus side's logic sees it through a
+// synchronizer.
 //
 // hresetn clears the shadows and the bus-side access registers while the core may be taking them, so the
 // core holds what it takes (a set in staging_q, an access in request_*_q) until it has seen hresetn high
@@ -97,17 +98,23 @@
 
   // bus side
   logic          bus_running_q;
+  logic          core_released;
+  logic          core_release_q;
+  logic          request_reset_n;
+  logic          apply_request_next;
   logic          apply_request_q;
+  logic          apply_request_sent_q;
   logic          apply_ack;
   logic          apply_idle;
+  logic          access_request_next;
   logic          access_request_q;
+  logic          access_request_sent_q;
   logic          access_ack;
   logic          access_idle;
   logic [31:0]   access_write_data_q;
   logic [31:0]   access_read_data_q;
 
   // core side
-  logic          core_running;
   logic          bus_running;
   logic          apply_request;
   apply_state_t  apply_state_q;
@@ -149,18 +156,41 @@
   logic [31:0]   register_read_data;
 
   // core reset seen by the bus
-  // The core's reset clears both stages at once and they release through two hclk edges, so that
-  // core_in_reset rises with the core reset in every mode, also in test mode, where rst_n follows the port
-  // with no stretch, and stays high until the core has been out of reset for two hclk edges. By then the
-  // idle and acknowledge levels that the bus sees are the core's own again. hresetn leaves it alone.
+  // The core's reset clears the copy's three stages at once in every mode, also in test mode, where rst_n
+  // follows the port with no stretch, so the copy catches a core reset of any width. They release through
+  // three hclk edges. The copy acts at once only on the clear pins of the request copies that the core
+  // reads (request_reset_n, from the third stage), and reaches the bus side's logic, as core_in_reset,
+  // through a synchronizer from the second stage. core_in_reset therefore rises at the second or third
+  // hclk edge after the core reset asserts, before the third stage can let a request copy go, and falls
+  // one edge after the third stage's release, so the copies leave their clear while the bus still sees
+  // the core in reset, and a request is raised again only on idle and acknowledge levels that are the
+  // core's own after the reset. hresetn leaves the copy alone, and clears the synchronizer to show the
+  // core running.
   synchronizer u_sync_core_reset (
     .clk      (hclk),
     .rst_n    (rst_n),
     .data_in  (1'b1),
-    .data_out (core_running)
+    .data_out (core_released)
   );
 
-  assign core_in_reset = !core_running;
+  always_ff @(posedge hclk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_release_q <= 1'b0;
+    end else begin
+      core_release_q <= core_released;
+    end
+  end
+
+  synchronizer u_sync_core_in_reset (
+    .clk      (hclk),
+    .rst_n    (hresetn),
+    .data_in  (!core_released),
+    .data_out (core_in_reset)
+  );
+
+  // The request copies are cleared by either reset. In shift only hresetn clears them, since the copy's
+  // stages then carry scan data.
+  assign request_reset_n = hresetn && (core_release_q || scan_en);
 
   // bus reset seen by the core
   // We pass a register and not the port, so that the crossing is bounded like the other bus registers.
@@ -197,15 +227,31 @@
     .data_out (apply_idle)
   );
 
-  always_ff @(posedge hclk or negedge hresetn) begin
-    if (!hresetn) begin
-      apply_request_q <= 1'b0;
-    end else if (apply_request_q) begin
+  always_comb begin
+    apply_request_next = apply_request_q;
+    if (apply_request_q) begin
       if (apply_ack || core_in_reset) begin
-        apply_request_q <= 1'b0;
+        apply_request_next = 1'b0;
       end
     end else if (apply_wanted && apply_idle && !apply_ack && !core_in_reset) begin
-      apply_request_q <= 1'b1;
+      apply_request_next = 1'b1;
+    end
+  end
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      apply_request_q <= 1'b0;
+    end else begin
+      apply_request_q <= apply_request_next;
+    end
+  end
+
+  // The copy that the core reads takes the same next state, and the core reset clears it at once.
+  always_ff @(posedge hclk or negedge request_reset_n) begin
+    if (!request_reset_n) begin
+      apply_request_sent_q <= 1'b0;
+    end else begin
+      apply_request_sent_q <= apply_request_next;
     end
   end
 
@@ -227,18 +273,25 @@
     .data_out (access_idle)
   );
 
+  always_comb begin
+    access_request_next = access_request_q;
+    if (access_request_q) begin
+      if (access_ack || core_in_reset) begin
+        access_request_next = 1'b0;
+      end
+    end else if (access_wanted && access_idle && !access_ack && !core_in_reset) begin
+      access_request_next = 1'b1;
+    end
+  end
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       access_request_q <= 1'b0;
       access_write_data_q <= '0;
       access_read_data_q <= '0;
     end else begin
-      if (access_request_q) begin
-        if (access_ack || core_in_reset) begin
-          access_request_q <= 1'b0;
-        end
-      end else if (access_wanted && access_idle && !access_ack && !core_in_reset) begin
-        access_request_q <= 1'b1;
+      access_request_q <= access_request_next;
+      if (!access_request_q && access_request_next) begin
         access_write_data_q <= access_write_data;
       end
       if (access_done) begin
@@ -247,6 +300,14 @@
     end
   end
 
+  always_ff @(posedge hclk or negedge request_reset_n) begin
+    if (!request_reset_n) begin
+      access_request_sent_q <= 1'b0;
+    end else begin
+      access_request_sent_q <= access_request_next;
+    end
+  end
+
   assign access_done = access_request_q && access_ack;
   assign access_read_data = access_read_data_q;
 
@@ -270,7 +331,7 @@
   synchronizer #(.RESET_VALUE(1'b1)) u_sync_apply_request (
     .clk      (clk),
     .rst_n    (rst_n),
-    .data_in  (apply_request_q),
+    .data_in  (apply_request_sent_q),
     .data_out (apply_request)
   );
 
@@ -470,7 +531,7 @@
   synchronizer #(.RESET_VALUE(1'b1)) u_sync_access_request (
     .clk      (clk),
     .rst_n    (rst_n),
-    .data_in  (access_request_q),
+    .data_in  (access_request_sent_q),
     .data_out (access_request)
   );
 
