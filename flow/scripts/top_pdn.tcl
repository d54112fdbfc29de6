# Power grid of the top

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tile areas on TopMetal1
# TopMetal1 over a tile carries the tile's straps, and an abstract need not block
# that layer. A routing blockage over each tile keeps the top's straps and
# signals off it.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "correlator_tile" } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Core grid
# The TopMetal2 straps are the grid's pins and also run over the tiles. The
# TopMetal1 straps are as narrow as the tile's, because the via stacks under them
# block Metal4 (see grid_keepout.tcl), which carries most of the centre column's
# vertical routing.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Tiles
# A tile brings its grid up to TopMetal1 pins, so the top only drops vias from the
# TopMetal2 straps that cross it.
define_pdn_grid -name tiles -macro -cells correlator_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

# SRAMs lying flat
# Their supply pins run upright on Metal4 and the grid does not reach them by
# itself, so Metal5 straps cross each SRAM and climb to TopMetal1.
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
define_pdn_grid -name srams -macro -cells $sram_masters -orient {R0 MX MY R180} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# SRAMs on their side
# Turned a quarter, the Metal4 supply pins run east-west, so close TopMetal1
# straps cross them instead.
define_pdn_grid -name srams_turned -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary
add_pdn_stripe -grid srams_turned -layer TopMetal1 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid srams_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams_turned -layers {TopMetal1 TopMetal2}
