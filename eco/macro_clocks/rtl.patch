--- a/rtl/sram_1024x8.sv
+++ b/rtl/sram_1024x8.sv
@@ -12,6 +12,7 @@
 );
 
   logic        pin_clk;
+  logic        macro_clk;
   logic        capture_clk;
   logic        chip_select_n_q;
   logic        write_enable_n_q;
@@ -65,9 +66,23 @@
     end
   end
 
+  // macro clock
+  // The macro samples its pins at a rising edge of clk0 and reads or writes at the falling edge after
+  // it, and its Liberty charges each edge alike whether it is selected or not. The gate therefore passes
+  // a cycle only when the chip select sampled at its rising edge is active; the falling edge comes with
+  // it. In scan shift the macro stops: the enable also needs scan_en low, and the test enable, which can
+  // only force the clock on, is tied low. In capture scan_en is low and the enable comes from the chip
+  // select flop alone.
+  clock_gate u_gate_macro (
+    .clk         (clk),
+    .enable      (!chip_select_n_q && !scan_en),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   // macro
   sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
-    .clk0   (clk),
+    .clk0   (macro_clk),
     .csb0   (chip_select_n_q),
     .web0   (write_enable_n_q),
     .wmask0 ({1{1'b1}}),
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -12,6 +12,7 @@
 );
 
   logic        pin_clk;
+  logic        macro_clk;
   logic        capture_clk;
   logic        chip_select_n_q;
   logic        write_enable_n_q;
@@ -65,9 +66,23 @@
     end
   end
 
+  // macro clock
+  // The macro samples its pins at a rising edge of clk0 and reads or writes at the falling edge after
+  // it, and its Liberty charges each edge alike whether it is selected or not. The gate therefore passes
+  // a cycle only when the chip select sampled at its rising edge is active; the falling edge comes with
+  // it. In scan shift the macro stops: the enable also needs scan_en low, and the test enable, which can
+  // only force the clock on, is tied low. In capture scan_en is low and the enable comes from the chip
+  // select flop alone.
+  clock_gate u_gate_macro (
+    .clk         (clk),
+    .enable      (!chip_select_n_q && !scan_en),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   // macro
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (macro_clk),
     .csb0   (chip_select_n_q),
     .web0   (write_enable_n_q),
     .wmask0 ({4{1'b1}}),
