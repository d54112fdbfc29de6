# Layout and scan targets of the correlator tile

set flow_config flow/correlator_tile/config.mk
set lefs [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]

# Utilization
# Judged on the routed tile within 2 points. On a placed tile the cells are
# first scaled by 1.05, the growth from the placed to the routed tile in the
# first routed run (345,249 to 361,644 um2 of cells).
set utilization_target 52.0
set utilization_tolerance 2.0
set placement_growth 1.05

# Pins, first matching pattern wins
set pin_edges {* east}
set middle_pins {clk east}
set middle_tolerance_um 10.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Macros: master, count, then the allowed edge and pin side of each
set macro_rules {
  RM_IHPSG13_1P_512x32_* 2 {{north south} {north south}}
  RM_IHPSG13_1P_256x64_* 1 {{south north}}
}
set macro_edge_gap_um 20.0

# Scan chains and clock domains
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set clock_roots {clk {port clk}}

# Clock trunks
set trunk_layers {Metal4 Metal5}
