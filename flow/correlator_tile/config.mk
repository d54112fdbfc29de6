# Correlator tile, hardened once and placed four times at the top

export DESIGN_NAME = correlator_tile
export PLATFORM    = ihp-sg13g2

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TILE_MACROS  = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Netlist and constraints
# The netlist comes from synthesis outside this flow. FLOW_SDC keeps the
# original constraints for the repair after the clock tree.
export SDC_FILE ?= $(FLOW_DIR)/../constraints/correlator_tile.sdc
export FLOW_SDC  = $(SDC_FILE)

# Libraries and macros
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Repair may not size flops, because every flop must stay an sg13g2_sdfrbp_1.
export DONT_USE_CELLS       = sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* \
                              sg13g2_sdfbbp_1 sg13g2_dl* sg13g2_sighold

# Floorplan
# The core holds 250 rows of 3.78 um, with its edges on the site width (0.48 um)
# and on whole rows from the die origin. scripts/tile_outline.py gave the row
# count for 52% utilization from the routed tile of release 1.3's RTL in the
# outline of release 1.2 (53.54% there in 243 rows, 52.04% in 250).
export DIE_AREA            = 0 0 1248 967.56
export CORE_AREA           = 9.6 11.34 1238.4 956.34
export MAKE_TRACKS         = $(FLOW_DIR)/scripts/tracks.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/correlator_tile/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/correlator_tile/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/rows.tcl
export MACRO_ROW_HALO_X    = 4
export MACRO_ROW_HALO_Y    = 4
export PDN_TCL             = $(FLOW_DIR)/correlator_tile/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/grid_keepout.tcl
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_FIRST_CHAIN       = 0
export SCAN_CHAIN_CLOCKS      = clk clk clk clk
export REMOVE_ABC_BUFFERS     = 1
export TNS_END_PERCENT        = 100

# Clock tree
# Timing repair after the tree runs in the post-tree hook, because port budgets
# count from the mean clock arrival, which exists only once the tree is built.
# The cluster size of 8 keeps to the fanout limit. The trunk rule is applied
# before global routing rather than by the tree builder, and CTS_TOOL_ARGS adds
# the tree builder's options from the tool settings.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 \
                                -repair_clock_nets -apply_ndr none $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0.05

# SRAM clocks
# The SRAM clock pins leave the tree before it is built and join it again
# SRAM_CLOCK_LEAD (late arrivals, slow corner) ahead of the registers that feed them,
# which covers the SRAMs' hold time. The tile's tree is too shallow for that,
# so buffer stages below the root delay every register alike, added only while
# the lead falls short. In the outline of 243 rows one stage gave a lead of
# 0.70 ns and 526 hold buffers, two 0.81 ns and 450. The lead is 0.9 ns, near
# the 0.95 ns that the 256x64 SRAM's pins need with the repair's margin and
# the derates (design review R54), and three stages give 0.91 ns and 382 hold
# buffers.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/sram_clock_detach.tcl
export SRAM_CLOCK_LEAD        = 0.9
export SRAM_CLOCK_STAGES      = 3

# Hold margin
# The sign-off's extracted hold at the fast corner came out below the
# repair's own slack after global routing by up to 0.073 ns at SRAM inputs,
# 0.041 ns register to register, 0.038 ns at ports and 0.032 ns on scan shift
# paths, over the endpoints that the repair left within 0.15 ns (first tile
# with the SRAM clock lead, repaired to 0.1 ns). The margin covers the SRAM
# inputs' difference.
export HOLD_SLACK_MARGIN      = 0.08

# Routing
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export FASTROUTE_TCL        = $(FLOW_DIR)/scripts/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/clock_trunks.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_repair.tcl

# Finishing
# Only fill cells are used, because the kit's decap cells break rule M1.b. No
# metal fill is drawn, because its TopMetal2 shapes would block the top's straps
# over the tiles.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL   = 0
