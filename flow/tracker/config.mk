# Tracker top level with four hardened correlator tiles

export DESIGN_NAME = tracker
export PLATFORM    = ihp-sg13g2

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_VIEWS ?= $(abspath $(FLOW_DIR)/../build/correlator_tile)
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACROS  = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export FLOW_DIR

# Netlist and constraints
export SDC_FILE ?= $(FLOW_DIR)/../constraints/tracker.sdc
export FLOW_SDC  = $(SDC_FILE)

# Libraries, SRAMs and the tile's views
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
                              $(TILE_VIEWS)/correlator_tile.lef
export ADDITIONAL_GDS       = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/gds/$(m).gds) \
                              $(TILE_VIEWS)/final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(TILE_VIEWS)/correlator_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(TILE_VIEWS)/correlator_tile_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(TILE_VIEWS)/correlator_tile_typ.lib
export DONT_USE_CELLS       = sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_dl* sg13g2_sighold

# Floorplan
# Rows cover the whole die and reach within 2 um of every macro, which leaves
# nine rows in each channel for repeaters. The placer keeps 10 um off every
# macro edge.
export TOP_CHANNEL          = 40
export TOP_CENTRE           = 500
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/top_die.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/scripts/tracks.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/top_floorplan.tcl
export MACRO_PLACE_HALO     = 10 10
export TAPCELL_TCL          = $(FLOW_DIR)/scripts/rows.tcl
export MACRO_ROW_HALO_X     = 2
export MACRO_ROW_HALO_Y     = 2
export PDN_TCL              = $(FLOW_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/scripts/grid_keepout.tcl

# Placement
# The top's flops take chains 4 to 7, because chains 0 to 3 run through the tiles.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scripts/top_channels.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_FIRST_CHAIN       = 4
export SCAN_CHAIN_CLOCKS      = clk clk axi_clk sample_clk
export REMOVE_ABC_BUFFERS     = 1
export TNS_END_PERCENT        = 100

# Clock tree
# The trunk buffers stand at most 400 um apart, which keeps the clock slew on the
# double-width trunk far below 0.4 ns.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/top_cts.tcl
export TOP_TRUNK_CELL         = sg13g2_buf_8
export TOP_TRUNK_STEP         = 400
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 \
                                -repair_clock_nets -apply_ndr none $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
# Once the tree stands, each clock's chains are stitched again with the clock
# gates' branches in order of arrival, latest first.
export SCAN_ORDER_TCL         = $(FLOW_DIR)/scripts/scan_order.tcl
export SETUP_SLACK_MARGIN     = 0.05

# Hold margin
# Over the endpoints that the repair left within 0.15 ns (first full top with
# the SRAM clock lead, repaired to 0.1 ns), the sign-off's extracted hold at
# the fast corner came out at most 0.002 ns below the repair's own slack at
# tile inputs and 0.014 ns on scan shift paths, and above it at ports and
# register to register. No SRAM input came within 0.15 ns. Over every endpoint
# within 0.3 ns the difference stayed under 0.045 ns, but for one port path
# (epoch_strobe, 0.061 ns at a slack of 0.150 ns).
export HOLD_SLACK_MARGIN      = 0.05

# SRAM clocks
# The SRAMs hang on the register tree 0.8 ns ahead of the registers that feed
# them. No delay stage is allowed, because a stage would delay the top's
# registers and not the tiles'.
export SRAM_CLOCK_LEAD        = 0.8
export SRAM_CLOCK_STAGES      = 0

# Routing
# Signals at the top may climb to TopMetal1, while the tiles block Metal1 to
# Metal5.
# Repair aims 50% below the slew limit, because the antenna diodes added before
# global routing load the long channel nets. Without a margin a few of them ended
# at 1.05 to 1.09 ns.
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export FASTROUTE_TCL        = $(FLOW_DIR)/scripts/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/top_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/trunk_repair.tcl
export SLEW_MARGIN          = 50

# Repair also aims 20% below each pin's capacitance limit. With no margin the
# 256x32 SRAM's read data pin A_DOUT[13] drove a repeater 330 um away, and the
# sign-off's extraction read 65.7 fF against the kit's 64 fF.
export CAP_MARGIN           = 20

# Finishing
# Only fill cells are used, because the kit's decap cells break rule M1.b. No
# metal fill is drawn, because its TopMetal2 shapes would block the top's straps
# over the tiles.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL   = 0
