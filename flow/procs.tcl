# ============================================================================
# procs.tcl : steps whose commands differ from tool to tool
# ============================================================================

# Each step is written here in OpenROAD's commands. A tool's hook
# (PNR_PROCS) may give its own version of any of them.

# clock trees of every clock
proc build_clock_trees {} {
  clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUFFERS)
}

# the technology's resistance of each cut layer, for extraction
proc technology_cuts {} {
  dict for {name ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

# extracted parasitics of the routed wires, handed to the timer
proc extract_for_timing {} {
  technology_cuts
  set spef [file join $::env(STAGE_DIR) extracted.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# data endpoints that pins reach, and start points that reach pins
proc fanout_endpoints {pins} {
  all_fanout -from $pins -endpoints_only -flat
}

proc fanin_startpoints {pins} {
  all_fanin -to $pins -startpoints_only -flat
}

# {clock latency} of the clocks at a clock pin at the slow corner in the
# mission mode, derates included: the latest rising arrival less the time
# of the source edge, so that a register behind an inverted clock counts
# from the falling edge
proc clock_latency {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 4 $pin}
  set found [dict create]
  foreach line [split $text \n] {
    if {[scan $line "(%s %1s) r %f:%f" clock edge early late] != 4} {
      continue
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set start [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
    dict set found $clock [expr {$late - $start}]
  }
  return $found
}

if {[info exists ::env(PNR_PROCS)]} {
  source $::env(PNR_PROCS)
}
