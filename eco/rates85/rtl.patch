--- a/rtl/sbas_pkg.sv
+++ b/rtl/sbas_pkg.sv
@@ -8,7 +8,7 @@
   // Identification word: block code and revision. The revision is 0 for the 81.84 MHz revision and
   // 1 for the 85.0 MHz one.
   localparam logic [15:0] BLOCK_CODE = 16'h5BA5;
-  localparam logic [3:0]  REVISION = 4'd0;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // One frequency's configuration set
   typedef struct packed {
@@ -56,18 +56,19 @@
     common_config_t    common;
   } config_t;
 
-  // Reset values of the shadows, also the core's defaults
+  // Reset values of the shadows, also the core's defaults. The code rates are the nominal 1.023 and
+  // 10.23 Mchip/s at the 85.0 MHz core clock.
   function automatic config_t config_reset();
     config_t value;
     value = '0;
-    value.l1.mod_code_rate = 32'h0333_3333;
-    value.l1.trk_code_rate = 32'h0333_3333;
+    value.l1.mod_code_rate = 32'h0314_BEBB;
+    value.l1.trk_code_rate = 32'h0314_BEBB;
     value.l1.code_length = 14'd1023;
     value.l1.periods_per_symbol = 8'd2;
     value.l1.mod_code_init_a = 13'h03FF;
     value.l1.trk_code_init = 13'h03FF;
-    value.l5.mod_code_rate = 32'h2000_0000;
-    value.l5.trk_code_rate = 32'h2000_0000;
+    value.l5.mod_code_rate = 32'h1ECF_734A;
+    value.l5.trk_code_rate = 32'h1ECF_734A;
     value.l5.code_length = 14'd10230;
     value.l5.periods_per_symbol = 8'd2;
     value.l5.mod_code_init_a = 13'h1FFF;
