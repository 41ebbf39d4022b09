# ============================================================================
# timing_model.tcl : Liberty model of the block at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set out    $::env(STAGE_DIR)
set design $::env(DESIGN)

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# This corner's libraries alone: with several loaded, a model takes the
# clock-to-output of the slowest.
set libraries [dict create \
  slow [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] \
  typ  [list $::env(TYP_LIB)  {*}$::env(MACRO_TYP_LIBS)] \
  fast [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}

read_db $::env(STAGE_IN)

# The mission constraints without set_driving_cell, which the model would
# count into every arc from an input.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
file mkdir $out/work
set sdc [open $out/work/$design.model.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc $line
  }
}
close $sdc

read_spef $out/$design.$corner.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $out/work/$design.model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $out/$design.$corner.lib
