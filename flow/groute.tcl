# ============================================================================
# groute.tcl : global routing, repair on the routes, antennas
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_scenes.tcl

set out $::env(STAGE_DIR)

set_routing_layers -signal $::env(ROUTE_SIGNAL) -clock $::env(ROUTE_CLOCK)
foreach {layer share} $::env(ROUTE_ADJUST) {
  set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# No congestion is allowed here: an overflow stops the stage. Nets are
# routed by length alone: routed by slack, the critical nets overfilled one
# gcell edge beside the survivor banks, which the untimed route leaves
# free. Repair on the routes and the ECO stage then take up the slack.
global_route -verbose -critical_nets_percentage 0 \
  -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
file mkdir $out/routed
report_scenes $out/routed

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose -report_file_name $out/check_placement.rpt
check_antennas -report_file $out/antenna.rpt

estimate_parasitics -global_routing
report_scenes $out
report_design_area

write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
