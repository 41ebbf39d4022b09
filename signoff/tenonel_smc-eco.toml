# ============================================================================
# tenonel_smc-eco.toml : sign-off of release 1.2, the metal-only ECO
# ============================================================================
include = ["signoff/tenonel_smc.limits.toml", "signoff/tenonel_smc.common.toml"]
design  = "build/metal_eco/src/design.json"

[files]
synth = "build/metal_eco/synth/tenonel_smc.v"
def   = "build/metal_eco/final/tenonel_smc.def"
gds   = "build/metal_eco/gds/tenonel_smc.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["build/metal_eco/src/constraints/tenonel_smc.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/metal_eco/src/constraints/tenonel_smc.sdc"]

[[mode]]
name = "mbist"
sdc  = ["build/metal_eco/src/constraints/tenonel_smc.sdc"]

# ---------------------------------------------------------------- frozen
# Release 1.1's masks are bought: the change is made on its final database
# in the Via1, Metal2, Via2 and Metal3 masks alone, and every layer listed
# here keeps its wires, vias and fill. Metal1 is not listed, because a new
# Via1 counts there by its bottom pad, which lies inside the cell pin; the
# project's mask comparison holds the Metal1 mask itself.
[frozen]
start  = "build/final/tenonel_smc.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ---------------------------------------------------------------- faults
# Mutants of the changed logic, planted in the ECO's copy of the RTL
[[fault]]
patch = "eco/faults/table_gate_taken_high.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/table_gate_taken_low.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/table_gate_or.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/table_gate_inverted.patch"
fails = "bench"
