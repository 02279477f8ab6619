--- a/tb/model_selftest.sv
+++ b/tb/model_selftest.sv
@@ -837,6 +837,7 @@
     bit ok;
     logic [31:0] value;
     start_model();
+    check("IDENTIFICATION of the 81.84 MHz revision", IDENTIFICATION_WORD, 32'h5BA5_0000 | (CORRELATORS << 8));
     value = model.core_register('h202, ok);
     check("unaligned is ERROR", ok, 0);
     value = model.core_register('h224, ok);
