# Tile and SRAM placement at the top
source $::env(FLOW_DIR)/scripts/top_geometry.tcl
set block [ord::get_db_block]

proc instances_of { block master_pattern name_pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]]
         && [string match $name_pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc place_fixed { block name x y orientation args } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation {*}$args
  [$block findInst $name] setPlacementStatus FIRM
}

# Tiles
# u_tile0 and u_tile1 form the west column, u_tile2 and u_tile3 the east column,
# even numbers to the north. The east column is mirrored so that every tile has its
# pin edge towards the centre column.
set tiles [instances_of $block correlator_tile *]
if { [llength $tiles] != 4 } {
  utl::error FLW 953 "Expected four correlator_tile instances, found [llength $tiles]."
}
foreach name $tiles {
  if { ![regexp {u_tile(\d)$} $name -> index] } {
    utl::error FLW 954 "Tile instance $name has no number."
  }
  set x [expr { $index < 2 ? $west_x : $east_x }]
  set y [expr { $index % 2 == 0 ? $north_y : $south_y }]
  set orientation [expr { $index < 2 ? "R0" : "MY" }]
  place_fixed $block $name $x $y $orientation -exact
}

# SRAMs of the centre column
# Their pins are all on the lower edge. The result banks take the two ends of the
# column with their pins turned inward. The loop state SRAM stands on its side in
# the middle of the column at mid-height, pins facing east, with the loop engine
# round it. Lying flat it would fill 417 of the column's 500 um and cut every
# vertical route between the two tile rows.
proc centred_x { block name left right } {
  set box [[$block findInst $name] getBBox]
  return [expr { ($left + $right - ([$box xMax] - [$box xMin]) / double([$block getDbUnitsPerMicron])) / 2.0 }]
}

set banks [instances_of $block RM_IHPSG13_1P_512x32_* *u_result_store*]
if { [llength $banks] != 2 } {
  utl::error FLW 955 "Expected two result SRAMs, found [llength $banks]."
}
lassign $banks north_bank south_bank
set bank_height [expr { [[[$block findInst $north_bank] getMaster] getHeight]
                        / double($database_units) }]
place_fixed $block $north_bank [centred_x $block $north_bank $centre_left $centre_right] \
  [expr { $north_y + $tile_height - $bank_height }] R0
place_fixed $block $south_bank [centred_x $block $south_bank $centre_left $centre_right] \
  $south_y MX

set loop_state [instances_of $block RM_IHPSG13_1P_256x32_* *u_loop_state*]
if { [llength $loop_state] != 1 } {
  utl::error FLW 956 "Expected one loop state SRAM, found [llength $loop_state]."
}
set loop_state_inst [$block findInst $loop_state]
$loop_state_inst setOrient R90
set loop_state_box [$loop_state_inst getBBox]
set loop_state_height [expr { ([$loop_state_box yMax] - [$loop_state_box yMin]) / double($database_units) }]
lassign [dict get $channels middle] middle_bottom middle_top
place_fixed $block $loop_state [centred_x $block $loop_state $centre_left $centre_right] \
  [expr { ($middle_bottom + $middle_top - $loop_state_height) / 2.0 }] R90

foreach name [concat $tiles $banks $loop_state] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  utl::info FLW 957 [format "%-40s %-3s %9.2f %9.2f" $name [$inst getOrient] \
    [expr { [$box xMin] / double($database_units) }] [expr { [$box yMin] / double($database_units) }]]
}
