# ============================================================================
# tenonel_smc.sdc : Tenonel-SMC constraints for func, shift and mbist
# ============================================================================

# Sign-off sets SIGNOFF_MODE as a Tcl or environment variable; the flow
# passes it the same way.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist}} {
  error "tenonel_smc.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

# Scan shift runs every clock at 20 MHz.
if {$mode eq "shift"} {
  set core_period 50.0
  set axi_period  50.0
} else {
  set core_period 6.25
  set axi_period  12.5
}
set tck_period 50.0

# clk_axi is clk_core divided by two outside the block with rising edges
# aligned, so both start at time 0 and the timer relates them.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi  -period $axi_period  -waveform [list 0.0 [expr {$axi_period / 2.0}]] [get_ports clk_axi]
create_clock -name tck      -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Modes
# ============================================================================

# func: mission mode
if {$mode eq "func"} {
  # test inputs held low
  set_case_analysis 0 [get_ports test_mode]
  # scan shift off
  set_case_analysis 0 [get_ports scan_en]
}

# shift: clock gates forced on, reset synchronizers bypassed, SRAMs held
# disabled. scan_en stays free, so that shift and capture are both timed.
if {$mode eq "shift"} {
  # test mode on
  set_case_analysis 1 [get_ports test_mode]
}

# mbist: memory BIST at speed
if {$mode eq "mbist"} {
  # test inputs held low
  set_case_analysis 0 [get_ports test_mode]
  # scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # BIST enable = 1 on both ports of every macro, where the wrapper
  # registers drive it while the datapath is idle
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]
}

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock  [at_mean_arrival clk_axi]
set tck_clock  [at_mean_arrival tck]

# In shift every port is held to 40% of its 50 ns clock.
set shift_share 0.4

# ============================================================================
# clk_core interfaces
# ============================================================================

# soft chips, west edge
set chips [get_ports {rx_valid rx_start rx0_i[*] rx0_q[*] rx1_i[*] rx1_q[*]}]
set budget [expr {$mode eq "shift" ? $shift_share * $core_period : 2.2}]
set_input_delay {*}$core_clock -max $budget $chips
set_input_delay {*}$core_clock -min 0.0     $chips

# keystream, west edge
set keystream [get_ports {ks_valid ks_bits[*]}]
set budget [expr {$mode eq "shift" ? $shift_share * $core_period : 2.5}]
set_input_delay {*}$core_clock -max $budget $keystream
set_input_delay {*}$core_clock -min 0.0     $keystream

# decoded bytes, east edge
set bytes_out [get_ports {byte_valid byte_data[*] byte_last byte_error}]
set budget [expr {$mode eq "shift" ? $shift_share * $core_period : 3.1}]
set_input_delay  {*}$core_clock -max $budget [get_ports byte_ready]
set_input_delay  {*}$core_clock -min 0.0     [get_ports byte_ready]
set_output_delay {*}$core_clock -max $budget $bytes_out
set_output_delay {*}$core_clock -min 0.0     $bytes_out

# ============================================================================
# clk_axi interfaces
# ============================================================================

# register interface, south edge
set axi_in  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                        axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
                        axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set budget [expr {$mode eq "shift" ? $shift_share * $axi_period : 5.6}]
set_input_delay  {*}$axi_clock -max $budget $axi_in
set_input_delay  {*}$axi_clock -min 0.0     $axi_in
set_output_delay {*}$axi_clock -max $budget $axi_out
set_output_delay {*}$axi_clock -min 0.0     $axi_out

# ============================================================================
# tck interfaces
# ============================================================================

# JTAG against the TCK pin: the tester changes tms and tdi on the falling
# edge and strobes tdo before the next rising edge.
set_input_delay  -clock tck -max [expr {0.5 * $tck_period}] [get_ports {tms tdi}]
set_input_delay  -clock tck -min 0.0                         [get_ports {tms tdi}]
set_output_delay -clock tck -max [expr {0.2 * $tck_period}] [get_ports tdo]
set_output_delay -clock tck -min 0.0                         [get_ports tdo]

