# ============================================================================
# check_models.tcl : port slack of the block, flat or as its model
# ============================================================================

set corner $::env(MODEL_CORNER)
set mode   $::env(MODEL_MODE)
set role   $::env(MODEL_ROLE)
set views  $::env(VIEWS_DIR)
set out    $::env(STAGE_DIR)
set design $::env(DESIGN)
set stem   $out/$role.$mode.$corner

set_thread_count $::env(THREADS)
file mkdir $out

set cell_libs [dict create slow $::env(SLOW_LIB) typ $::env(TYP_LIB) fast $::env(FAST_LIB)]
set macro_libs [dict create slow $::env(MACRO_SLOW_LIBS) typ $::env(MACRO_TYP_LIBS) fast $::env(MACRO_FAST_LIBS)]

# worst setup and hold slack at each port that is no clock source
proc write_port_slack {path} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set table [open $path w]
  puts $table [join {port direction setup_ns hold_ns} \t]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $sources} {
      continue
    }
    set object [get_ports $port]
    puts $table [join [list $port [get_property $object direction] \
      [get_property $object slack_max] [get_property $object slack_min]] \t]
  }
  puts $table end
  close $table
}

# ----------------------------------------------------------------------------
# Flat: final netlist with the views' parasitics
# ----------------------------------------------------------------------------
if {$role eq "flat"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib [list [dict get $cell_libs $corner] {*}[dict get $macro_libs $corner]] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.$corner.spef

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $stem.sdc
  write_port_slack $stem.ports.tsv

  # Without clock reconvergence pessimism removal: the credit for the tree
  # that a port path shares with its budget's reference pin cannot reach a
  # model, whose reference register at the chip is off the block's tree.
  set sta_crpr_enabled 0
  write_port_slack $stem.ports_uncredited.tsv
  set sta_crpr_enabled 1

  # Arrival of each budget's reference pin, late and early, for the
  # wrapper's port delays. The pins are read from the constraints as
  # written, since the constraints may move a budget off at_mean_arrival's
  # own choice.
  set source [open $stem.sdc]
  set written [split [read $source] \n]
  close $source
  set table [open $stem.reference.tsv w]
  puts $table [join {clock pin late_ns early_ns} \t]
  foreach clock [all_clocks] {
    set labels {}
    foreach line $written {
      if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> owner label]
          && $owner eq [get_name $clock]} {
        lappend labels $label
      }
    }
    set labels [lsort -unique $labels]
    if {[llength $labels] != 1} {
      puts "check_models: [get_name $clock] has [llength $labels] reference pins in $stem.sdc, one expected"
      exit 1
    }
    set pin [get_pins [lindex $labels 0]]
    if {[llength $pin] != 1} {
      puts "check_models: the reference pin [lindex $labels 0] names [llength $pin] pins"
      exit 1
    }
    puts $table [join [list [get_name $clock] [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
  puts $table end
  close $table

  # The least period of clk_core from its own register paths, as the
  # model counts it: port paths and other clocks are cut first.
  set clocks [all_clocks]
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        set_false_path -from $from -to $to
      }
    }
  }
  set_false_path -from [all_inputs]
  set_false_path -to [all_outputs]
  set worst [lindex [find_timing_paths -path_delay max -to [get_clocks clk_core] -sort_by_slack] 0]
  set table [open $stem.period.tsv w]
  puts $table [join {clock period_ns slack_ns startpoint endpoint} \t]
  puts $table [join [list clk_core [get_property [get_clocks clk_core] period] [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
  puts $table end
  close $table
  exit 0
}

# ----------------------------------------------------------------------------
# Model: the model's cell in a wrapper, under the flat run's constraints
# ----------------------------------------------------------------------------
read_liberty [dict get $cell_libs $corner]
read_liberty $::env(MODEL_LIB)
read_verilog $out/wrapper.v
link_design ${design}_wrapper

# The model's checks hold the block's derates and its clock-to-output arcs
# do not, so the constraints' derates apply to the model as to any cell.
read_sdc $stem.sdc
write_port_slack $stem.ports.tsv
