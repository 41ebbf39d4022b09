# ============================================================================
# tenonel_smc.common.toml : macros, allowances, scan and crossings of the top
# ============================================================================
# clk_axi is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "register addresses are byte addresses of 32-bit words and bits 1:0 are ignored (interface, Section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[15]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register has a field in bits 15, 30 or 31; a write there changes nothing (interface, Section 6.2)"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan swap and the chains by location are made after synthesis; the RTL ties scan_out low"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func", "mbist"]
reason = "each reset pin is sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester drives each reset in step with its clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_request"]
reason = "the TAP's MBIST request is a level held until the acknowledge is seen, and enters clk_core through the two-flop synchronizer in the MBIST controller"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.ack", "u_mbist.busy", "u_mbist.done", "u_mbist.fail"]
reason = "the MBIST acknowledge, busy, done and fail bits enter tck as one vector, each bit through its own two-flop synchronizer in the TAP, and the TAP takes the vector only when two successive samples agree"
