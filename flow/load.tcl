# ============================================================================
# load.tcl : kit views, stage database and mode constraints
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# The flow times the mission mode; the timing report reads each mode itself.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
