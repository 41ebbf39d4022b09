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
export TYP_LIB       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export RC_FILE       = $(PLATFORM_DIR)/setRC.tcl
export SITE          = CoreSite
export MACROS        = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export LLR_MACRO     = RM_IHPSG13_2P_256x32_c2_bm_bist

macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(MACRO_DIR)/$(1)/$(2))
export MACRO_LEFS      = $(foreach macro,$(MACROS),$(call macro_view,lef,$(macro).lef))
export MACRO_SLOW_LIBS = $(foreach macro,$(MACROS),$(call macro_view,lib,$(macro)_slow_1p08V_125C.lib))
export MACRO_FAST_LIBS = $(foreach macro,$(MACROS),$(call macro_view,lib,$(macro)_fast_1p32V_m55C.lib))
export MACRO_TYP_LIBS  = $(foreach macro,$(MACROS),$(call macro_view,lib,$(macro)_typ_1p20V_25C.lib))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# utilization in percent of the core, cells and macros together
export CORE_UTILIZATION  = 62
# die width over die height
export DIE_ASPECT        = 1.4
# die width and height as fixed at RTL freeze; left empty, the outline
# follows the cell area
export DIE_SIZE          = 2709.12 1931.58
# core to die, room for the TopMetal1 ring: offset, two ring sides and
# their space, and a margin to the die edge, on the site and track grids
export CORE_SPACE_X      = 32.16
export CORE_SPACE_Y      = 60.48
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
# The north and south ring sides carry each tap's current along the edge
# to the straps, and stay under the 30 um at which TopMetal1 needs slits.
export RING_WIDTH_NS     = 24.0
export RING_WIDTH_EW     = 10.0
export RING_SPACING      = 3.0
# 5 um off the core: two rows of jumper cuts fit beside the edge rail's stack
export RING_OFFSET       = 5.0
export RAIL_WIDTH        = 0.44
export STRAP5_WIDTH      = 2.0
export STRAPT1_WIDTH     = 10.0
export STRAPT1_PITCH     = 100.0
# most columns of cuts in a rail-to-strap stack
export STACK_COLUMNS     = 9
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
# The rake's tap selectors fill the west band. Its limit leaves the centre
# and east rows for the rest: at 60% the placer had to fill them to 93%,
# and the ACS array's paths went round the crowd.
export WEST_BAND_WIDTH   = 0.52
export WEST_BAND_DENSITY = 74
export PLACE_SEED        = 1
# the Viterbi's ACS array, found by its registers after a first placement;
# the box leaves out this share of them on each side
export ACS_REGISTERS     = u_vit.u_metric.g_state*
export ACS_SHARE_OUT     = 0.05
export ACS_MARGIN        = 20
# high enough that each unit's logic stays beside its registers
export ACS_DENSITY       = 62
# the rows east of the survivor banks
export SURVIVOR_BANKS    = u_vit.g_bank*.u_survivor.*
export EAST_BAND_DENSITY = 55
# setup repair before the chains are final and the tree is built
export PLACE_REPAIR_TIMING = 1
# Design repair keeps this percent of the 2.5 ns Liberty slew limit in
# hand: weak gates on long nets read up to 2.8 ns of slew on global routes
# and 1.8 ns of setup miss that setup repair judged out of reach.
export SLEW_MARGIN       = 75
# buffer on every data port
export PORT_BUFFER       = sg13g2_buf_2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CLOCK_PORTS       = clk_core clk_axi tck
# the Liberty fanout limit of 8 binds the leaves too
export CTS_CLUSTER_SIZE  = 8
export CTS_BUFFERS       = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_MAX_SKEW      = 0.25
# SRAM clock pins may be clocked this much early, for their read path
export CTS_USEFUL_SKEW   = 0.3
# aim for the LLR banks' read clock ahead of the tree
export CTS_SRAM_EARLY    = 0.2
export CTS_BALANCE_CELL  = sg13g2_buf_2
export SETUP_MARGIN      = 0.05
# hold into the SRAMs needs about 0.1 ns more than the flow's estimate
export HOLD_MARGIN       = 0.1
export INSERTION_LIMIT   = 3.0
# largest gap between the mean arrivals of clk_axi and clk_core
export BALANCE_LIMIT     = 0.1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
export SPARE_PREFIX      = spare_
# percent of the logic instances
export SPARE_SHARE       = 1.1
# the grid pitch at most; every cell then lies within 170 um of a grid point
export SPARE_PITCH       = 240
export SPARE_DISTANCE    = 200
export SPARE_GROUP       = sg13g2_dfrbp_1 sg13g2_dfrbp_1 sg13g2_nand2_2 sg13g2_nand2_2 \
                           sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 \
                           sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_2 sg13g2_xor2_1 sg13g2_and2_2
