# Logic out of the channels
# Each logic cell in a channel, even one that only overlaps a column edge, is set
# back just inside the centre column before detailed placement legalizes it. The
# placer leaves some of the top's logic in the channels, mostly near the pins, and
# repair after the clock tree remaps gates there too.
source $::env(FLOW_DIR)/scripts/top_geometry.tcl
set block [ord::get_db_block]

lassign [centre_column $block] centre_left centre_right

# Open part of the column, between the result banks at its two ends. A cell set
# back beside a bank would find no free site there, and the legalizer would
# push it out into the channel again.
set units [$block getDbUnitsPerMicron]
set halo [expr { round(20 * $units) }]
set open_low [[$block getDieArea] yMin]
set open_high [[$block getDieArea] yMax]
set die_middle [expr { ($open_low + $open_high) / 2 }]
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_1P_512x32_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] > $die_middle } {
    set open_high [expr { min($open_high, [$box yMin] - $halo) }]
  } else {
    set open_low [expr { max($open_low, [$box yMax] + $halo) }]
  }
}

set returned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }

  # Repeaters may stay in the channels, but netlist logic and cells that repair
  # remapped (remap*) may not.
  if { [odb::dbBoolProperty_find $inst top_logic] == "NULL" &&
       [regexp {^sg13g2_(buf|inv|dlygate|antenna|fill|decap|tie)} [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set y [expr { min(max([$box yMin], $open_low), $open_high - [$master getHeight]) }]
  if { [$box xMin] < $centre_left } {
    $inst setLocation $centre_left $y
    incr returned
  } elseif { [$box xMax] > $centre_right } {
    $inst setLocation [expr { $centre_right - [$master getWidth] }] $y
    incr returned
  }
}
utl::info FLW 964 "Moved $returned logic cells from the channels into the centre column."
