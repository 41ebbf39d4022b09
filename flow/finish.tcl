# ============================================================================
# finish.tcl : filler cells and the final database
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out $::env(STAGE_DIR)

# Plain fill cells only: decap placed after routing can break M1.b, and
# the decap stage has laid all that the rows need.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $out/check_placement.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
