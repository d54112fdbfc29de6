# East-edge pins by interface, from north to south
# The east edge faces the centre column at the top.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr { [$die yMax] / double($units) }]
set right [expr { [$die xMax] / double($units) }]

proc east_band { height patterns low high } {
  set names [lmap port [get_ports $patterns] { get_name $port }]
  set_io_pin_constraint -pin_names $names \
    -region right:[expr { $low * $height }]-[expr { $high * $height }]
}

east_band $height {sample_word* sample_write buffer_start} 0.66 0.78
east_band $height {dump_*} 0.52 0.64
east_band $height {rst_n scan_en} 0.46 0.49
east_band $height {update_* setup_ready} 0.20 0.44
east_band $height {scan_in* scan_out*} 0.14 0.18

# Clock pin
# The clock pin is on Metal5, a layer of the trunk rule, so that the trunk
# reaches it at double width without a narrow jog through Metal4. It sits
# mid-row, half a row above the rail at mid-height, so that the trunk leaves it
# on Metal5 between the rails' stack pads.
set core [$block getCoreArea]
set core_bottom [expr { [$core yMin] / double($units) }]
set row_height 3.78
set clock_row [expr { round(($height / 2 - $core_bottom) / $row_height) }]
set clock_y [expr { $core_bottom + ($clock_row + 0.5) * $row_height }]
place_pin -pin_name clk -layer Metal5 -location [list $right $clock_y] \
  -pin_size {2.0 0.84} -force_to_die_boundary
