# ============================================================================
# congestion.tcl : routing-congestion map of the placed design, open router
# ============================================================================

# Run in the open router's window mode on an offscreen display: its
# congestion map is filled only there.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal $::env(ROUTE_SIGNAL) -clock $::env(ROUTE_CLOCK)
foreach {layer share} $::env(ROUTE_ADJUST) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -verbose

gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
