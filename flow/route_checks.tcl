# ============================================================================
# route_checks.tcl : constraints, supplies, macros and wires of a stage
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set table [open $out/route_checks.tsv w]
puts $table [join {item count first} \t]
proc note {item count {first -}} {
  puts $::table [join [list $item $count $first] \t]
  puts "route check $item: $count"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach mode $::env(REPORT_MODES) {
  set_mode $mode
  with_output_to_variable text {check_setup -verbose}
  set file [open $out/check_setup.$mode.rpt w]
  puts $file $text
  close $file
  # An input port that nothing reads is listed as an unconstrained
  # endpoint; such ports are counted apart.
  set open_ends {}
  set unread {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
      lappend unread $name
    } else {
      lappend open_ends $name
    }
  }
  note check_setup/$mode [llength $open_ends] [lindex $open_ends 0]
  note unread_inputs/$mode [llength $unread] [lindex $unread 0]
}
set_mode func

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supply 0
set first -
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      set first [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
note open_supply_pins $open_supply $first
foreach net {VDD VSS} {
  note grid/$net [catch {check_power_grid -net $net}]
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
note placement [catch {check_placement -verbose -report_file_name $out/check_placement.rpt}]
set loose 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    incr loose
  }
}
note macros_not_fixed $loose

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
set unrouted 0
set first -
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    set first [$net getName]
  }
}
note unrouted_nets $unrouted $first

close $table
