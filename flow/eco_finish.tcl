# ============================================================================
# eco_finish.tcl : checks and hand-off files of a routed metal ECO
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_PROCS)

set out    $::env(STAGE_DIR)
set design $::env(DESIGN)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
drt::check_drc -output_file $out/drc.rpt
set file [open $out/drc.rpt]
set faults [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco: $faults markers of the design rule check"
incr faults [eco_route_checks $out]
incr faults [catch {check_placement -verbose -report_file_name $out/check_placement.rpt}]

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
write_db      $out/$design.odb
write_def     $out/$design.def
write_verilog $out/$design.v
foreach mode $::env(REPORT_MODES) {
  write_sdc -mode $mode $out/$design.$mode.sdc
}

if {$faults} {
  error "eco: $faults faults in the routed ECO, see $out"
}
