# ============================================================================
# droute.tcl : detailed routing and antenna check
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_scenes.tcl

set out $::env(STAGE_DIR)

set_routing_layers -signal $::env(ROUTE_SIGNAL) -clock $::env(ROUTE_CLOCK)

detailed_route -output_drc $out/drc.rpt -verbose 1

check_antennas -report_file $out/antenna.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def

extract_for_timing
report_scenes $out
