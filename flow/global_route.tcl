# ============================================================================
# global_route.tcl : congestion check on the placed design
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out $::env(STAGE_DIR)

set_routing_layers -signal $::env(ROUTE_SIGNAL) -clock $::env(ROUTE_CLOCK)
foreach {layer share} $::env(ROUTE_ADJUST) {
  set_global_routing_layer_adjustment $layer $share
}

# Overflow is reported, not repaired: this stage only judges whether the
# placement will route.
global_route -allow_congestion -verbose \
  -congestion_report_file $out/congestion.rpt \
  -guide_file $out/$::env(DESIGN).guide

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

write_db $out/$::env(DESIGN).odb
