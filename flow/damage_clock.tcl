# ============================================================================
# damage_clock.tcl : late clock pin in a copy for the self-test
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# One clk_core register gets a string of delay cells ahead of its
# clock pin, which takes it past the insertion limit.
set pin [lindex [all_registers -clock clk_core -clock_pins] 0]
puts "damage_clock.tcl: delay cells ahead of [get_full_name $pin]"
for {set k 0} {$k < 8} {incr k} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name planted_delay -net_name planted_delay_net
}

write_db $::env(DAMAGED_DB)