# trst_n is released without a synchronizer and is timed by recovery and
# removal at the TAP registers. Its release is due 40% into the period, so
# that the falling-edge tdo register keeps a tenth of a period.
set_input_delay {*}$tck_clock -max [expr {0.4 * $tck_period}] [get_ports trst_n]
set_input_delay {*}$tck_clock -min 0.0                         [get_ports trst_n]

# ============================================================================
# Resets
# ============================================================================

# In func and mbist the core and AXI resets are asynchronous pins sampled
# by two-flop synchronizers. The zero input delay only starts the path; a
# bound of one period of the own clock takes the place of setup, and hold is
# not checked.
if {$mode ne "shift"} {
  set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
  set_input_delay {*}$axi_clock  0.0 [get_ports rst_axi_n]
  # asynchronous pin into the core reset synchronizer
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
  # asynchronous pin into the AXI reset synchronizer
  set_max_delay $axi_period  -ignore_clock_latency -from [get_ports rst_axi_n]
  # synchronizer inputs, no hold relation to the pins
  set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
}

# In shift test_mode bypasses the synchronizers and the tester drives each
# reset in step with its own clock.
if {$mode eq "shift"} {
  set_input_delay {*}$core_clock -max [expr {$shift_share * $core_period}] [get_ports rst_core_n]
  set_input_delay {*}$core_clock -min 0.0                                  [get_ports rst_core_n]
  set_input_delay {*}$axi_clock  -max [expr {$shift_share * $axi_period}]  [get_ports rst_axi_n]
  set_input_delay {*}$axi_clock  -min 0.0                                  [get_ports rst_axi_n]
}

# ============================================================================
# Scan access
# ============================================================================

# Each chain holds one domain, so each scan port is timed against the clock
# of the register at its end. Before stitching, and in synthesis, which has
# no fan-in queries, the ports take clk_core.
set traced [expr {[info commands all_fanout] ne ""}]
set axi_registers {}
if {$traced} {
  set axi_registers [lmap cell [all_registers -clock clk_axi -cells] {get_full_name $cell}]
}

foreach port [get_ports {scan_in[*]}] {
  set clock_words $core_clock
  set period $core_period
  if {$traced} {
    set ends [all_fanout -from $port -endpoints_only -only_cells]
    if {[llength $ends] && [get_full_name [lindex $ends 0]] in $axi_registers} {
      set clock_words $axi_clock
      set period $axi_period
    }
  }
  set_input_delay {*}$clock_words -max [expr {$shift_share * $period}] $port
  set_input_delay {*}$clock_words -min 0.0                            $port
}

foreach port [get_ports {scan_out[*]}] {
  set clock_words $core_clock
  set period $core_period
  if {$traced} {
    set starts [all_fanin -to $port -startpoints_only -only_cells]
    if {[llength $starts] && [get_full_name [lindex $starts 0]] in $axi_registers} {
      set clock_words $axi_clock
      set period $axi_period
    }
  }
  set_output_delay {*}$clock_words -max [expr {$shift_share * $period}] $port
  set_output_delay {*}$clock_words -min 0.0                            $port
}

# scan_en and test_mode reach registers of both synchronous domains.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max [expr {$shift_share * $core_period}] $test_in
set_input_delay {*}$core_clock -min 0.0                                  $test_in
set_input_delay {*}$axi_clock  -max [expr {$shift_share * $axi_period}]  $test_in -add_delay
set_input_delay {*}$axi_clock  -min 0.0                                  $test_in -add_delay

# ============================================================================
# tck crossings
# ============================================================================

# Every signal between tck and clk_core enters a two-flop synchronizer: the
# MBIST request one way, the controller's status vector the other. Each
# direction is bounded to one core cycle of wire and logic, which also keeps
# the skew among the vector's bits well inside a tck period, and has no hold
# relation.
# TAP to core
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# core to TAP
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# TAP to core, asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# core to TAP, asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
