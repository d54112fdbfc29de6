# Logic out of the channels
# The placer leaves some of the top's logic in the channels, mostly near the pins.
# Each such cell, even one that only overlaps a column edge, is set back just
# inside the centre column, where the detailed
# placement of this stage legalizes it, before the clock tree is built.
source $::env(FLOW_DIR)/scripts/top_geometry.tcl
set block [ord::get_db_block]

lassign [centre_column $block] centre_left centre_right
set returned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [odb::dbBoolProperty_find $inst top_logic] == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < $centre_left } {
    $inst setLocation $centre_left [$box yMin]
    incr returned
  } elseif { [$box xMax] > $centre_right } {
    $inst setLocation [expr { $centre_right - [$master getWidth] }] [$box yMin]
    incr returned
  }
}
utl::info FLW 964 "Moved $returned logic cells from the channels into the centre column."
