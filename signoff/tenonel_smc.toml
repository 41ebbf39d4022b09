# ============================================================================
# tenonel_smc.toml : sign-off configuration of the Tenonel-SMC top level
# ============================================================================
include = ["signoff/tenonel_smc.limits.toml", "signoff/tenonel_smc.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/tenonel_smc.v"
def   = "build/final/tenonel_smc.def"
gds   = "build/final/tenonel_smc.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tenonel_smc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tenonel_smc.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tenonel_smc.sdc"]

# ---------------------------------------------------------------- faults
# Each mend of the hand-over, the descriptor queue and the MBIST handshake
# taken back in a copy of the RTL, for the bench run that covers it
[[fault]]
patch = "signoff/faults/handover_late.patch"
fails = "bench:run/test=buffer"

[[fault]]
patch = "signoff/faults/queue_four.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "signoff/faults/mbist_level_request.patch"
fails = "bench:run/test=mbist"
