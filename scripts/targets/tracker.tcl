# Layout and scan targets of the top

set flow_config flow/tracker/config.mk
set tile_lef build/correlator_tile/correlator_tile.lef
if { [info exists ::env(TILE_LEF)] } {
  set tile_lef $::env(TILE_LEF)
}
set lefs [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $tile_lef]

# Pins, first matching pattern wins
set pin_edges {
  sample_* west
  axi_* east
  epoch_strobe east
  irq east
  clk south
  rst_n south
  test_mode south
  scan_en south
  scan_in* south
  scan_out* south
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set pin_spans {
  sample_* middle_channel
  clk centre_column
  rst_n centre_column
  test_mode centre_column
  scan_en centre_column
  scan_in* centre_column
  scan_out* centre_column
}
set pin_layers {
  axi_* {Metal3 Metal5}
  epoch_strobe {Metal3 Metal5}
  irq {Metal3 Metal5}
}

# Macros: master, count, then the allowed edge and pin side of each
# The result banks take the two ends of the centre column with their pins
# turned inward. The loop state SRAM stands upright at mid-height with its pins
# facing east, because lying flat it blocked the column for global routing.
set macro_rules {
  RM_IHPSG13_1P_512x32_* 2 {{north south} {south north}}
  RM_IHPSG13_1P_256x32_* 1 {{any east}}
}
set macro_edge_gap_um 60.0

# Tiles: instance, column, row, orientation
set tiles {
  u_tile0 west north R0
  u_tile1 west south R0
  u_tile2 east north MY
  u_tile3 east south MY
}
set channel_um 40.0
set channel_tolerance_um 0.5

# Scan chains and clock domains
# Chains 0 to 3 pass through the four tiles in turn.
set scan_chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 axi_clk 7 sample_clk}
set clock_roots {
  clk {port clk}
  sample_clk {port sample_clk}
  axi_clk {instance *u_clock_divider*}
}

# Clock trunks
set trunk_layers {Metal4 Metal5}
