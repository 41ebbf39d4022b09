# ============================================================================
# eco_edit.tcl : edit list of a metal ECO on the final database
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
# Tab-separated rows of action, instance, pin and net. Rows may leave the
# unused fields empty or drop them.
proc read_edits {path} {
  set file [open $path]
  set edits {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set fields {}
    foreach field [split $line \t] {
      if {[string trim $field] ne ""} {
        lappend fields [string trim $field]
      }
    }
    if {![llength $fields] || [lindex $fields 0] eq "action"} {
      continue
    }
    set action [lindex $fields 0]
    set expected [dict get {net_create 2 disconnect 3 connect 4} $action]
    if {[llength $fields] != $expected} {
      error "eco: line $number of $path has [llength $fields] fields for $action"
    }
    lappend edits $fields
  }
  close $file
  return $edits
}

proc find_iterm {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# pins of a net as INSTANCE/PIN
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set edits [read_edits $::env(ECO_EDITS)]

# nets before the edits, by name
set touched [dict create]
foreach edit $edits {
  lassign $edit action inst_name pin net_name
  if {$action eq "net_create"} {
    continue
  }
  set net [[find_iterm $block $inst_name $pin] getNet]
  if {$action eq "connect"} {
    set net [$block findNet $net_name]
  }
  if {$net ne "NULL"} {
    dict set touched [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Spares and their tie nets are dont_touch, which refuses a pin change.
# The mark is lifted for the edits and set again after them.
set held {}
foreach edit $edits {
  lassign $edit action inst_name pin
  if {$action ne "net_create"} {
    set iterm [find_iterm $block $inst_name $pin]
    foreach object [list [$iterm getInst] [$iterm getNet]] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
  }
}

set created {}
foreach edit $edits {
  lassign $edit action first pin net_name
  switch $action {
    net_create {
      if {[$block findNet $first] ne "NULL"} {
        error "eco: net $first exists"
      }
      odb::dbNet_create $block $first
      lappend created $first
      dict set touched $first {}
    }
    disconnect {
      set iterm [find_iterm $block $first $pin]
      if {[$iterm getNet] eq "NULL"} {
        error "eco: $first/$pin is not connected"
      }
      $iterm disconnect
    }
    connect {
      set iterm [find_iterm $block $first $pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: no net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "eco: $first/$pin is still on [[$iterm getNet] getName]"
      }
      $iterm connect $net
    }
  }
}
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}
puts "eco: [llength $edits] edits, [llength $created] new nets, [dict size $touched] nets changed"

# ----------------------------------------------------------------------------
# Changed nets, their wires and pins
# ----------------------------------------------------------------------------
# One row a wire shape in the order of the DEF's routing statements, and
# one a pin shape: kept (on the net before and after), new, or gone (left
# the net). The trim step reads them.
proc write_box {file fields layer rect} {
  puts $file [join [list {*}$fields [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
}

set changes [open $out/changes.tsv w]
puts $changes [join {net pins_before pins_after} \t]
set shapes [open $out/shapes.tsv w]
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
dict for {name before} $touched {
  set net [$block findNet $name]
  set after [net_pins $net]
  puts $changes [join [list $name [join $before " "] [join $after " "]] \t]

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $item begin $wire
    set index 0
    while {[$item next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set via_box [$via getBBox]
        set x [expr {[$shape xMin] - [$via_box xMin]}]
        set y [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$via getBoxes] {
          puts $shapes [join [list wire $name $index [$via getName] [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] \t]
        }
      } else {
        puts $shapes [join [list wire $name $index - [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
      }
      incr index
    }
  }

  set kinds [dict create]
  foreach pin $after {
    dict set kinds $pin [expr {$pin in $before ? "kept" : "new"}]
  }
  foreach pin $before {
    if {$pin ni $after} {
      dict set kinds $pin gone
    }
  }
  dict for {pin kind} $kinds {
    if {[string first / $pin] < 0} {
      continue
    }
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set iterm [find_iterm $block $inst_name [lindex [split $pin /] end]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      write_box $shapes [list pin $name $kind $pin] $layer $rect
    }
  }
}
close $changes
close $shapes

# dont_touch marks, which a DEF does not carry
set marks [open $out/dont_touch.tsv w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $marks "instance\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $marks "net\t[$net getName]"
  }
}
close $marks

write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
