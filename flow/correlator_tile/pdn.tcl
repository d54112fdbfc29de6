# Supply nets
# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) join the core nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are also the tile's supply pins. The top joins them from
# TopMetal2, so signals keep Metal1 to Metal5. The Metal5 straps tie the
# TopMetal1 straps together and lie mid-row, clear of the rails' stack pads, one
# pair in 20 rows (4.2% of Metal5). Their offset keeps them 17 um or more from
# the clk pin's row, where the trunk enters on Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 75.6 -offset 35.91
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and
# carry the supply up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
