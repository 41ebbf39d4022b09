# ============================================================================
# report_timing.tcl : placed timing of one mode, slow setup and fast hold
# ============================================================================

set mode $::env(REPORT_MODE)
set out  $::env(STAGE_DIR)

set_thread_count $::env(THREADS)
define_corners slow fast

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(MACRO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(STAGE_IN)

# The mode's own constraints: clocks, case analysis, 5% derates and
# 190 ps setup uncertainty, with the clocks still ideal.
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns  [worst_slack -min -corner fast]
set hold_tns  [total_negative_slack -min -corner fast]

set summary [open $out/$mode.tsv w]
puts $summary [join {mode setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} \t]
puts $summary [join [list $mode [format %.3f $setup_wns] [format %.3f $setup_tns] \
  [format %.3f $hold_wns] [format %.3f $hold_tns]] \t]
close $summary

report_checks -path_delay max -corner slow -group_path_count $::env(REPORT_PATHS) \
  -format end > $out/$mode.setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 3 > $out/$mode.setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count $::env(REPORT_PATHS) \
  -format end > $out/$mode.hold_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $out/$mode.hold_paths.rpt
check_setup -verbose > $out/$mode.check_setup.rpt

puts "timing $mode: setup WNS [format %.3f $setup_wns] TNS [format %.3f $setup_tns] (slow), hold WNS [format %.3f $hold_wns] TNS [format %.3f $hold_tns] (fast)"
