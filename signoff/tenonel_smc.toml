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
