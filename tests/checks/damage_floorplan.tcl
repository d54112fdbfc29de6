# One fault, chosen by DAMAGE, in a copy of the stand-in's placed DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if { [info exists ::env(DAMAGE_LEFS)] } {
  foreach lef $::env(DAMAGE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

switch $::env(DAMAGE) {
  pins {
    place_pin -pin_name clk -layer Metal2 -location {650 1000} -force_to_die_boundary
  }
  orientation {
    set sram [$block findInst u_context]
    $sram setPlacementStatus PLACED
    $sram setOrient R0
  }
  keepout {
    [$block findInst u_flop0] setLocation [expr { 100 * $units }] [expr { 796 * $units }]
  }
  scan_flop {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbp_1] u_plain_flop]
    $flop setLocation [expr { 700 * $units }] [expr { 400 * $units }]
    $flop setPlacementStatus PLACED
  }
  chain {
    [[$block findInst u_flop5] findITerm SCD] disconnect
  }
  layers {
    place_pin -pin_name rst_n -layer TopMetal1 -location {1300 480} -pin_size {4 4} -force_to_die_boundary
  }
  tile_channel {
    set tile [$block findInst u_tile1]
    $tile setPlacementStatus PLACED
    lassign [$tile getLocation] x y
    $tile setLocation $x [expr { $y + 10 * $units }]
  }
  sample_pin {
    place_pin -pin_name sample_valid -layer Metal4 -location {1500 0} -force_to_die_boundary
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}
write_def $::env(BAD_DEF)
