# ============================================================================
# check_clock.tcl : insertion delay, skew and clk_axi balance
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set out $::env(STAGE_DIR)
file mkdir $out

if {$::env(PARASITICS) eq "extract"} {
  extract_for_timing
} else {
  estimate_parasitics -$::env(PARASITICS)
}

set results {}
proc record {ok item detail} {
  lappend ::results [list $ok $item $detail]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# clock_latency gives each clock's latency at a pin at the slow corner.
set sinks [all_registers -clock_pins]
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] 1
    regsub -all {[][]} [$inst getName] {\\&} pattern
    foreach pin [get_pins -of_objects [get_cells $pattern]] {
      if {[string match *CLK [get_name $pin]]} {
        lappend sinks $pin
      }
    }
  }
}

set unique [dict create]
foreach pin $sinks {
  dict set unique [get_full_name $pin] $pin
}
set sinks [dict values $unique]

set table [open $out/latency.tsv w]
puts $table [join {clock pin kind latency_ns} \t]
set arrivals [dict create]
set unclocked {}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[dict exists $macros [string map {\\ ""} [get_full_name $cell]]] ? "macro" : "register"}]
  set found [clock_latency $pin]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock time} $found {
    dict lappend arrivals $clock [list $time $kind [get_full_name $pin]]
    puts $table [join [list $clock [get_full_name $pin] $kind [format %.4f $time]] \t]
  }
}
close $table

record [expr {![llength $unclocked]}] "clocked sinks" \
  "[llength $unclocked] register or macro clock pins without a clock[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
proc spread {entries} {
  set times [lmap entry $entries {lindex $entry 0}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

foreach clock $::env(CLOCK_PORTS) {
  if {![dict exists $arrivals $clock]} {
    record 0 "insertion $clock" "no sink reached"
    continue
  }
  set entries [dict get $arrivals $clock]
  lassign [spread $entries] low high mean
  set latest [lindex [lsort -real -index 0 $entries] end]
  set macro_pins [llength [lsearch -all -index 1 $entries macro]]
  set detail [format "%d sinks (%d macro pins), latest %.3f ns at %s, earliest %.3f ns, skew %.3f ns" \
    [llength $entries] $macro_pins $high [lindex $latest 2] $low [expr {$high - $low}]]
  if {$clock eq "clk_core"} {
    record [expr {$high <= $::env(INSERTION_LIMIT)}] "insertion $clock" \
      "$detail, limit $::env(INSERTION_LIMIT) ns"
  } else {
    record 1 "insertion $clock" "$detail (information)"
  }
}

# SRAM clock pins against the mean register arrival of clk_core
if {[dict exists $arrivals clk_core]} {
  set registers [lsearch -all -inline -index 1 [dict get $arrivals clk_core] register]
  lassign [spread $registers] - - mean
  set early {}
  foreach entry [lsearch -all -inline -index 1 [dict get $arrivals clk_core] macro] {
    lappend early [expr {$mean - [lindex $entry 0]}]
  }
  if {[llength $early]} {
    record 1 "macro clock pins" [format "%.3f to %.3f ns before the mean register arrival of %.3f ns (information)" \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $mean]
  }
}

# ----------------------------------------------------------------------------
# clk_axi against clk_core at the crossing registers
# ----------------------------------------------------------------------------
set axi_cells [all_registers -clock clk_axi -cells]
set core_names [dict create]
foreach cell [all_registers -clock clk_core -cells] {
  dict set core_names [get_full_name $cell] 1
}
set crossing [dict create]
foreach pin [fanout_endpoints [get_pins -of_objects $axi_cells -filter "direction == output"]] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $core_names $name]} {
    dict set crossing $name 1
  }
}
set core_times {}
foreach name [dict keys $crossing] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
    lappend core_times [dict get [clock_latency $pin] clk_core]
  }
}
set axi_times [lmap entry [dict get $arrivals clk_axi] {lindex $entry 0}]
if {[llength $core_times] && [llength $axi_times]} {
  set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
  set axi_mean  [expr {[tcl::mathop::+ {*}$axi_times] / [llength $axi_times]}]
  set gap [expr {$axi_mean - $core_mean}]
  record [expr {abs($gap) <= $::env(BALANCE_LIMIT)}] "clk_axi balance" \
    [format "clk_axi mean %.3f ns, clk_core mean %.3f ns at %d crossing registers, gap %+.3f ns, limit %.2f ns" \
      $axi_mean $core_mean [llength $core_times] $gap $::env(BALANCE_LIMIT)]
} else {
  record 0 "clk_axi balance" "no crossing registers found"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set misses 0
set report [open $out/check_clock.txt w]
foreach result $results {
  lassign $result ok item detail
  set line "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  puts $line
  puts $report $line
  incr misses [expr {!$ok}]
}
set summary "[expr {[llength $results] - $misses}] passed, $misses failed"
puts $summary
puts $report $summary
close $report
if {$misses} {
  exit 1
}
