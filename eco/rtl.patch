# ============================================================================
# rtl.patch : finger table kept when an AXI reset takes the commit
# ============================================================================
diff --git a/rtl/smc_rake.sv b/rtl/smc_rake.sv
index 6865323..58f2030 100644
--- a/rtl/smc_rake.sv
+++ b/rtl/smc_rake.sv
@@ -21,6 +21,7 @@ module smc_rake
   input  logic                 sym_ks_err,
   input  logic                 frame_begin,
   input  logic                 cfg_load,
+  input  logic                 commit_taken,
   input  frame_cfg_t           act_cfg,
   input  finger_t [15:0]       shadow_fingers,
   // symbol metrics
@@ -71,9 +72,11 @@ module smc_rake
   logic [FINGERS-1:0][5:0]  weight_q;
   logic [3:0]               z_shift;
 
+  // After an AXI reset the shadow is cleared and the commit state no longer
+  // holds the frame's commit: the table is then kept for the frame.
   smc_clock_gate u_table_gate (
     .clk         (clk),
-    .enable      (cfg_load),
+    .enable      (cfg_load & commit_taken),
     .test_enable (test_mode),
     .gated_clk   (table_clk)
   );
diff --git a/rtl/smc_regs.sv b/rtl/smc_regs.sv
index a83bdc0..2bb66b7 100644
--- a/rtl/smc_regs.sv
+++ b/rtl/smc_regs.sv
@@ -35,6 +35,7 @@ module smc_regs
   output finger_t [15:0]  shadow_fingers1,
   output logic            enable,
   output logic            commit_pending,
+  output logic            commit_taken,
   // core events
   input  logic            ev_accept,
   input  logic            ev_cfg_load,
@@ -436,7 +437,6 @@ module smc_regs
   logic first_half;
   logic clear_go;
   logic core_held;
-  logic commit_taken;
 
   smc_regs_commit u_commit (
     .clk_core       (clk_core),
diff --git a/rtl/tenonel_smc.sv b/rtl/tenonel_smc.sv
index cabb2cb..7bf2512 100644
--- a/rtl/tenonel_smc.sv
+++ b/rtl/tenonel_smc.sv
@@ -88,6 +88,7 @@ module tenonel_smc
   finger_t [15:0] shadow_fingers1;
   logic           enable;
   logic           commit_pending;
+  logic           commit_taken;
   logic           armed;
   logic           mbist_busy;
   logic           mbist_done;
@@ -227,6 +228,7 @@ module tenonel_smc
     .sym_ks_err     (sym_ks_err0),
     .frame_begin    (frame_begin0),
     .cfg_load       (cfg_load0),
+    .commit_taken   (commit_taken),
     .act_cfg        (act_cfg0),
     .shadow_fingers (shadow_fingers0),
     .met_valid      (met_valid0),
@@ -256,6 +258,7 @@ module tenonel_smc
     .sym_ks_err     (sym_ks_err1),
     .frame_begin    (frame_begin1),
     .cfg_load       (cfg_load1),
+    .commit_taken   (commit_taken),
     .act_cfg        (act_cfg1),
     .shadow_fingers (shadow_fingers1),
     .met_valid      (met_valid1),
@@ -491,6 +494,7 @@ module tenonel_smc
     .shadow_fingers1  (shadow_fingers1),
     .enable           (enable),
     .commit_pending   (commit_pending),
+    .commit_taken     (commit_taken),
     .ev_accept        (ev_accept),
     .ev_cfg_load      (cfg_load0),
     .ev_start_ignored (ev_start_ignored),
