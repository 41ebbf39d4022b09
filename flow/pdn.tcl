# ============================================================================
# pdn.tcl : rails, straps, ring and supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal1} \
  -widths [list $::env(RING_WIDTH_NS) $::env(RING_WIDTH_EW)] -spacings $::env(RING_SPACING) -core_offsets $::env(RING_OFFSET)

add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAPT1_WIDTH) \
  -pitch $::env(STRAPT1_PITCH) -offset [expr {$::env(STRAPT1_PITCH) / 2}]

# The rails join the TopMetal1 straps through a stack of vias. Metal5 straps
# over the rows would run along the rails and block those stacks, so Metal5
# carries straps only over the SRAMs.
# The stacks keep to a few columns of cuts, as under a 4 um strap, since
# their Metal2 and Metal4 pads block vertical routing across their width.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(STACK_COLUMNS)

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The core grid stops at every macro, so each macro gets a grid of its own:
# TopMetal1 straps in step with the core's, and Metal5 straps that cross
# the macro's Metal4 supply stripes and join them to the TopMetal1 straps.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pitch $::env(STRAPT1_PITCH)
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set offset [expr {fmod($pitch / 2 - ($x - $core_x), $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  # -instances takes a regular expression
  regsub -all {[][$^*+?(){}|.\\]} [$inst getName] {\\&} pattern
  set grid sram[incr count]
  define_pdn_grid -name $grid -macro -instances [list "^$pattern\$"] -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width $::env(STRAP5_WIDTH) \
    -pitch $::env(SRAM_STRAP5_PITCH) -offset [expr {$::env(SRAM_STRAP5_PITCH) / 4}]
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $::env(STRAPT1_WIDTH) \
    -pitch $pitch -offset $offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# ----------------------------------------------------------------------------
# Straps joined to the ring
# ----------------------------------------------------------------------------
# pdngen leaves the TopMetal1 straps cut at each macro's edge, and cannot
# run them into a ring on their own layer. Each strap is therefore drawn
# again over the whole core height. The inner ring's net meets its ring
# side on TopMetal1; the outer ring's net stops short of the inner ring and
# passes under it on Metal5 jumpers with TopVia1 cuts at both ends. Each
# end of an outer strap widens into a TopMetal1 pad between the inner ring
# and the core's edge, so that more jumpers and cuts fit under it.
#
# The jumpers keep out of the core, where the SRAM grids' Metal5 straps run
# along the macro edges. Each is split into pieces narrower than the
# MINIMUMCUT width of Metal5, since every cut is a via of its own.
set tech   [[ord::get_db] getTech]
set top1   [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set cut    [$tech findVia TopVia1EWNS]
set core   [$block getCoreArea]
set width  [ord::microns_to_dbu $::env(STRAPT1_WIDTH)]
set gap    [ord::microns_to_dbu 1.7]
set step   [ord::microns_to_dbu 0.84]
set pad    [ord::microns_to_dbu 0.75]
set inset  [ord::microns_to_dbu 0.31]
# a rail's stack at the core's edge holds TopVia1 cuts and a Metal5 pad
set clear  [ord::microns_to_dbu 1.4]
set piece  [ord::microns_to_dbu 1.16]
# the strap-end pad stays under the 30 um at which TopMetal1 needs slits
set joint  [ord::microns_to_dbu 28.0]
# the outer cuts' own TopMetal1 stays inside the pad
set margin [expr {$pad - $piece / 2}]
# as many pieces as fit across the pad 0.26 um apart
set pieces [expr {int(($joint - 2 * $margin + [ord::microns_to_dbu 0.26]) / ($piece + [ord::microns_to_dbu 0.26]))}]

# {yMin yMax} of a net's ring side above (north) or below (south) the core
proc ring_side {net side} {
  global top1 core
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top1 || [$box getDX] <= [$box getDY]} {
        continue
      }
      if {($side eq "north" && [$box yMin] >= [$core yMax]) ||
          ($side eq "south" && [$box yMax] <= [$core yMin])} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "pdn.tcl: no TopMetal1 ring side $side for [$net getName]"
}

# centres of a net's TopMetal1 straps over the core
proc strap_centres {net} {
  global top1 core
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top1 || [$box getDY] <= [$box getDX]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x > [$core xMin] && $x < [$core xMax]} {
        lappend found $x
      }
    }
  }
  lsort -integer -unique $found
}