export SPARE_CLOCK       = clk_core
export SPARE_CLOCK_PIN   = CLK
export SPARE_TIE         = sg13g2_tielo
export SPARE_FLOPS       = sg13g2_dfrbp_\d
export SPARE_MINIMUM     = 1
# cells that count neither as logic nor as spares
export PHYSICAL_CELLS    = sg13g2_(fill|decap)_\d+|sg13g2_antennanp|sg13g2_tie(hi|lo)
export SPARE_TIE_FANOUT  = 4

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------
export DECAP_PREFIX      = decap_
# percent of the row area; the target is 8
export DECAP_SHARE       = 9
export DECAP_MINIMUM     = 8
# largest square of rows that may lack decap, in um
export DECAP_WINDOW      = 100
export DECAP_LARGE       = sg13g2_decap_8
export DECAP_SMALL       = sg13g2_decap_4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export ROUTE_SIGNAL      = Metal2-TopMetal1
export ROUTE_CLOCK       = Metal2-TopMetal1
# Share of each layer's tracks kept from global routing for the detailed
# router, by layer. The TopMetal1 straps' via stacks to the rails leave
# Metal4 seven to nine tracks a gcell. Where a strap passes the east corners
# of the survivor banks, whose pins draw the ACS array's wires, gcell edges
# overflowed by one track with tracks still free at 0.10 on Metal4 and 0.20
# on Metal5; the platform itself keeps 0.05.
export ROUTE_ADJUST      = Metal2 0.20 Metal3 0.20 Metal4 0.05 Metal5 0.15
# setup slack kept at global route for the detailed router's detours
export ROUTE_SETUP_MARGIN = 0.1
export ANTENNA_CELL      = sg13g2_antennanp
# splits a net whose gates diodes do not protect
export ANTENNA_BUFFER    = sg13g2_buf_2
# percent kept below the antenna ratio limits
export ANTENNA_MARGIN    = 20
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------
export ECO_ROUNDS        = 2
export ECO_HOLD_MARGIN   = 0.02
# Setup aimed for on the routed design: on the 100 worst endpoints the
# flow's extraction reads up to 0.080 ns more slack than sign-off's slow
# corner, and 0.02 ns more is kept (run flow-correlation)
export ECO_SETUP_MARGIN  = 0.10
# output slew above which a driver on a failing path takes the next size
export ECO_WEAK_SLEW     = 0.3
# SRAM pins whose capacitance limit is a fault of the platform's view
export CAP_VIEW_FAULT    = *u_survivor.g_64x64.u_macro/A_DOUT*

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------
export FILL_CELLS        = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# LAYER:GDS_FILL:SQUARE:GAP:KEEP:WIDTH:OVER, in um. Squares of fill on a
# grid, cut to the area that lies KEEP from the layer's own shapes; each
# piece leaves its largest rectangle if that is WIDTH or more both ways.
# OVER is yes (over SRAMs too), no (not over SRAMs) or none (over no
# cell). The PDK asks of metal fill 0.42 um to
# metal and 1 to 5 um of width, and of TopMetal1 fill 3.0 um and 5 to
# 10 um. Activ fill stays off every cell, and 1.1 um from everything
# there, as its rules to Activ, GatPoly, Cont and NWell ask; the rows
# alone come short of its 35%.
export FILL_RULES        = Metal1:8/22:4.5:0.6:0.45:1.0:no Metal2:10/22:4.5:0.6:0.45:1.0:no \
                           Metal3:30/22:4.5:0.6:0.45:1.0:no Metal4:50/22:4.5:0.6:0.45:1.0:no \
                           Metal5:67/22:3.0:1.2:0.5:1.0:yes TopMetal1:126/22:5.0:3.0:3.0:5.0:yes \
                           Activ:1/22:3.4:1.6:1.1:1.0:none
# fill keeps this far inside the die
export FILL_MARGIN       = 2.0
# Density of drawing and fill together, in percent of the die and of each
# window: LAYER:GDS:GLOBAL_MIN:GLOBAL_MAX:WINDOW_MIN:WINDOW_MAX, as the
# PDK's density rules give them. GatPoly, TopMetal1 and LBE have global
# limits only.
export DENSITY_RULES     = Activ:1:35:55:25:65 GatPoly:5:15:100:0:100 \
                           Metal1:8:35:60:25:75 Metal2:10:35:60:25:75 Metal3:30:35:60:25:75 \
                           Metal4:50:35:60:25:75 Metal5:67:35:60:25:75 TopMetal1:126:25:70:0:100 \
                           LBE:157:0:20:0:100
export DENSITY_WINDOW    = 800
export DENSITY_STEP      = 400
# metal plates wider than DENSITY_PLATE um hold DENSITY_SLIT_MIN % of slits
export DENSITY_SLITS     = Metal1:8 Metal2:10 Metal3:30 Metal4:50 Metal5:67 TopMetal1:126
export DENSITY_PLATE     = 35
export DENSITY_SLIT_MIN  = 6
# the chip grid owns TopMetal2
export EMPTY_LAYERS      = TopMetal2:134
# least width and space of each layer's fill, LAYER:GDS:WIDTH:SPACE in um
export FILL_CHECKS       = Metal1:8:1.0:0.42 Metal2:10:1.0:0.42 Metal3:30:1.0:0.42 Metal4:50:1.0:0.42 \
                           Metal5:67:1.0:0.42 TopMetal1:126:5.0:3.0 Activ:1:1.0:0.42

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The platform's extraction rules hold one model. The slow and fast SPEF
# take its capacitance scaled by the corners' spread, as sign-off does, and
# its resistance as extracted.
export CAP_SCALE_SLOW    = 1.12
export CAP_SCALE_FAST    = 0.88

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
export REPORT_MODES      = func shift mbist
export REPORT_PATHS      = 10
