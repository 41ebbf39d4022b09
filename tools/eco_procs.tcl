# ============================================================================
# eco_procs.tcl : laypnr's own steps of the metal ECO
# ============================================================================

# layer range that the router keeps the changed nets to
proc eco_net_layers {names layers} {
  set nets {}
  foreach name $names {
    lappend nets [get_nets $name]
  }
  set_net_routing -layers $layers $nets
}

# router markers, opens and dead ends, antennas; returns their sum
proc eco_route_checks {out} {
  detailed_route -check_only -output_drc $out/check_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  set wiring  [check_wiring -verbose]
  set antennas [check_antennas -report_file $out/antenna.rpt]
  puts "eco: $markers router markers, $wiring wiring faults, $antennas antenna violations"
  expr {$markers + $wiring + $antennas}
}
