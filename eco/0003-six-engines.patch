--- a/rtl/sandbank_srs.sv
+++ b/rtl/sandbank_srs.sv
@@ -1,6 +1,6 @@
 // Sandbank-SRS top level: reset synchronisers and the five units
 module sandbank_srs #(
-  parameter int N_ENGINES = 4
+  parameter int N_ENGINES = 6
 ) (
   input  logic         clk_core,
   input  logic         clk_reg,
