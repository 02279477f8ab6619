--- a/model/sbas_model_pkg.sv
+++ b/model/sbas_model_pkg.sv
@@ -4,6 +4,11 @@
 
   localparam int CORRELATORS = sbas_pkg::CORRELATORS;
 
+  // IDENTIFICATION word of this revision
+  localparam logic [15:0] BLOCK_CODE = 16'h5BA5;
+  localparam logic [3:0]  REVISION   = 4'd0;
+  localparam logic [31:0] IDENTIFICATION_WORD = {BLOCK_CODE, 8'(CORRELATORS), 4'h0, REVISION};
+
   localparam int L1 = 0;
   localparam int L5 = 1;
 
