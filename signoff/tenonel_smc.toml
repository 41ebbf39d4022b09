# ============================================================================
# tenonel_smc.toml : sign-off configuration of the Tenonel-SMC top level
# ============================================================================
include = "signoff/tenonel_smc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/tenonel_smc.v"
def   = "build/final/tenonel_smc.def"
gds   = "build/final/tenonel_smc.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
