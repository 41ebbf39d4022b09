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

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Repair moves registers after the tree is built: it took three read
# registers of an LLR bank 280 um from their leaf buffer, whose clock pins
# then read 180 ps at the typical corner against sign-off's 150 ps (run
# signoff-1.1). While cells can still move freely, the driver of a clock
# pin over clock_slew_aim at the slow corner takes the next size, for up to
# three rounds, and timing is then repaired again. Sign-off's typical
# corner read up to 0.68 times the slow corner of the flow's extraction on
# the pins that broke its limit, and the global routes read up to 1.39
# times less than that extraction on a leaf that detailed routing
# lengthened (0.181 against 0.251 ns), so 0.15 ns here comes to 142 ps.
set clock_slew_aim 0.15

proc leaf_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  [ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]
}

proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} {
    return NULL
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size} {
      set candidate [[ord::get_db] findMaster $stem$larger]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return NULL
}

set clock_pins [get_pins -hierarchical -filter "is_clock == 1 && direction == input"]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set drivers [dict create]
  foreach pin $clock_pins {
    if {[get_property $pin slew_max] > $clock_slew_aim} {
      set leaf [leaf_driver $pin]
      dict set drivers [$leaf getName] $leaf
    }
  }
  set resized 0
  dict for {name leaf} $drivers {
    set master [next_size [$leaf getMaster]]
    if {$master ne "NULL"} {
      puts "clock leaf: [$leaf getName] [[$leaf getMaster] getName] to [$master getName]"
      $leaf swapMaster $master
      incr resized
    }
  }
  if {!$resized} {
    break
  }
}
if {$round > 1} {
  estimate_parasitics -global_routing
  repair_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
}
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
