# ============================================================================
# pnr_settings.tcl : place-and-route settings that only laypnr knows
# ============================================================================

# laypnr's repairs also buffer nets against switching neighbours, which no
# limit asks for. On the reset tree that made chains of 30 buffers and
# cost 4.7 ns of recovery slack in the routed design, so the cures are off.
set_signoff_parts -noise_cures 0

# Estimates from set_layer_rc alone read the global routes about 1 ns
# better than extraction did on long nets, so that repair before detailed
# routing stopped short. With the extraction rules read, estimates foretell
# extraction.
set_extraction_rules_file $::env(RCX_RULES)

# Setup repair weighs each gain against the cells it adds. At the default
# price it took back steps on the ACS array that met the clock, since area
# counted as much as speed; the rows have room, so speed is priced higher.
set_opt_config -area_per_period 10
