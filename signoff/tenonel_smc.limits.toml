# Tenonel-SMC sign-off limits, from the specification
kind = "block"
kit  = "ihp-sg13g2"
# ceiling: twice the planned 103,000 placed instances
cells = 206000

[limits]
# 2% at 1.25 times the peak workload's power; static drop scales with current
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip grid
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Density: the kit's density deck also holds TopMetal2 to its global
# minimum, and TopMetal2 is the chip grid's layer, left empty in the block.
# Every other rule of that deck (Activ, GatPoly, Metal1 to TopMetal1 and
# the slit rules) is held on the final GDS by the project's own check, so
# [decks] density stays off here.

[power]
# the peak workload: both decoders on one long block while the rakes and
# the combiner take the next frame, a window that the workload run prints
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = ["clk_axi"]
modes          = ["func", "mbist"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = ["tck"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
# scan shift runs every clock at 20 MHz
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.19]

# ---------------------------------------------------------------- ports
[[timing.port]]
# soft chips, west edge
name     = ["rx_*", "rx0_*", "rx1_*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 2.2]

[[timing.port]]
# keystream, west edge
name     = ["ks_*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 2.5]

[[timing.port]]
# decoded bytes, east edge; byte_ready held to the interface's 3.1 ns
name      = ["byte_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
# register interface, south edge, against clk_axi
name      = ["axi_*", "irq"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
# JTAG, south edge, against the TCK pin: inputs change on the falling edge, TDO is strobed before the next rising edge
name       = ["tms", "tdi", "tdo"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 20.0]
against    = "pin"

[[timing.port]]
# JTAG reset, released at most 40% into the TCK period, so that the
# falling-edge TDO register keeps its recovery time
name      = ["trst_n"]
input_pct = [0.0, 40.0]

[[timing.port]]
# scan access, south edge
name       = ["scan_*", "test_mode"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
# every other port during shift, against the 20 MHz shift clock
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20.0

# ---------------------------------------------------------------- goals
[[goal]]
# sustained chips per chain per cycle in the peak workload, with every byte correct
figure = "bench_chips_per_cycle"
min    = 4.0

[[goal]]
# outline fixed at RTL freeze: 2,709.12 x 1,931.58 um from 62% starting
# utilization and width 1.4 times height, under 7 mm2
figure = "die_area_um2"
min    = 5232000.0
max    = 5233000.0

[[goal]]
# rectangle, width 1.4 times height
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.386
max    = 1.414
