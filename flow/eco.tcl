# ============================================================================
# eco.tcl : last timing, slew and router repairs on the routed design
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_scenes.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTE_SIGNAL) -clock $::env(ROUTE_CLOCK)

# ----------------------------------------------------------------------------
# What is left
# ----------------------------------------------------------------------------
# The platform's view of the 64x64 SRAM gives A_DOUT a capacitance limit
# of 6.4e-14 pF, a unit slip (the kit's own view says 0.064 pF), which no
# wire meets. Those pins are left out of the count.
proc load_violations {} {
  with_output_to_variable text {report_check_types -max_capacitance -violators}
  set count 0
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line] && ![string match $::env(CAP_VIEW_FAULT) [lindex $line 0]]} {
      incr count
    }
  }
  return $count
}

proc faults {} {
  extract_for_timing
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set slew  [sta::max_slew_violation_count]
  set load  [load_violations]
  set fanout [sta::max_fanout_violation_count]
  puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
    $setup $hold $slew $load $fanout]
  expr {$setup < 0 || $hold < 0 || $slew || $load || $fanout}
}

faults
file mkdir $out/before
report_scenes $out/before

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# The tool's own repair of routed designs stands in a hook where it has
# one. Otherwise each round repairs on extracted wires, and the cells that
# it leaves as they were are locked while the new and resized ones are
# legalized, so that the routed design moves no more than it must. The
# router then reroutes only what the round touched.
if {[info exists ::env(ECO_HOOK)]} {
  # The hook's legalizer refills the gaps that a round opens with the fill
  # masters already in the design, and decap alone cannot fill every gap.
  filler_placement $::env(FILL_CELLS)
  global_connect
  source $::env(ECO_HOOK)
  # fill cells out again, decap stays
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
} else {
  for {set round 1} {$round <= $::env(ECO_ROUNDS) && [faults]} {incr round} {
    puts "eco: round $round"
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN)
    repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental

    detailed_route -output_drc $out/drc.rpt -verbose 1
  }
}

# ----------------------------------------------------------------------------
# Weak drivers on failing paths
# ----------------------------------------------------------------------------
# The repair rounds can leave a path whose driver is too small for the wire
# it drives. Each such driver, with an output slew over ECO_WEAK_SLEW, takes
# the next drive strength of its cell. The other cells stay locked while it
# is legalized, and the router reroutes what moved. The paths are those
# under 0.15 ns of slack: on one ACS path this timer read +0.127 ns where
# sign-off read -0.009 ns, more than the ECO aim allows for.
set weak_slack 0.15
proc stronger_master {master} {
  set db [ord::get_db]
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} {
    return NULL
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size} {
      set candidate [$db findMaster $stem$larger]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return NULL
}

extract_for_timing
set weak [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $weak_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
        || [get_property $pin slew_max] <= $::env(ECO_WEAK_SLEW)} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && ![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
      dict set weak [$inst getName] $inst
    }
  }
}
if {[dict size $weak]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $weak [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set swapped 0
  dict for {name inst} $weak {
    set master [stronger_master [$inst getMaster]]
    if {$master ne "NULL"} {
      puts "eco: $name [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      incr swapped
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 1
  faults
}

# ----------------------------------------------------------------------------
# Antennas and router markers
# ----------------------------------------------------------------------------
# A plain detailed_route goes on from the wires that stand and takes up
# the markers that are left; antenna repair and routing follow in turn
# while violations remain.
set passes 4
detailed_route -output_drc $out/drc.rpt -verbose 1
for {set pass 1} {$pass <= $passes && [check_antennas]} {incr pass} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -output_drc $out/drc.rpt -verbose 1
}

# Markers that the router leaves on a net of its own often stay put
# through its later passes. Those nets lose their wires and are routed
# again from their guides.
proc marked_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*srcs: net:(\S+)\s*$} $text] {
    lappend names [string map {\\ ""} $name]
  }
  lsort -unique $names
}

for {set pass 1} {$pass <= $passes} {incr pass} {
  set nets {}
  foreach name [marked_nets $out/drc.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    break
  }
  puts "eco: [llength $nets] nets with markers routed again"
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 1
}

# A net that diodes do not cure gets a buffer ahead of the gates that see
# its long wire, so that each part of the net stays short.
proc antenna_sinks {report} {
  set file [open $report]
  set found [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line - net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line - pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set found $net $pin 1
    }
  }
  close $file
  return $found
}

if {[check_antennas -report_file $out/antenna.rpt]} {
  set sinks [antenna_sinks $out/antenna.rpt]
  global_route -start_incremental
  dict for {net pins} $sinks {
    set loads [get_pins [dict keys $pins]]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]]
    lassign [$inst getLocation] x y
    puts "eco: antenna on $net, a buffer ahead of [llength $loads] pins"
    insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name antenna_split -net_name antenna_split_net
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 1
}

check_antennas -report_file $out/antenna.rpt
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def

faults
report_scenes $out
report_design_area
