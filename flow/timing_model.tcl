# ============================================================================
# timing_model.tcl : Liberty model of the block at one corner and mode
# ============================================================================

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set out    $::env(STAGE_DIR)
set design $::env(DESIGN)

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# This corner's libraries alone: with several loaded, a model takes the
# clock-to-output of the slowest.
set libraries [dict create \
  slow [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] \
  typ  [list $::env(TYP_LIB)  {*}$::env(MACRO_TYP_LIBS)] \
  fast [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}

read_db $::env(STAGE_IN)

# The constraints without set_driving_cell, which the model would count
# into every arc from an input.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
file mkdir $out/work
set sdc [open $out/work/$design.model.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc $line
  }
}
close $sdc

# The clock's minimum_period is its period less the worst setup slack of
# its own register paths, so it follows these parasitics (sign-off's
# extraction, scaled as sign-off scales it).
read_spef $out/$design.$corner.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $out/work/$design.model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_${mode}_$corner $out/work/$design.$mode.$corner.lib

# early insertion to the register behind each reset pin, at the zero
# clock slew of the model's first table row, for model_liberty.py
if {$mode eq "func"} {
  set table [open $out/work/reset_insertion.$corner.tsv w]
  puts $table [join {port clock pin early_ns late_ns} \t]
  foreach port $::env(MODEL_RESETS) {
    set ends {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
                    -endpoint_path_count 1] {
      # The bound also ends at the bypass mux that case analysis shuts,
      # a pin without a clock and outside the model.
      set pin [get_property $path endpoint_clock_pin]
      if {$pin eq "" || [get_full_name $pin] in $ends} {
        continue
      }
      lappend ends [get_full_name $pin]
      puts $table [join [list $port [get_name [get_property $path endpoint_clock]] [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
  }
  puts $table end
  close $table
}

# leakage of the corner, in the mission mode
if {$mode eq "func"} {
  report_power -digits 6 > $out/work/power.$corner.rpt
}
