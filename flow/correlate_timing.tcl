# ============================================================================
# correlate_timing.tcl : worst setup endpoints on the flow's extraction
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out   $::env(STAGE_DIR)
set count $::env(CORRELATION_ENDPOINTS)
file mkdir $out

extract_for_timing

# ----------------------------------------------------------------------------
# Worst endpoints of each mode at the slow corner
# ----------------------------------------------------------------------------
# Each path group gives its worst endpoints; an endpoint that two groups
# share keeps its worse slack. Names are written as the timer gives them.
foreach mode $::env(CORRELATION_MODES) {
  set scene ${mode}_slow
  set worst [dict create]
  foreach end [find_timing_paths -path_delay max -scene $scene -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set pin   [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 0] <= $slack} {
      continue
    }
    dict set worst $pin [list $slack [get_property $end arrival] [get_property $end required] \
      [get_full_name [get_property $end startpoint]]]
  }

  set rows {}
  dict for {pin values} $worst {
    lappend rows [list $pin {*}$values]
  }
  set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
  if {[llength $rows] < $count} {
    puts "correlate: $scene has [llength $rows] endpoints, $count asked"
    exit 1
  }

  set table [open $out/flow_$scene.tsv w]
  puts $table [join {endpoint slack_ns arrival_ns required_ns startpoint} \t]
  foreach row $rows {
    lassign $row pin slack arrival required start
    puts $table [join [list $pin [format %.4f $slack] [format %.4f $arrival] [format %.4f $required] $start] \t]
  }
  close $table
  puts [format "correlate: %s, %d endpoints, worst %.4f ns at %s" $scene $count \
    [lindex $rows 0 1] [lindex $rows 0 0]]

  # the worst paths in sign-off's own report format, for a stage-by-stage look
  report_checks -path_delay max -scene $scene -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 4 > $out/flow_$scene.setup.rpt
}
