# Placed and routed DEFs of the small top stand-in, from the stand-in tile's LEF
set project [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set out $::env(MINI_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $out/correlator_tile.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $project/tests/checks/mini_top.v
link_design tracker
create_clock -name clk -period 10 [get_ports clk]
create_clock -name sample_clk -period 20 [get_ports sample_clk]

# Floorplan with the top's own scripts
set ::env(FLOW_DIR) $project/flow
set ::env(TOP_CHANNEL) 40
set ::env(TOP_CENTRE) 500
set ::env(PLACE_SITE) CoreSite
source $project/flow/scripts/top_die.tcl
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite
source $project/flow/scripts/tracks.tcl
source $project/flow/scripts/top_floorplan.tcl
cut_rows -halo_width_x 10 -halo_width_y 10
source $project/flow/scripts/top_pins.tcl

# Cells in the centre column at mid-height
set x 1400
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isBlock] } {
    $inst setLocation [expr { $x * 1000 }] 1060000
    $inst setPlacementStatus PLACED
    set x [expr { $x + 25 }]
  }
}

# The clock root buffer stands at the clk pin, as in the top's clock tree, so
# that the port net stays within pin access and takes no antenna jumper. The
# spine buffer stays at mid-height, so the net between them is a trunk up the
# centre column.
set clock_pin [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
[[ord::get_db_block] findInst u_clock_root] setLocation \
  [expr { ([$clock_pin xMin] + [$clock_pin xMax]) / 2 }] [$clock_pin yMax]
detailed_placement
write_def $out/top_placed.def

# Trunks with the double rule
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net {clk clock_root axi_clk} {
  assign_ndr -ndr clock_trunk -net $net
}

# Trunk layers in the detailed router, through the flow's hook
if { [info exists ::env(TRUNK_ROUTING_TCL)] && $::env(TRUNK_ROUTING_TCL) ne "" } {
  source $::env(TRUNK_ROUTING_TCL)
}

global_route
detailed_route -output_drc $out/top_route_drc.rpt
source $project/flow/scripts/trunk_repair.tcl
write_def $out/top_routed.def
write_verilog $out/top_routed.v
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/top_routed.spef
