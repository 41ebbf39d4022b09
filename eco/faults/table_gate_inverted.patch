# ============================================================================
# table_gate_inverted.patch : deliberate test bug, table copy enabled without COMMIT_TAKEN
# ============================================================================
--- a/build/metal_eco/src/rtl/smc_rake.sv	2026-12-24 22:06:07.564345816 +0000
+++ b/build/metal_eco/src/rtl/smc_rake.sv	2026-12-24 22:06:07.604188372 +0000
@@ -76,7 +76,7 @@
   // holds the frame's commit: the table is then kept for the frame.
   smc_clock_gate u_table_gate (
     .clk         (clk),
-    .enable      (cfg_load & commit_taken),
+    .enable      (cfg_load & ~commit_taken),
     .test_enable (test_mode),
     .gated_clk   (table_clk)
   );
