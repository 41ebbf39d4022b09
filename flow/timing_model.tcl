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
set drive [open $out/work/$design.drive.sdc w]
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    puts $drive $line
  } else {
    puts $sdc $line
  }
}
close $sdc
close $drive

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

# ----------------------------------------------------------------------------
# Drive of each data input
# ----------------------------------------------------------------------------
# A driving cell at the chip sees the model's pin capacitance, the whole
# port net, as one lumped load, while on the extracted net the wire
# resistance shields part of it. Both delays of the constraints' driving
# cell are written here, and model_liberty.py takes their difference out of
# the port's checks, since the checks already hold the net's wire delay.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set inputs [lmap port [all_inputs] {get_full_name $port}]

# Clocks are made ideal first: the driving cells also land on the clock
# ports, and with propagated clocks they would move each budget's
# reference pin along with the drive.
unset_propagated_clock [all_clocks]

# port arrival without the driving cell, on the worst path of each side
# and edge
set measured {}
foreach port $inputs {
  if {$port in $sources} {
    continue
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -${edge}_from [get_ports $port]] 0]
      if {$path eq ""} {
        continue
      }
      lappend measured [list $port $side $edge [get_full_name [get_property $path endpoint]] \
        [get_name [get_property $path startpoint_clock]] [get_property [lindex [get_property $path points] 0] arrival]]
    }
  }
}

# the same launch and end with the driving cell on the extracted net
read_sdc $out/work/$design.drive.sdc
set delays {}
foreach item $measured {
  lassign $item port side edge endpoint clock bare
  set found 0
  foreach path [find_timing_paths -from [get_ports $port] -to [get_pins $endpoint] -path_delay $side \
                  -${edge}_from [get_ports $port] -endpoint_path_count 8] {
    if {[get_name [get_property $path startpoint_clock]] eq $clock} {
      dict set delays $port $side $edge [expr {[get_property [lindex [get_property $path points] 0] arrival] - $bare}]
      set found 1
      break
    }
  }
  if {!$found} {
    puts "timing_model: no path from $port ($side, $edge, launched by $clock) to $endpoint with the driving cell"
    exit 1
  }
}

# pin capacitance of the model, rise and fall
set source [open $out/work/$design.$mode.$corner.lib]
set model [read $source]
close $source
set loads {}
foreach port [dict keys $delays] {
  set at [string first "pin(\"$port\")" $model]
  if {$at < 0 || ![regexp -start $at {rise_capacitance\s*:\s*([-0-9.eE+]+)\s*;\s*[^\}]*?fall_capacitance\s*:\s*([-0-9.eE+]+)\s*;} \
                     $model -> rise fall]} {
    puts "timing_model: no rise and fall capacitance of pin $port in the model"
    exit 1
  }
  dict set loads $port [dict create rise $rise fall $fall]
}

# The lumped delays come from a probe netlist of the same ports, each
# wired straight to an output that carries the pin's capacitance, under
# the constraints' derates and driving cells. It replaces the block, so
# it comes last.
set probe [open $out/work/drive_probe.v w]
set names [dict keys $delays]
set pairs {}
set ports {}
set index 0
foreach port $names {
  lappend ports "\\$port " "load_$index"
  lappend pairs "  input \\$port ;\n  output load_$index;\n  assign load_$index = \\$port ;"
  incr index
}
puts $probe "module drive_probe ([join $ports {, }]);\n[join $pairs \n]\nendmodule"
close $probe
set derates [open $out/work/$design.derate.sdc w]
foreach line [split $text \n] {
  if {[regexp {^\s*set_timing_derate\M} $line]} {
    puts $derates $line
  }
}
close $derates
read_verilog $out/work/drive_probe.v
link_design drive_probe
read_sdc $out/work/$design.derate.sdc
create_clock -name probe -period 1000
set_input_delay 0 -clock probe [all_inputs]
set_output_delay 0 -clock probe [all_outputs]
read_sdc $out/work/$design.drive.sdc

set table [open $out/work/$design.$mode.$corner.drive.tsv w]
puts $table [join {port side edge lumped_ns net_ns} \t]
set index 0
foreach port $names {
  foreach edge {rise fall} {
    set_load -pin_load -$edge [dict get $loads $port $edge] [get_ports load_$index]
  }
  foreach side [dict keys [dict get $delays $port]] {
    foreach edge [dict keys [dict get $delays $port $side]] {
      set path [lindex [find_timing_paths -to [get_ports load_$index] -path_delay $side -${edge}_to [get_ports load_$index]] 0]
      puts $table [join [list $port $side $edge [format %.6f [get_property $path arrival]] \
        [format %.6f [dict get $delays $port $side $edge]]] \t]
    }
  }
  incr index
}
puts $table end
close $table
