# ============================================================================
# floorplan.tcl : outline, macros, pins, power grid and routing layers
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/domains.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Inventory for the plan
# ----------------------------------------------------------------------------
# Plain flip-flops of the scan domains are counted apart, so that the plan
# sizes them as scan flip-flops.
set counts [dict create]
set scans  [dict create]
set inventory [open $out/inventory.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    puts $inventory [join [list macro [$inst getName] $name \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]] \t]
    continue
  }
  dict incr counts $name
  if {$name eq $::env(SCAN_PLAIN_CELL) && [domain_name [clock_domain $inst]] in $::env(SCAN_DOMAINS)} {
    dict incr scans $name
  }
}
dict for {name count} $counts {
  set master [$db findMaster $name]
  set scan [expr {[dict exists $scans $name] ? [dict get $scans $name] : 0}]
  puts $inventory [join [list master $name [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] $count $scan] \t]
}
set scan_master [$db findMaster $::env(SCAN_CELL)]
puts $inventory [join [list scan_cell $::env(SCAN_CELL) [ord::dbu_to_microns [$scan_master getWidth]] \
  [ord::dbu_to_microns [$scan_master getHeight]]] \t]
foreach bterm [$block getBTerms] {
  puts $inventory [join [list port [$bterm getName] [$bterm getIoType]] \t]
}
close $inventory

puts [exec python3 $::env(FLOW_DIR)/floorplan.py $out/inventory.tsv $out]

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------
source $out/outline.tcl

# Tracks on the cells' own grid: sites of 0.48 um, rows of 9 x 0.42 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 wires are 1.64 um wide and 1.64 um apart, which the LEF's pitch
# of 2.28 um does not leave: the router jogged between neighbouring tracks
# and left spacing markers. The tracks take width plus space.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ----------------------------------------------------------------------------
# Macros, keep-outs and rows
# ----------------------------------------------------------------------------
source $out/macros.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows end at the keep-outs: the side keep-out across, the pin-edge one
# above and below; the blockages add the rest of the back keep-out. Pieces
# of row narrower than the TopMetal1 strap pitch could miss every strap,
# so they are dropped.
cut_rows -halo_width_x $::env(KEEPOUT_OTHER) -halo_width_y $::env(KEEPOUT_PIN) \
  -row_min_width [expr {$::env(STRAPT1_PITCH) + $::env(STRAPT1_WIDTH)}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $out/pins.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_SIGNAL) -clock $::env(ROUTE_CLOCK)

foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
