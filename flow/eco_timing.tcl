# ============================================================================
# eco_timing.tcl : setup and hold of every scene, changed nets
# ============================================================================

# The stages time the slow and the fast corner, as load.tcl sets them up.
# With ECO_CORNER=typ the session times the typical corner alone, whose
# libraries must be read before any scene is defined.
if {[info exists ::env(ECO_CORNER)] && $::env(ECO_CORNER) eq "typ"} {
  set_thread_count $::env(THREADS)
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  set ::cut_resistance [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set ::cut_resistance [$layer getName] [$layer getResistance]
    }
  }
  set typ_libs [list $::env(TYP_LIB) {*}$::env(MACRO_TYP_LIBS)]
  foreach lib $typ_libs {
    read_liberty $lib
  }
  read_db $::env(STAGE_IN)
  foreach mode $::env(REPORT_MODES) {
    set_mode $mode
  }
  foreach mode $::env(REPORT_MODES) {
    define_scene ${mode}_typ -mode $mode -liberty $typ_libs
  }
  # port budgets follow the tree, as in every stage after it
  set ::clock_tree_built 1
  foreach mode $::env(REPORT_MODES) {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  source $::env(RC_FILE)
  if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
  }
  source $::env(FLOW_DIR)/procs.tcl
} else {
  source $::env(FLOW_DIR)/load.tcl
}
source $::env(FLOW_DIR)/report_scenes.tcl

set out $::env(STAGE_DIR)

extract_for_timing
report_scenes $out

# slew, load and fanout limits; the 64x64 SRAM's A_DOUT limit is the
# platform view's unit slip (CAP_VIEW_FAULT) and is left out
with_output_to_variable text {report_check_types -max_capacitance -violators}
set load 0
foreach line [split $text \n] {
  if {[string match *VIOLATED* $line] && ![string match $::env(CAP_VIEW_FAULT) [lindex $line 0]]} {
    incr load
  }
}
puts "eco: [sta::max_slew_violation_count] slew, $load capacitance and\
  [sta::max_fanout_violation_count] fanout violations"

# ----------------------------------------------------------------------------
# Paths through the changed nets
# ----------------------------------------------------------------------------
set table [open $out/changed_paths.tsv w]
puts $table [join {net scene check slack_ns startpoint endpoint} \t]
set file [open $::env(ECO_CHANGES)]
gets $file
while {[gets $file line] >= 0} {
  set name [lindex [split $line \t] 0]
  set nets [get_nets -quiet $name]
  if {![llength $nets]} {
    continue
  }
  foreach scene [get_scenes] {
    foreach {kind check} {max setup min hold} {
      set paths [find_timing_paths -through $nets -path_delay $kind -scene $scene -group_path_count 1]
      if {![llength $paths]} {
        puts $table [join [list $name [get_name $scene] $check - - -] \t]
        continue
      }
      set path [lindex $paths 0]
      puts $table [join [list $name [get_name $scene] $check [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
      if {[get_name $scene] in {func_slow func_fast}} {
        report_checks -through $nets -path_delay $kind -scene $scene -fields {slew capacitance fanout} \
          -digits 3 > $out/paths/changed.$name.[get_name $scene].$check.rpt
      }
    }
  }
}
close $file
close $table
