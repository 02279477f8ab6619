--- a/model/sbas_model_pkg.sv
+++ b/model/sbas_model_pkg.sv
@@ -6,7 +6,7 @@
 
   // IDENTIFICATION word of this revision
   localparam logic [15:0] BLOCK_CODE = 16'h5BA5;
-  localparam logic [3:0]  REVISION   = 4'd0;
+  localparam logic [3:0]  REVISION   = 4'd1;
   localparam logic [31:0] IDENTIFICATION_WORD = {BLOCK_CODE, 8'(CORRELATORS), 4'h0, REVISION};
 
   localparam int L1 = 0;
@@ -349,13 +349,13 @@
     static function config_set_t reset_set();
       logic [31:0] shadow[0:66];
       foreach (shadow[index]) shadow[index] = '0;
-      shadow[0]  = 32'h0333_3333;
-      shadow[2]  = 32'h0333_3333;
+      shadow[0]  = 32'h0314_BEBB;
+      shadow[2]  = 32'h0314_BEBB;
       shadow[4]  = {8'h00, 8'd2, 2'b00, 14'd1023};
       shadow[5]  = 32'h0000_03FF;
       shadow[6]  = 32'h0000_03FF;
-      shadow[32] = 32'h2000_0000;
-      shadow[34] = 32'h2000_0000;
+      shadow[32] = 32'h1ECF_734A;
+      shadow[34] = 32'h1ECF_734A;
       shadow[36] = {8'h00, 8'd2, 2'b00, 14'd10230};
       shadow[37] = 32'h1FFF_1FFF;
       shadow[38] = 32'h0000_1FFF;
