# Placed and routed DEFs of the small tile stand-in
set project [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set out $::env(MINI_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $project/tests/checks/mini_tile.v
link_design correlator_tile
create_clock -name clk -period 10 [get_ports clk]

# Floorplan as in the tile's flow
initialize_floorplan -die_area {0 0 1300 1000} -core_area {9.6 9.45 1290.24 990.99} -site CoreSite
source $project/flow/scripts/tracks.tcl
source $project/flow/correlator_tile/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x 10 -halo_width_y 10
source $project/flow/correlator_tile/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# Cells in the band between the SRAMs
set x 600
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isBlock] } {
    $inst setLocation [expr { $x * 1000 }] 500000
    $inst setPlacementStatus PLACED
    set x [expr { $x + 25 }]
  }
}
detailed_placement
write_def $out/placed.def

# Clock trunks on Metal4 and Metal5 with the double rule
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
assign_ndr -ndr clock_trunk -net clk
assign_ndr -ndr clock_trunk -net clock_trunk

# Trunk layers in the detailed router, through the flow's hook
if { [info exists ::env(TRUNK_ROUTING_TCL)] && $::env(TRUNK_ROUTING_TCL) ne "" } {
  source $::env(TRUNK_ROUTING_TCL)
}

global_route
detailed_route -output_drc $out/route_drc.rpt

# Trunk repair as at the top
# The stand-in's own route leaves clk 0.29 um from a scan_en via on Metal4, so
# it gets the repair that the top's flow runs, to stay a good input.
source $project/flow/scripts/trunk_repair.tcl
write_def $out/routed.def
write_verilog $out/routed.v
write_abstract_lef $out/correlator_tile.lef
write_db $out/routed.odb

# Parasitics of the routed stand-in
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/routed.spef
