# ============================================================================
# eco_repair.tcl : laypnr's repair rounds on the routed design
# ============================================================================

# Each round repairs setup, hold, slew and load on extracted wires, routes
# the changes in detail, extracts again and is taken back if it loses.
repair_routed_timing -rounds $::env(ECO_ROUNDS) \
  -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# markers the rounds left
finish_route
