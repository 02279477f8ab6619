--- a/tb/model_selftest.sv
+++ b/tb/model_selftest.sv
@@ -63,13 +63,13 @@
   // Shadow reset values, typed from the register map
   function automatic void default_shadows();
     foreach (shadow[index]) shadow[index] = '0;
-    shadow['h000 / 4] = 32'h0333_3333;
-    shadow['h008 / 4] = 32'h0333_3333;
+    shadow['h000 / 4] = 32'h0314_BEBB;
+    shadow['h008 / 4] = 32'h0314_BEBB;
     shadow['h010 / 4] = (32'd2 << 16) | 32'd1023;
     shadow['h014 / 4] = 32'h0000_03FF;
     shadow['h018 / 4] = 32'h0000_03FF;
-    shadow['h080 / 4] = 32'h2000_0000;
-    shadow['h088 / 4] = 32'h2000_0000;
+    shadow['h080 / 4] = 32'h1ECF_734A;
+    shadow['h088 / 4] = 32'h1ECF_734A;
     shadow['h090 / 4] = (32'd2 << 16) | 32'd10230;
     shadow['h094 / 4] = 32'h1FFF_1FFF;
     shadow['h098 / 4] = 32'h0000_1FFF;
@@ -126,8 +126,8 @@
     config_set_t set;
     default_shadows();
     set = sbas_model::reset_set();
-    check("reset L1 code rate", set.band[L1].mod_code_rate, 32'h0333_3333);
-    check("reset L5 tracker code rate", set.band[L5].trk_code_rate, 32'h2000_0000);
+    check("reset L1 code rate", set.band[L1].mod_code_rate, 32'h0314_BEBB);
+    check("reset L5 tracker code rate", set.band[L5].trk_code_rate, 32'h1ECF_734A);
     check("reset L5 code length", set.band[L5].code_length, 10230);
     check("reset L1 periods per symbol", set.band[L1].periods_per_symbol, 2);
     check("reset Q5 initial state", set.band[L5].mod_code_init_q, 13'h1FFF);
@@ -467,13 +467,13 @@
     model.tracker_words(L1);
     check("carrier integrator", model.integrator[L1], 1000);
     check("tracker carrier word", model.trk_carrier_word[L1], 32'hFFFF_FC28);
-    check("tracker code word", model.trk_code_word[L1], 32'h0333_3333 - 2000);
+    check("tracker code word", model.trk_code_word[L1], 32'h0314_BEBB - 2000);
     model.tracker_words(L1);
     check("integrator accumulates", model.integrator[L1], 2000);
     model.tracker[L1].running = 0;
     model.tracker_words(L1);
     check("stopped tracker integrator", model.integrator[L1], 0);
-    check("stopped tracker code word", model.trk_code_word[L1], 32'h0333_3333);
+    check("stopped tracker code word", model.trk_code_word[L1], 32'h0314_BEBB);
   endtask
 
   task automatic test_code_error();
@@ -837,7 +837,7 @@
     bit ok;
     logic [31:0] value;
     start_model();
-    check("IDENTIFICATION of the 81.84 MHz revision", IDENTIFICATION_WORD, 32'h5BA5_0000 | (CORRELATORS << 8));
+    check("IDENTIFICATION of the 85.0 MHz revision", IDENTIFICATION_WORD, 32'h5BA5_0001 | (CORRELATORS << 8));
     value = model.core_register('h202, ok);
     check("unaligned is ERROR", ok, 0);
     value = model.core_register('h224, ok);
