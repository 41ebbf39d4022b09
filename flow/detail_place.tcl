# ============================================================================
# detail_place.tcl : design repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out $::env(STAGE_DIR)

# Capture registers held in front of their macros may now be sized and
# legalized with the rest.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# synchronizer stages side by side
# Global placement pulls a second stage towards its loads, far from its
# first stage. Each second stage is put next to its first and legalized
# with the rest.
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
      lassign [$inst getLocation] x y
      [$iterm getInst] setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    }
  }
}

# port buffers
# Every data port meets one buffer beside its pin. The buffering command
# leaves out inputs under case analysis, which get theirs one by one; the
# clock ports get the root buffers of their trees.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
      [lsearch -exact $::env(CLOCK_PORTS) [$bterm getName]] >= 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match $::env(PORT_BUFFER) [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location [list $x $y] \
    -buffer_name port_buf -net_name port_net
}

# The scan enable reaches every scan register; repair builds its buffer
# tree along with the other fanout, slew and load faults. Design repair
# keeps the same slew margin as after the clock tree, because a long net
# left on one driver (2.6 ns of slew at the LLR banks' write enables) costs
# more setup than timing repair wins back. Rebuffering can leave such a
# net, so design repair runs again after it.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)

if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup
  repair_design -slew_margin $::env(SLEW_MARGIN)
}

# The legalizer takes a partial blockage for a full one, so the west band's
# density limit acts in global placement alone and is dropped here.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v