# Metal5 jumper pieces across x0 to x1, from y0 to y1, with a column of
# TopVia1 cuts in each piece between c0 and c1
proc jumper {swire x0 x1 y0 y1 spans} {
  global metal5 cut step pieces piece
  set space [expr {(($x1 - $x0) - $pieces * $piece) / ($pieces - 1)}]
  for {set k 0} {$k < $pieces} {incr k} {
    # on the 10 nm grid, as every via cut must be
    set left [expr {(($x0 + $k * ($piece + $space)) / 10) * 10}]
    odb::dbSBox_create $swire $metal5 $left $y0 [expr {$left + $piece}] $y1 STRIPE
    set x [expr {$left + $piece / 2}]
    foreach {c0 c1} $spans {
      for {set y $c0} {$y <= $c1} {incr y $step} {
        odb::dbSBox_create $swire $cut $x $y STRIPE
      }
    }
  }
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {[lindex [ring_side $vdd north] 1] < [lindex [ring_side $vss north] 1]} {
  set inner $vdd
  set outer $vss
} else {
  set inner $vss
  set outer $vdd
}

foreach net [list $inner $outer] {
  set swire [odb::dbSWire_create $net ROUTED]
  lassign [ring_side $inner south] - inner_south_low - inner_south_high
  lassign [ring_side $inner north] - inner_north_low - inner_north_high
  lassign [ring_side $net south] - own_south_low - own_south_high
  lassign [ring_side $net north] - own_north_low - own_north_high
  foreach x [strap_centres $net] {
    set x0 [expr {$x - $width / 2}]
    set x1 [expr {$x + $width / 2}]
    if {$net eq $inner} {
      odb::dbSBox_create $swire $top1 $x0 $inner_south_low $x1 $inner_north_high STRIPE
      continue
    }
    set low  [expr {$inner_south_high + $gap}]
    set high [expr {$inner_north_low - $gap}]
    odb::dbSBox_create $swire $top1 $x0 $low $x1 $high STRIPE

    # strap-end pads
    set left  [expr {$x - $joint / 2}]
    set right [expr {$x + $joint / 2}]
    odb::dbSBox_create $swire $top1 $left $low $right [$core yMin] STRIPE
    odb::dbSBox_create $swire $top1 $left [$core yMax] $right $high STRIPE

    # Cuts under the pads keep their TopMetal1 clear of the inner ring, and
    # the jumpers keep clear of the stack where the edge rail is the strap's
    # own net.
    set first [expr {$left + $margin}]
    set last  [expr {$right - $margin}]
    jumper $swire $first $last $own_south_low [expr {[$core yMin] - $clear + $inset}] [list \
      [expr {$own_south_low + $pad}] [expr {$own_south_high - $pad}] \
      [expr {$low + $pad}] [expr {[$core yMin] - $clear}]]
    jumper $swire $first $last [expr {[$core yMax] + $clear - $inset}] $own_north_high [list \
      [expr {$own_north_low + $pad}] [expr {$own_north_high - $pad}] \
      [expr {[$core yMax] + $clear}] [expr {$high - $pad}]]
  }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Five TopMetal1 pins per rail on the ring's north and south sides, under
# the chip's TopMetal2 straps: VDD three north and two south, VSS two north
# and three south, alternating along each edge.
set length [ord::microns_to_dbu $::env(SUPPLY_PIN_LENGTH)]

set plan {
  north {VDD VSS VDD VSS VDD}
  south {VSS VDD VSS VDD VSS}
}
dict for {edge nets} $plan {
  set slots [llength $nets]
  for {set slot 0} {$slot < $slots} {incr slot} {
    set net [$block findNet [lindex $nets $slot]]
    set bterm [$net getBTerms]
    if {![llength $bterm]} {
      set bterm [odb::dbBTerm_create $net [$net getName]]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
    lassign [ring_side $net $edge] x0 y0 x1 y1
    # snapped to 10 nm, so that the pin's edges lie on the manufacturing
    # grid, which the PDK's pin check asks of every TopMetal1 pin
    set middle [expr {(($x0 + ($x1 - $x0) * (2 * $slot + 1) / (2 * $slots)) / 10) * 10}]
    set pin [odb::dbBPin_create [lindex $bterm 0]]
    odb::dbBox_create $pin $top1 [expr {$middle - $length / 2}] $y0 [expr {$middle + $length / 2}] $y1
    $pin setPlacementStatus FIRM
  }
}
