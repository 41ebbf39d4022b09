# ============================================================================
# clock_tree.tcl : clock trees, port budgets on the tree, timing repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_scenes.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The SRAM read path binds, so the tree may clock a macro up to
# CTS_USEFUL_SKEW early where that pays. SRAM read data reach their capture
# registers 5.5 to 5.6 ns after the clock at the slow corner, and routing
# takes back what placement shows there, so every SRAM's clock pins are
# aimed CTS_SRAM_EARLY ahead of the tree as a latency that the builder
# turns into skew. Aimed at the LLR banks' port B alone, port A of one bank
# came out 0.09 ns after its capture register and missed by 0.004 ns (run
# signoff-1.1); aimed at both LLR ports alone, a survivor bank came out
# 0.23 ns after its capture registers.
set read_clocks {}
set expected 0
foreach name $::env(MACROS) {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $name"]
  incr expected [expr {[llength $cells] * ($name eq $::env(LLR_MACRO) ? 2 : 1)}]
  if {[llength $cells]} {
    lappend read_clocks {*}[get_pins -of_objects $cells -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"]
  }
}
if {[llength $read_clocks] != $expected} {
  error "clock_tree.tcl: [llength $read_clocks] SRAM clock pins, not $expected"
}
set_clock_latency -$::env(CTS_SRAM_EARLY) $read_clocks

estimate_parasitics -placement
build_clock_trees
report_cts -out_file $out/cts.rpt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clocks left without a tree
# ----------------------------------------------------------------------------
# The tree builder may leave a clock of a few registers on its port net.
# Such a net gets one buffer, so that every clock has a tree.
set root_cell [lindex $::env(CTS_BUFFERS) 1]
foreach port $::env(CLOCK_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set sinks [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "is_register_clock == 1"]
  if {[llength $sinks]} {
    puts "clock $port drives [llength $sinks] clock pins directly; buffered"
    insert_buffer -net [$net getName] -buffer_cell $root_cell \
      -buffer_name ${port}_root -net_name ${port}_root_net
  }
}

# ----------------------------------------------------------------------------
# clk_axi balanced to clk_core
# ----------------------------------------------------------------------------
# The trees are built one by one, and clk_axi, with few registers, comes
# out about 1 ns early. Paths between the two clocks are timed as
# synchronous, so buffers go ahead of the clk_axi tree until its mean
# arrival meets that of the clk_core registers that exchange data with it.
proc late_arrival {pin} {
  set found [clock_latency $pin]
  expr {[dict size $found] ? [tcl::mathfunc::max {*}[dict values $found]] : 0.0}
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
  concat {*}$pins
}

set axi_cells  [all_registers -clock clk_axi -cells]
set core_cells [all_registers -clock clk_core -cells]
set core_names [lmap cell $core_cells {get_full_name $cell}]
set crossing [dict create]
set axi_outputs [get_pins -of_objects $axi_cells -filter "direction == output"]
foreach pin [fanout_endpoints $axi_outputs] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell in $core_names} {
    dict set crossing $cell 1
  }
}
set axi_inputs [get_pins -of_objects $axi_cells -filter "direction == input"]
foreach pin [fanin_startpoints $axi_inputs] {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] && [get_full_name $cells] in $core_names} {
    dict set crossing [get_full_name $cells] 1
  }
}
set core_pins [clock_pins [get_cells [dict keys $crossing]]]
set axi_pins  [clock_pins $axi_cells]
puts "clk_axi crossings: [dict size $crossing] clk_core registers"

set target [mean_arrival $core_pins]
set axi_net [[$block findBTerm clk_axi] getNet]
set box [[lindex [$axi_net getBTerms] 0] getBBox]
set x [ord::dbu_to_microns [$box xCenter]]
set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 2.0}]
set added 0
while {1} {
  set now [mean_arrival $axi_pins]
  if {$added} {
    set step [expr {$now - $last}]
    if {$target - $now < $step / 2} {
      break
    }
  } elseif {$target - $now <= 0} {
    break
  }
  set last $now
  insert_buffer -net [$axi_net getName] -buffer_cell $::env(CTS_BALANCE_CELL) \
    -buffer_name axi_balance -net_name axi_balance_net -location [list $x $y]
  set y [expr {$y + 4 * 3.78}]
  incr added
  estimate_parasitics -placement
  if {$added > 40} {
    error "clock_tree.tcl: clk_axi does not come near clk_core after $added buffers"
  }
}
puts [format "clk_axi balance: %d buffers, clk_axi mean %.3f ns, clk_core crossing registers %.3f ns" \
  $added [mean_arrival $axi_pins] $target]

# ----------------------------------------------------------------------------
# Port budgets on the tree, timing repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt

estimate_parasitics -placement
report_scenes $out
report_clock_skew -scenes func_slow > $out/skew.rpt
report_design_area

write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
