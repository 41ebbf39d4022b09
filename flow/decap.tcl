# ============================================================================
# decap.tcl : decap cells spread along every row
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Free stretches of each row
# ----------------------------------------------------------------------------
# Standard cells are one row high and macros stand outside the rows, so
# each cell is filed under the row that its origin lies on.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Keep-outs beyond the cut rows stand as placement blockages.
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------
# Walking each row west to east, decap is owed for DECAP_SHARE of the row
# length passed and laid in the next free stretch, so it spreads evenly and
# a crowded stretch is made up right after. The debt carries on from row to
# row.
set large [$db findMaster $::env(DECAP_LARGE)]
set small [$db findMaster $::env(DECAP_SMALL)]
set share [expr {$::env(DECAP_SHARE) / 100.0}]
set owed 0.0
set added 0
set decap_area 0
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
  set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach keepout $keepouts {
    if {[$keepout yMin] < [$box yMax] && [$keepout yMax] > $y} {
      lappend cells [list [$keepout xMin] [$keepout xMax]]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  lappend cells [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach cell $cells {
    lassign $cell start end
    set start [expr {min(max($start, [$box xMin]), [$box xMax])}]
    set end   [expr {min(max($end, [$box xMin]), [$box xMax])}]
    set owed [expr {$owed + $share * max(0, $start - $x)}]
    while {$owed >= [$small getWidth] && $start - $x >= [$small getWidth]} {
      set master [expr {$owed >= [$large getWidth] && $start - $x >= [$large getWidth] ? $large : $small}]
      set inst [odb::dbInst_create $block $master $::env(DECAP_PREFIX)$added]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set width [$master getWidth]
      set x [expr {$x + $width}]
      set owed [expr {$owed - $width}]
      set decap_area [expr {$decap_area + $width * [$master getHeight]}]
      incr added
    }
    set owed [expr {$owed + $share * max(0, $end - max($start, $x))}]
    set x [expr {max($x, $end)}]
  }
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "decap: %d cells, %.0f um2, %.2f%% of %.0f um2 of rows" $added \
  [expr {$decap_area / $um2}] [expr {100.0 * $decap_area / $row_area}] [expr {$row_area / $um2}]]

# ----------------------------------------------------------------------------
# Crowded tiles
# ----------------------------------------------------------------------------
# Rows packed full, as in front of the SRAM pins, get no decap from the
# walk. Every tile of half the window's side that holds rows must hold a
# decap cell, so that every window does: the tile takes one in its widest
# free stretch, or else in the middle of its longest row, where the
# legalizer then makes room.
set tile [ord::microns_to_dbu [expr {$::env(DECAP_WINDOW) / 2.0}]]
set core [$block getCoreArea]
set holding [dict create]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  if {[string match $::env(DECAP_PREFIX)* [$inst getName]]} {
    set key [list [expr {([$box xCenter] - [$core xMin]) / $tile}] [expr {([$box yCenter] - [$core yMin]) / $tile}]]
    dict set holding $key 1
  }
}

# {row x0 x1} stretches of each tile's rows, with their free stretches
set stretches [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach keepout $keepouts {
    if {[$keepout yMin] < [$box yMax] && [$keepout yMax] > $y} {
      lappend cells [list [$keepout xMin] [$keepout xMax]]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set line [expr {([$box yCenter] - [$core yMin]) / $tile}]
  set first [expr {([$box xMin] - [$core xMin]) / $tile}]
  set last  [expr {([$box xMax] - 1 - [$core xMin]) / $tile}]
  for {set column $first} {$column <= $last} {incr column} {
    set x0 [expr {max([$box xMin], [$core xMin] + $column * $tile)}]
    set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $tile)}]
    set widest {0 0}
    set x $x0
    foreach cell [concat $cells [list [list $x1 $x1]]] {
      lassign $cell start end
      set start [expr {min(max($start, $x0), $x1)}]
      if {$start - $x > [lindex $widest 1] - [lindex $widest 0]} {
        set widest [list $x $start]
      }
      set x [expr {max($x, min($end, $x1))}]
    }
    dict lappend stretches [list $column $line] [list $row $x0 $x1 {*}$widest]
  }
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set forced 0
set added_tiles 0
dict for {key rows} $stretches {
  if {[dict exists $holding $key]} {
    continue
  }
  set longest {}
  set roomiest {}
  foreach entry $rows {
    lassign $entry - x0 x1 free0 free1
    if {![llength $longest] || $x1 - $x0 > [lindex $longest 2] - [lindex $longest 1]} {
      set longest $entry
    }
    if {![llength $roomiest] || $free1 - $free0 > [lindex $roomiest 4] - [lindex $roomiest 3]} {
      set roomiest $entry
    }
  }
  lassign $longest row x0 x1
  if {$x1 - $x0 < [$small getWidth]} {
    continue
  }
  lassign $roomiest free_row - - free0 free1
  set origin [[$free_row getBBox] xMin]
  set free0 [expr {$origin + (($free0 - $origin + $site - 1) / $site) * $site}]
  if {$free1 - $free0 >= [$small getWidth]} {
    set row $free_row
    set x $free0
  } else {
    set x [expr {[[$row getBBox] xMin] + ((($x0 + $x1) / 2 - [[$row getBBox] xMin]) / $site) * $site}]
    incr forced
  }
  set inst [odb::dbInst_create $block $small $::env(DECAP_PREFIX)$added]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  set decap_area [expr {$decap_area + [$small getWidth] * [$small getHeight]}]
  incr added
  incr added_tiles
}
puts "decap: $added_tiles tiles without decap took one, $forced of them in full rows"
if {$forced} {
  detailed_placement
}
puts [format "decap: %d cells, %.2f%% of the rows in all" $added [expr {100.0 * $decap_area / $row_area}]]

# The repair rounds on the routed design take spacer cells out where they
# need room, decap included: a run lost 111 of them, FIRM and dont_touch
# notwithstanding. Locked decap stays.
foreach inst [$block getInsts] {
  if {[string match $::env(DECAP_PREFIX)* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

global_connect
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
