# ============================================================================
# synth.tcl : gatesyn synthesis of tenonel_smc at the slow corner
# ============================================================================

# top, output folder, constraints, threads, then the RTL files; the views
# come from the flow settings in the environment
lassign $argv top out_dir sdc threads
set sources [lrange $argv 4 end]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries, slow corner, macros last
# ----------------------------------------------------------------------------
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Cells that must not appear
# ----------------------------------------------------------------------------
# Only sg13g2_dfrbp_1 is left as a flip-flop, because the scan swap maps
# it one to one onto sg13g2_sdfrbp_1. Latches, three-state drivers, bus
# holders, delay cells, fill, decap and antenna cells are kept out, and the
# plain clock gate is barred so that only the wrapper's test-enable gate is
# used.
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1
  sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Design rules and register policy
# ----------------------------------------------------------------------------
# Registers keep the names and polarity of the RTL, and constant or equal
# registers stay, so that sign-off's register-by-register check can pair
# them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $sources

read_sdc -read_dir /opt/signoff $sdc

# Cells count 10% late, 5% over the layout's derate, as room for what
# placement and routing lose on paths that the estimate calls met.
set_timing_derate -late -cell_delay 1.10

# Instantiated clock gates stay, also where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# SYNTH_STAGES names a folder for the inner stages that guide the
# equivalence check. They leave the netlist as it is.
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}

write_netlist $out_dir/$top.v
report_results                  > $out_dir/results.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_design_area              > $out_dir/area.rpt
report_estimate                 > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/paths.rpt
write_register_record -flat       $out_dir/registers.tsv
