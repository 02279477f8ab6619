--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -1,7 +1,7 @@
-// AHB-Lite slave of the register map. Shadow registers, BUS_STATUS and APPLY reads answer with no wait
-// state from the register bank. APPLY writes and every core register, message or history access hold
-// hreadyout low until the domain bridge reports the core's acknowledge. We check each transfer when it is
-// accepted, so an illegal one goes straight to the two-cycle ERROR response.
+// AHB-Lite slave of the register map. Shadow registers, BUS_STATUS, IDENTIFICATION and APPLY reads
+// answer with no wait state from the register bank. APPLY writes and every core register, message or
+// history access hold hreadyout low until the domain bridge reports the core's acknowledge. We check each
+// transfer when it is accepted, so an illegal one goes straight to the two-cycle ERROR response.
 
 module ahb_slave #(
   parameter int CORRELATORS = sbas_pkg::CORRELATORS
@@ -53,6 +53,7 @@
   logic        common_shadow;
   logic        apply;
   logic        bus_status;
+  logic        identification;
   logic        core_register;
   logic        core_writable;
   logic        frequency_status;
@@ -69,6 +70,7 @@
     common_shadow = haddr[15:4] == 12'h010 && haddr[3:2] != 2'b11;
     apply = haddr[15:2] == 14'h0060;
     bus_status = haddr[15:2] == 14'h0061;
+    identification = haddr[15:2] == 14'h0062;
     core_register = haddr[15:6] == 10'h008 && haddr[5:2] <= 4'd8;
     core_writable = haddr[15:6] == 10'h008 && (haddr[5:2] == 4'd1 || haddr[5:2] == 4'd6 || haddr[5:2] == 4'd7);
     frequency_status = haddr[15:6] == 10'h009 || haddr[15:6] == 10'h00A;
@@ -79,7 +81,7 @@
 
   // transfer checks
   always_comb begin
-    local_access = band_shadow || common_shadow || ((apply || bus_status) && !hwrite);
+    local_access = band_shadow || common_shadow || ((apply || bus_status || identification) && !hwrite);
     if (hwrite) begin
       core_access = apply || core_writable || message;
     end else begin
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -2,7 +2,9 @@
 
 module register_bank
   import sbas_pkg::*;
-(
+#(
+  parameter int CORRELATORS = sbas_pkg::CORRELATORS
+) (
   input  logic        hclk,
   input  logic        hresetn,
   input  logic        scan_en,
@@ -18,12 +20,17 @@
 );
 
   localparam config_t RESET_CONFIG = config_reset();
-  localparam int WORDS = 50;
+  localparam int WORDS = 51;
+  localparam int REVISION_BITS = $bits(REVISION);
 
   logic [6:0]             control;
   logic [WORDS-1:0][31:0] word;
   logic [WORDS-1:0][6:0]  word_address;
   logic [WORDS-1:0]       read_select_q;
+  logic [REVISION_BITS-1:0] revision_high;
+  logic [REVISION_BITS-1:0] revision_low;
+  logic [REVISION_BITS-1:0] revision;
+  logic [REVISION_BITS-1:0] revision_read;
 
   // frequencies
   band_shadows #(.BAND(0)) u_l1_shadows (
@@ -88,6 +95,26 @@
   assign word[47] = {23'd0, shadow.common.round_trip};
   assign word[48] = {28'd0, shadow.common.smooth_shift};
   assign word[49] = {30'd0, core_in_reset, apply_busy};
+  // The revision bits join word 50 after the AND-OR tree, each through a gate of its own.
+  assign word[50] = {BLOCK_CODE, 8'(CORRELATORS), 8'd0};
+
+  // revision
+  // Each revision bit is wired to one output of its own tie cell, and is read through a gate of its own
+  // whatever its value, so that another revision differs from this one in that wiring alone.
+  for (genvar bit_index = 0; bit_index < REVISION_BITS; bit_index++) begin : g_revision
+    sky130_fd_sc_hd__conb_1 u_tie (
+      .HI (revision_high[bit_index]),
+      .LO (revision_low[bit_index])
+    );
+
+    assign revision[bit_index] = REVISION[bit_index] ? revision_high[bit_index] : revision_low[bit_index];
+
+    sky130_fd_sc_hd__and2_1 u_gate (
+      .A (read_select_q[50]),
+      .B (revision[bit_index]),
+      .X (revision_read[bit_index])
+    );
+  end
 
   // word addresses
   for (genvar index = 0; index < 23; index++) begin : g_band_address
@@ -99,6 +126,7 @@
   assign word_address[47] = 7'h41;
   assign word_address[48] = 7'h42;
   assign word_address[49] = 7'h61;
+  assign word_address[50] = 7'h62;
 
   // read select
   // We decode the read address while the transfer is accepted and keep it one-hot, so the data phase
@@ -114,7 +142,7 @@
   end
 
   always_comb begin
-    read_data = '0;
+    read_data = {{(32 - REVISION_BITS){1'b0}}, revision_read};
     for (int index = 0; index < WORDS; index++) begin
       read_data = read_data | (word[index] & {32{read_select_q[index]}});
     end
--- a/rtl/sbas_pkg.sv
+++ b/rtl/sbas_pkg.sv
@@ -5,6 +5,11 @@
   // Complex correlators per frequency
   localparam int CORRELATORS = 5;
 
+  // Identification word: block code and revision. The revision is 0 for the 81.84 MHz revision and
+  // 1 for the 85.0 MHz one.
+  localparam logic [15:0] BLOCK_CODE = 16'h5BA5;
+  localparam logic [3:0]  REVISION = 4'd0;
+
   // One frequency's configuration set
   typedef struct packed {
     logic [31:0]       mod_code_rate;
--- a/rtl/sbas_uplink.sv
+++ b/rtl/sbas_uplink.sv
@@ -407,7 +407,7 @@
     .access_read_data (access_read_data)
   );
 
-  register_bank u_registers (
+  register_bank #(.CORRELATORS(CORRELATORS)) u_registers (
     .hclk          (hclk),
     .hresetn       (hresetn),
     .scan_en       (scan_en),
