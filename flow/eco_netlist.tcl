# ============================================================================
# eco_netlist.tcl : flat netlist of a routed layout
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_def $::env(ECO_DEF)

write_verilog $::env(NETLIST_OUT)
