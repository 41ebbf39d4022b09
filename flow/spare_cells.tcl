# ============================================================================
# spare_cells.tcl : tied-off spare groups on a grid
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_scenes.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Group size
# ----------------------------------------------------------------------------
# Spares are counted against the logic instances, without fill, decap,
# antenna diodes and ties. The grid takes the pitch that divides the core
# evenly without passing SPARE_PITCH.
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match *tie* [$master getName]]} {
    continue
  }
  incr logic
}
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines   [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x  [expr {[$core dx] / $columns}]
set step_y  [expr {[$core dy] / $lines}]
set groups  [expr {$columns * $lines}]
set recipe  $::env(SPARE_GROUP)
set wanted  [expr {int(ceil($::env(SPARE_SHARE) / 100.0 * $logic))}]
set copies  [expr {int(ceil(double($wanted) / ($groups * [llength $recipe])))}]
puts "spares: $logic logic instances, $groups groups on a $columns x $lines grid of [ord::dbu_to_microns $step_x] x [ord::dbu_to_microns $step_y] um, recipe x $copies"

# ----------------------------------------------------------------------------
# Sites for the groups
# ----------------------------------------------------------------------------
# A grid point inside a macro, a keep-out or a gap between rows moves to
# the nearest row, at least the half width of a group from its ends, where
# the legalizer then finds room.
set rows [$block getRows]
set reach [ord::microns_to_dbu 40]
proc nearest_row {x y} {
  global rows reach
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set px [expr {max([$box xMin] + $reach, min($x, [$box xMax] - $reach))}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $px $py [$row getOrient]]
    }
  }
  lrange $best 1 3
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Spare flip-flops hang on clk_core, so that the tree reaches them and
# the timer sees them clocked; their data and reset inputs are tied.
set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set fanout     $::env(SPARE_TIE_FANOUT)
set table [open $out/spares.tsv w]
puts $table [join {group grid_x_um grid_y_um x_um y_um cells} \t]
set count 0
set ties 0
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set group "$::env(SPARE_PREFIX)${column}_${line}"
    set gx [expr {[$core xMin] + $step_x * $column + $step_x / 2}]
    set gy [expr {[$core yMin] + $step_y * $line + $step_y / 2}]
    lassign [nearest_row $gx $gy] x y orient

    set inputs {}
    set held {}
    set flops {}
    set cells 0
    set offset 0
    for {set copy 0} {$copy < $copies} {incr copy} {
      foreach name $recipe {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${group}_$cells]
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getName] eq $::env(SPARE_CLOCK_PIN)} {
            $iterm connect $clock
          } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        if {[regexp "^$::env(SPARE_FLOPS)\$" $name]} {
          lappend flops $inst
        } else {
          lappend held $inst
        }
        incr cells
      }
    }

    # every input on a tie cell, a few pins to each
    for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
      set tie [odb::dbInst_create $block $tie_master ${group}_tie$ties]
      $tie setOrient $orient
      $tie setLocation [expr {$x + $offset}] $y
      $tie setPlacementStatus PLACED
      set offset [expr {$offset + [$tie_master getWidth]}]
      set net [odb::dbNet_create $block ${group}_low$ties]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] {
        $iterm connect $net
      }
      lappend held $tie
      $net setDoNotTouch 1
      incr ties
    }
    # centre the group on its grid point, on the site grid
    set site  [[[lindex $rows 0] getSite] getWidth]
    set shift [expr {($offset / 2 / $site) * $site}]
    foreach inst [concat $held $flops] {
      lassign [$inst getLocation] ix iy
      $inst setLocation [expr {$ix - $shift}] $iy
    }

    # The tree builder refuses flip-flops under dont_touch, so only the
    # gates and ties are held.
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    incr count $cells
    puts $table [join [list $group [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $cells] \t]
  }
}
close $table
puts [format "spares: %d cells and %d ties in %d groups, %.2f%% of %d logic instances" \
  $count $ties $groups [expr {100.0 * $count / $logic}] $logic]

global_connect
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt

estimate_parasitics -placement
report_scenes $out

write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
