# ============================================================================
# report_scenes.tcl : setup and hold of every mode and corner
# ============================================================================

# Writes timing.tsv with one line a scene and the worst paths of each scene
# into paths/, then prints the summary.
proc report_scenes {out} {
  file mkdir $out/paths
  set summary [open $out/timing.tsv w]
  puts $summary [join {scene setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} \t]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set line [list $name]
    foreach kind {max min} {
      lappend line [format %.3f [worst_slack -$kind -scene $scene]]
      lappend line [format %.3f [total_negative_slack -$kind -scene $scene]]
    }
    puts $summary [join $line \t]
    puts "timing $name: setup WNS [lindex $line 1] TNS [lindex $line 2], hold WNS [lindex $line 3] TNS [lindex $line 4]"
    report_checks -path_delay max -scene $scene -group_path_count $::env(REPORT_PATHS) \
      -format end > $out/paths/$name.setup_ends.rpt
    report_checks -path_delay max -scene $scene -group_path_count 2 \
      -fields {slew capacitance fanout} -digits 3 > $out/paths/$name.setup_paths.rpt
    report_checks -path_delay min -scene $scene -group_path_count $::env(REPORT_PATHS) \
      -format end > $out/paths/$name.hold_ends.rpt
    report_checks -path_delay min -scene $scene -group_path_count 2 -digits 3 > $out/paths/$name.hold_paths.rpt
  }
  close $summary
}
