--- a/rtl/cfr_product_trunc.sv
+++ b/rtl/cfr_product_trunc.sv
@@ -1,15 +1,15 @@
-// Lane product to subtracted value: drops the 10 fraction bits (rounds toward minus infinity)
+// Lane product to subtracted value: rounds off the 10 fraction bits to nearest, ties toward plus infinity
 module cfr_product_trunc (
   /* verilator lint_off UNUSEDSIGNAL */
-  // Truncation reads only the integer bits, and the rounding revision also reads bit 9.
   input  logic [28:0] product_i,
   input  logic [28:0] product_q,
   /* verilator lint_on UNUSEDSIGNAL */
-  output logic [18:0] correction_i,
-  output logic [18:0] correction_q
+  output logic [19:0] correction_i,
+  output logic [19:0] correction_q
 );
 
-  assign correction_i = product_i[28:10];
-  assign correction_q = product_q[28:10];
+  // One bit wider than the truncated value, so that adding bit 9 never wraps
+  assign correction_i = {product_i[28], product_i[28:10]} + 20'(product_i[9]);
+  assign correction_q = {product_q[28], product_q[28:10]} + 20'(product_q[9]);
 
 endmodule
--- a/rtl/cfr_lane.sv
+++ b/rtl/cfr_lane.sv
@@ -4,8 +4,8 @@
   input  logic        sum_clock,
   input  logic [23:0] coefficient,
   input  logic [31:0] scalar,
-  output logic [18:0] correction_i,
-  output logic [18:0] correction_q
+  output logic [19:0] correction_i,
+  output logic [19:0] correction_q
 );
 
   logic signed [11:0] coefficient_i;
--- a/rtl/cfr_pass.sv
+++ b/rtl/cfr_pass.sv
@@ -204,7 +204,7 @@
   );
 
   // Operator macros and lanes of each peak
-  logic [76*PEAKS-1:0] corrections;
+  logic [80*PEAKS-1:0] corrections;
 
   for (genvar peak = 0; peak < PEAKS; peak++) begin : g_peak
     for (genvar bank = 0; bank < 2; bank++) begin : g_bank
@@ -243,8 +243,8 @@
         .sum_clock     (sum_clock),
         .coefficient   (coefficient[48*peak + 24*element +: 24]),
         .scalar        (peak_scalar[peak]),
-        .correction_i  (corrections[38*(2*peak + element) +: 19]),
-        .correction_q  (corrections[38*(2*peak + element) + 19 +: 19])
+        .correction_i  (corrections[40*(2*peak + element) +: 20]),
+        .correction_q  (corrections[40*(2*peak + element) + 20 +: 20])
       );
     end
   end
--- a/rtl/cfr_output_stage.sv
+++ b/rtl/cfr_output_stage.sv
@@ -5,7 +5,7 @@
   input  logic                 clock,
   input  logic                 reset_n,
   input  logic [63:0]          delayed_data,
-  input  logic [76*PEAKS-1:0]  corrections,
+  input  logic [80*PEAKS-1:0]  corrections,
   input  logic                 stage19_apply,
   input  logic                 stage20_valid,
   input  logic                 stage20_first,
@@ -19,7 +19,7 @@
 );
 
   // Subtract and saturate, stage 20
-  // Components are even I, even Q, odd I and odd Q. Lane 2 * peak + element holds {Q, I} of 19 bits each.
+  // Components are even I, even Q, odd I and odd Q. Lane 2 * peak + element holds {Q, I} of 20 bits each.
   logic [63:0] result;
 
   for (genvar component = 0; component < 4; component++) begin : g_component
@@ -33,12 +33,12 @@
 
     assign value      = delayed_data[16*component +: 16];
     assign value_wide = {{5{value[15]}}, value};
-    assign peak0_wide = {{2{corrections[38*ELEMENT + 19*PART + 18]}}, corrections[38*ELEMENT + 19*PART +: 19]};
+    assign peak0_wide = {corrections[40*ELEMENT + 20*PART + 19], corrections[40*ELEMENT + 20*PART +: 20]};
 
     if (PEAKS == 2) begin : g_two
       logic signed [20:0] peak1_wide;
 
-      assign peak1_wide = {{2{corrections[38*(2 + ELEMENT) + 19*PART + 18]}}, corrections[38*(2 + ELEMENT) + 19*PART +: 19]};
+      assign peak1_wide = {corrections[40*(2 + ELEMENT) + 20*PART + 19], corrections[40*(2 + ELEMENT) + 20*PART +: 20]};
       assign total      = value_wide - peak0_wide - peak1_wide;
     end else begin : g_one
       assign total = value_wide - peak0_wide;
