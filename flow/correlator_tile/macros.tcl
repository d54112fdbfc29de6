# SRAM placement
# The ping-pong pair of sample buffers sits side by side along the north edge
# with pins facing south, and the context SRAM along the south edge with pins
# facing north, so that both face the lanes and accumulators in the band between.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($units) }]
set core_bottom [expr { [$core yMin] / double($units) }]
set core_top [expr { [$core yMax] / double($units) }]
set gap 20.0

proc macros_of { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [$inst isBlock] && [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } $found]
}

# Sample buffers
set sample_buffers [macros_of $block RM_IHPSG13_1P_512x32_*]
set x $core_left
foreach inst $sample_buffers {
  set master [$inst getMaster]
  set y [expr { $core_top - [$master getHeight] / double($units) }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set x [expr { $x + [$master getWidth] / double($units) + $gap }]
}

# Context SRAM
foreach inst [macros_of $block RM_IHPSG13_1P_256x64_*] {
  place_macro -macro_name [$inst getName] -location [list $core_left $core_bottom] -orientation MX
}
