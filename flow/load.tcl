# ============================================================================
# load.tcl : kit views, stage database and mode constraints
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# The platform's wire values also set each cut layer's resistance for the
# estimates, and leave Via1 to Via4 at 2 ohm where the technology gives 20;
# a stage's database keeps them so, and extraction reads them from there.
# The technology's values are taken here and given back to extraction.
set ::cut_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set ::cut_resistance [$layer getName] [$layer getResistance]
  }
}

set slow_libs [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
set fast_libs [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]
foreach lib $slow_libs {
  read_liberty $lib
}

# Stages from the clock tree on time and repair every mode at the slow and
# the fast corner, each mode with its own constraints.
set ::multi_scene [info exists ::env(STAGE_SCENES)]
if {$::multi_scene} {
  foreach lib $fast_libs {
    read_liberty $lib
  }
}

if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Port budgets follow the tree once it is built: the constraints then take
# the registers' mean clock arrival as reference.
proc read_modes {} {
  foreach mode $::env(REPORT_MODES) {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    if {$::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

if {$::multi_scene} {
  foreach mode $::env(REPORT_MODES) {
    set_mode $mode
  }
  foreach mode $::env(REPORT_MODES) {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
  set ::clock_tree_built [info exists ::env(CLOCK_TREE_BUILT)]
  read_modes
} else {
  # The flow times the mission mode; the timing report reads each mode itself.
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FILE)
}
source $::env(RC_FILE)

# settings of the tool at hand, from its hook
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

# steps whose commands differ from tool to tool
source $::env(FLOW_DIR)/procs.tcl
