--- a/rtl/cfr_product_trunc.sv
+++ b/rtl/cfr_product_trunc.sv
@@ -1,7 +1,7 @@
-// Lane product to subtracted value: drops the 10 fraction bits (rounds toward minus infinity)
+// Lane product to subtracted value: rounds off the 10 fraction bits to nearest, ties toward plus infinity
 module cfr_product_trunc (
   /* verilator lint_off UNUSEDSIGNAL */
-  // Truncation reads only the integer bits, and the rounding revision also reads bit 9.
+  // Rounding reads the integer bits and bit 9, the first fraction bit.
   input  logic [28:0] product_i,
   input  logic [28:0] product_q,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -9,7 +9,7 @@
   output logic [18:0] correction_q
 );
 
-  assign correction_i = product_i[28:10];
-  assign correction_q = product_q[28:10];
+  assign correction_i = product_i[28:10] + 19'(product_i[9]);
+  assign correction_q = product_q[28:10] + 19'(product_q[9]);
 
 endmodule
