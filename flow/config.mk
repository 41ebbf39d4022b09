# ============================================================================
# config.mk : flow settings of tenonel_smc, by stage
# ============================================================================

export DESIGN        = tenonel_smc
export THREADS      ?= 8

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The same views as sign-off reads: the flow platform's copy of the kit for
# technology, cells and Liberty, and for each macro the platform's copy where
# it has one, else the kit's own.
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
export MACRO_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export RC_FILE       = $(PLATFORM_DIR)/setRC.tcl
export SITE          = CoreSite
export MACROS        = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(MACRO_DIR)/$(1)/$(2))
export MACRO_LEFS      = $(foreach macro,$(MACROS),$(call macro_view,lef,$(macro).lef))
export MACRO_SLOW_LIBS = $(foreach macro,$(MACROS),$(call macro_view,lib,$(macro)_slow_1p08V_125C.lib))
export MACRO_FAST_LIBS = $(foreach macro,$(MACROS),$(call macro_view,lib,$(macro)_fast_1p32V_m55C.lib))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# utilization in percent of the core, cells and macros together
export CORE_UTILIZATION  = 62
# die width over die height
export DIE_ASPECT        = 1.4
# core to die, room for the TopMetal1 ring
export CORE_SPACE_X      = 24.0
export CORE_SPACE_Y      = 22.68
export KEEPOUT_PIN       = 15
export KEEPOUT_OTHER     = 20
# rows in front of every macro pin edge
export PIN_EDGE_ROWS     = 100
# band between the east islands and the core's east edge
export EAST_BAND         = 150
export PIN_WINDOW        = 400
export PIN_PITCH_SIDE    = 4.0
export PIN_LAYER_SIDE    = Metal3
export PIN_LAYER_SOUTH   = Metal4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export RING_WIDTH        = 6.0
export RING_SPACING      = 3.0
export RING_OFFSET       = 4.0
export RAIL_WIDTH        = 0.44
export STRAP5_WIDTH      = 2.0
export STRAPT1_WIDTH     = 4.0
export STRAPT1_PITCH     = 100.0
export SRAM_STRAP5_PITCH = 10.0
export SUPPLY_PIN_LENGTH = 20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CELL         = sg13g2_sdfrbp_1
export SCAN_PLAIN_CELL   = sg13g2_dfrbp_1
# repair may size a scan cell up after the swap
export SCAN_CELLS        = sg13g2_sdfrbp_*
export SCAN_DOMAINS      = clk_core clk_axi
export SCAN_CHAIN_MAX    = 1000
# first stages of smc_sync2 and both stages of smc_reset_sync
export SCAN_SYNC_FIRST   = *stage1$$*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.70
# the rake's tap selectors fill the west band
export WEST_BAND_WIDTH   = 0.52
export WEST_BAND_DENSITY = 60
export PLACE_SEED        = 1
# setup repair before the chains are final and the tree is built
export PLACE_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export ROUTE_SIGNAL      = Metal2-TopMetal1
export ROUTE_CLOCK       = Metal2-TopMetal1
export ROUTE_ADJUST      = 0.30

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
export REPORT_MODES      = func shift mbist
export REPORT_PATHS      = 10
