# ============================================================================
# eco_route.tcl : route a metal ECO's changed nets, all else held
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# The trimmed DEF of the edit step: changed nets keep only the wire that
# still serves them.
read_def $::env(ECO_TRIMMED_DEF)

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set changed {}
set file [open $::env(ECO_CHANGES)]
gets $file
while {[gets $file line] >= 0} {
  lappend changed [lindex [split $line \t] 0]
}
close $file

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# The router moves routed neighbours to make way. Every other net becomes
# a special net, its wire shapes special wires of the same boxes and vias,
# so that the router neither routes nor moves them.
set item  [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_wire {net {skip {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $::item begin $wire
  set index -1
  while {[$::item next $::shape]} {
    if {[incr index] in $skip} {
      continue
    }
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$::shape xMin] - [$via_box xMin]}] \
        [expr {[$::shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
        [$::shape xMax] [$::shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  hold_wire $net
  $net setSpecial
  incr held
}

# ----------------------------------------------------------------------------
# Legs
# ----------------------------------------------------------------------------
# The router reroutes a net's own wire as it sees fit, the held layers
# too. A changed net that keeps wire is therefore held like the others,
# and what it still needs is routed as a leg: a net of its own with the
# new pins and, as pins, the start boxes on the kept wire that the trim
# step chose. The legs' wiring is added to the kept wire afterwards.
set legs [dict create]
set file [open $::env(ECO_LEGS)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict lappend legs [lindex $fields 1] [lrange $fields 0 0] [lrange $fields 2 end]
}
close $file

set routed {}
set leg_of [dict create]
set number 0
foreach name $changed {
  set net [$block findNet $name]
  if {[dict exists $legs $name]} {
    set leg [odb::dbNet_create $block eco_leg_$number]
    set skip {}
    foreach {kind fields} [dict get $legs $name] {
      if {$kind eq "pin"} {
        set pin [lindex $fields 0]
        set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
        set iterm [$inst findITerm [lindex [split $pin /] end]]
        $iterm disconnect
        $iterm connect $leg
      } else {
        lassign $fields statement layer x1 y1 x2 y2 side
        lappend skip $statement
        set bterm [odb::dbBTerm_create $leg eco_leg_${number}_[llength [$leg getBTerms]]]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
      }
    }
    puts "eco: $name routed as eco_leg_$number from [llength [$leg getBTerms]] start boxes"
    dict set leg_of $name eco_leg_$number
    lappend routed eco_leg_$number
    incr number
  } elseif {[$net getWire] eq "NULL"} {
    lappend routed $name
    continue
  } else {
    set skip {}
  }
  hold_wire $net $skip
  $net setSpecial
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_SIGNAL) -clock $::env(ROUTE_CLOCK)
source $::env(ECO_PROCS)
eco_net_layers $routed $::env(ECO_LAYERS)

global_route -guide_file $out/route.guide
# Markers here are mostly the split's own: a leg's start pin abuts its
# held net, which lacks the start wire. The spliced design is checked.
detailed_route -output_drc $out/drc.rpt -verbose 1

# Only the changed nets' wiring is taken from here. The held nets' special
# wires include patches of odd size, which neither the database nor a DEF
# can hold, so they go before both are written.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net isSpecial]} {
    $net clearSpecial
  }
}
foreach name $routed {
  foreach bterm [[$block findNet $name] getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}
set file [open $out/legs.tsv w]
dict for {name leg} $leg_of {
  puts $file "$name\t$leg"
}
close $file
write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
