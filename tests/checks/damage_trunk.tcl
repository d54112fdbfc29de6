# A blockage 0.3 um beside the longest clock trunk wire, in a copy of the stand-in's routed DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set trunk_rules_only 1
source [file join [file dirname [info script]] ../../scripts/clock_route_report.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Longest wire of the net at the trunk width
set longest {}
foreach shape [wire_shapes [$block findNet $::env(DAMAGE_NET)]] {
  lassign $shape kind layer width x0 y0 x1 y1
  if { $kind eq "segment" && $layer in {Metal4 Metal5} && $width > [[[ord::get_db_tech] findLayer $layer] getWidth]
       && ($longest eq {} || $x1 - $x0 + $y1 - $y0 > [lindex $longest 0]) } {
    set longest [list [expr { $x1 - $x0 + $y1 - $y0 }] $layer $width $x0 $y0 $x1 $y1]
  }
}
if { $longest eq {} } {
  error "no trunk wire on $::env(DAMAGE_NET)"
}

# A 2 um blockage at its middle, 0.3 um clear of its edge: more than the
# layer's minimum spacing and less than twice it
lassign $longest length layer width x0 y0 x1 y1
set gap [expr { round(0.3 * $units) }]
set side [expr { round(0.2 * $units) }]
set half_length [expr { $units }]
set middle_x [expr { ($x0 + $x1) / 2 }]
set middle_y [expr { ($y0 + $y1) / 2 }]
set tech_layer [[ord::get_db_tech] findLayer $layer]
if { $y0 == $y1 } {
  set bottom [expr { $y0 + $width / 2 + $gap }]
  odb::dbObstruction_create $block $tech_layer [expr { $middle_x - $half_length }] $bottom \
    [expr { $middle_x + $half_length }] [expr { $bottom + $side }]
} else {
  set left [expr { $x0 + $width / 2 + $gap }]
  odb::dbObstruction_create $block $tech_layer $left [expr { $middle_y - $half_length }] \
    [expr { $left + $side }] [expr { $middle_y + $half_length }]
}
write_def $::env(BAD_DEF)
