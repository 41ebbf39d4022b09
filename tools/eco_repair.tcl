# ============================================================================
# eco_repair.tcl : laypnr's repair rounds on the routed design
# ============================================================================

# The routed clock trees are evened out first, within the skew bound of
# the tree builder: the router's detours had clocked an LLR bank 0.22 ns
# after the registers that take its read data. Unbounded, the same repair
# clocked the clk_core registers that exchange data with clk_axi 0.11 ns
# after clk_axi.
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Each round repairs setup, hold, slew and load on extracted wires, routes
# the changes in detail, extracts again and is taken back if it loses. A
# narrow miss on the ACS array gains less in a round than the least step
# that a round must win, so every gain is routed, with the extra rounds of
# a closing miss.
repair_routed_timing -rounds $::env(ECO_ROUNDS) -all_gains -more_rounds \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# markers the rounds left
finish_route
