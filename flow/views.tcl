# ============================================================================
# views.tcl : netlist, abstract and constraints for hand-off
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out    $::env(STAGE_DIR)
set design $::env(DESIGN)

write_verilog $out/$design.v
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# constraints of each mode as the tree left them
foreach mode $::env(REPORT_MODES) {
  write_sdc -mode $mode $out/$design.$mode.sdc
}
