# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM capture registers
# ----------------------------------------------------------------------------
# Each read-data pin drives one capture register, and the macro's
# clock-to-output leaves no time for wire between them. Each such register
# is placed in the rows in front of its pin, beyond the keep-out, packed
# west to east over up to four rows, and held there through global
# placement.
set keep   [ord::microns_to_dbu $::env(KEEPOUT_PIN)]
set rows   [$block getRows]
set placed 0

# rows in front of a macro's pin edge, nearest first
proc front_rows {box edge} {
  global rows keep
  set found {}
  foreach row $rows {
    set rbox [$row getBBox]
    if {[$rbox xMin] > [$box xMin] || [$rbox xMax] < [$box xMax]} {
      continue
    }
    if {$edge eq "south" && [$rbox yMax] <= [$box yMin] - $keep} {
      lappend found [list [expr {[$box yMin] - [$rbox yMax]}] $row]
    } elseif {$edge eq "north" && [$rbox yMin] >= [$box yMax] + $keep} {
      lappend found [list [expr {[$rbox yMin] - [$box yMax]}] $row]
    }
  }
  lmap pair [lrange [lsort -integer -index 0 $found] 0 3] {lindex $pair 1}
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set edge [expr {[$macro getOrient] eq "MX" ? "north" : "south"}]
  set captures {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sinks [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "D"} {
      continue
    }
    set register [[lindex $sinks 0] getInst]
    if {[[$register getMaster] isBlock] || [$register getPlacementStatus] eq "FIRM"} {
      continue
    }
    lappend captures [list [[$iterm getBBox] xCenter] $register]
  }
  set front [front_rows [$macro getBBox] $edge]
  if {![llength $front] || ![llength $captures]} {
    continue
  }
  set ends [lrepeat [llength $front] 0]
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture x register
    set width [[$register getMaster] getWidth]
    set site  [[[lindex $front 0] getSite] getWidth]
    set chosen -1
    for {set k 0} {$k < [llength $front]} {incr k} {
      set origin [[[lindex $front $k] getBBox] xMin]
      set want [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
      if {$want >= [lindex $ends $k]} {
        set chosen $k
        break
      }
    }
    if {$chosen < 0} {
      set chosen [lsearch -exact $ends [tcl::mathfunc::min {*}$ends]]
      set want [lindex $ends $chosen]
    }
    set row [lindex $front $chosen]
    $register setOrient [$row getOrient]
    $register setLocation $want [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    lset ends $chosen [expr {$want + $width}]
    incr placed
  }
}
puts "capture registers placed in front of their macros: $placed"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ----------------------------------------------------------------------------
# Density limit over the ACS array
# ----------------------------------------------------------------------------
# The 64 add-compare-select units close in one cycle and are wired all to
# all through the trellis, so the placer packs them tight beside the
# survivor banks, and global routing overflowed there. The first placement
# shows where the array lands: the box that holds the middle of its
# registers gets a density limit, and placement goes on from there.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $::env(ACS_REGISTERS) [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] < 100} {
  error "global_place.tcl: only [llength $xs] registers match $::env(ACS_REGISTERS)"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low  [expr {int($::env(ACS_SHARE_OUT) * [llength $xs])}]
set high [expr {[llength $xs] - 1 - $low}]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu $::env(ACS_MARGIN)]
set box [list [expr {max([$core xMin], [lindex $xs $low] - $margin)}] \
              [expr {max([$core yMin], [lindex $ys $low] - $margin)}] \
              [expr {min([$core xMax], [lindex $xs $high] + $margin)}] \
              [expr {min([$core yMax], [lindex $ys $high] + $margin)}]]
set blockage [odb::dbBlockage_create $block {*}$box]
$blockage setMaxDensity $::env(ACS_DENSITY)
puts "ACS array: density limit $::env(ACS_DENSITY)% over [lmap v $box {ord::dbu_to_microns $v}] um"

# ----------------------------------------------------------------------------
# Density limit east of the survivor banks
# ----------------------------------------------------------------------------
# The rows between the survivor banks' east keep-out and the core's east
# edge are the only way past the banks on Metal2 and Metal4, and the via
# stacks under a TopMetal1 strap there leave 12 vertical tracks a gcell.
# Filled to 80% they overflowed at global route, so they get a limit.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(SURVIVOR_BANKS) [$inst getName]]} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 3} {
  error "global_place.tcl: [llength $banks] survivor banks match $::env(SURVIVOR_BANKS), not 3"
}
set band [list [expr {[tcl::mathfunc::max {*}[lmap b $banks {$b xMax}]] + [ord::microns_to_dbu $::env(KEEPOUT_OTHER)]}] \
               [tcl::mathfunc::min {*}[lmap b $banks {$b yMin}]] \
               [$core xMax] \
               [tcl::mathfunc::max {*}[lmap b $banks {$b yMax}]]]
set blockage [odb::dbBlockage_create $block {*}$band]
$blockage setMaxDensity $::env(EAST_BAND_DENSITY)
puts "survivor banks: density limit $::env(EAST_BAND_DENSITY)% over [lmap v $band {ord::dbu_to_microns $v}] um"

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/$::env(DESIGN).odb
