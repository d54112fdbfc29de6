# Channels of the top
source $::env(FLOW_DIR)/scripts/top_geometry.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [centre_column $block] centre_left centre_right

# Repeaters of the edge ports
# Each signal port on the east and west edges gets a buffer beside its pin and a
# second one at the channel's mouth, with the channel wire between the two. Both
# are fixed and kept from the repairs, which would rebuild them in the column.
# With the second buffer halfway along the channel, timing-driven placement
# spread the registers behind these long nets over the column.
set channel_master [[ord::get_db] findMaster sg13g2_buf_8]
set pin_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_inputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_inputs [get_full_name $source]
  }
}

proc row_at { block x y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x <= [$box xMax] } {
      return $row
    }
  }
  utl::error FLW 966 [format "No row at %.2f %.2f um." [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# Room in the row at y, in a cluster that grows from x start in the direction
# given (1 east, -1 west), as the row and the room's left edge
proc take_room { block start y direction width } {
  set row [row_at $block $start $y]
  set box [$row getBBox]
  set key [list [$row getName] $start]
  if { ![dict exists $::clusters $key] } {
    set site [[$row getSite] getWidth]
    set first [expr { [$box xMin] + ($start - [$box xMin]) / $site * $site }]
    dict set ::clusters $key [list $first [$box yMin] $first [$box yMax]]
  }
  lassign [dict get $::clusters $key] x0 y0 x1 y1
  if { $direction > 0 } {
    set x $x1
    set x1 [expr { $x1 + $width }]
  } else {
    set x [expr { $x0 - $width }]
    set x0 $x
  }
  dict set ::clusters $key [list $x0 $y0 $x1 $y1]
  return [list $row $x]
}

proc place_repeater { block inst start y direction } {
  lassign [take_room $block $start $y $direction [[$inst getMaster] getWidth]] row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

set ::clusters {}
set repeated 0
set margin [expr { 2 * $database_units }]

# Room for the root buffer that the clock tree step puts at each clock input
foreach name $clock_inputs {
  set port [$block findBTerm $name]
  if { $port == "NULL" || [$port getIoType] ne "INPUT" } {
    continue
  }
  lassign [box_centre [$port getBBox]] pin_x pin_y
  if { $pin_x < $centre_left } {
    take_room $block [expr { [$die xMin] + $margin }] $pin_y 1 [expr { 3 * [$channel_master getWidth] }]
  } elseif { $pin_x > $centre_right } {
    take_room $block [expr { [$die xMax] - $margin }] $pin_y -1 [expr { 3 * [$channel_master getWidth] }]
  }
}

foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$port getBPins]] == 0 } {
    continue
  }
  lassign [box_centre [$port getBBox]] pin_x pin_y
  if { $pin_x > $centre_left && $pin_x < $centre_right } {
    continue
  }
  set input [expr { [$port getIoType] eq "INPUT" }]
  if { $input && [$port getName] in $clock_inputs } {
    continue
  }

  # The port keeps its net and its name, and the net's other pins move to a new
  # core net. With the port moved to a new net instead, an output's driver kept
  # a net of the port's name, and the flat timing found no parasitics for it.
  set name [string map {[ _ ] {}} [$port getName]]
  set pin_buffer [odb::dbInst_create $block [expr { $input ? $channel_master : $pin_master }] \
    ${name}_pin_buffer]
  set channel_buffer [odb::dbInst_create $block $channel_master ${name}_channel_buffer]
  set channel_net [odb::dbNet_create $block ${name}_channel]
  set core_net [odb::dbNet_create $block ${name}_core]
  foreach new_net [list $channel_net $core_net] {
    $new_net setSigType [$net getSigType]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $core_net
  }
  if { $input } {
    [$pin_buffer findITerm A] connect $net
    [$pin_buffer findITerm X] connect $channel_net
    [$channel_buffer findITerm A] connect $channel_net
    [$channel_buffer findITerm X] connect $core_net
  } else {
    [$channel_buffer findITerm A] connect $core_net
    [$channel_buffer findITerm X] connect $channel_net
    [$pin_buffer findITerm A] connect $channel_net
    [$pin_buffer findITerm X] connect $net
  }
  $net setDoNotTouch 1
  $channel_net setDoNotTouch 1

  if { $pin_x < $centre_left } {
    place_repeater $block $pin_buffer [expr { [$die xMin] + $margin }] $pin_y 1
    place_repeater $block $channel_buffer [expr { $centre_left - $margin }] $pin_y -1
  } else {
    place_repeater $block $pin_buffer [expr { [$die xMax] - $margin }] $pin_y -1
    place_repeater $block $channel_buffer [expr { $centre_right + $margin }] $pin_y 1
  }
  incr repeated
}
global_connect
utl::info FLW 965 "Fixed repeaters of $repeated edge ports in the channels."

# Tile columns
# Hard blockages close both tile columns to every cell but the repeaters above,
# so that every placement, repair and ECO keeps the top's logic and the cells
# that the flow adds in the centre column. A fence round the column does not
# serve, because the placers put every cell outside its group, the port, clock,
# repair and hold buffers among them, outside the fence.
foreach {west left right} [list 1 [$die xMin] $centre_left 0 $centre_right [$die xMax]] {
  set bands {}
  dict for {key box} $::clusters {
    lassign $box x0 y0 x1 y1
    if { ($x1 <= $centre_left) == $west } {
      dict lappend bands $y0 [list $x0 $x1 $y1]
    }
  }
  set bottom [$die yMin]
  foreach y0 [lsort -integer [dict keys $bands]] {
    set pieces [lsort -integer -index 0 [dict get $bands $y0]]
    set y1 [lindex $pieces 0 2]
    if { $y0 > $bottom } {
      odb::dbBlockage_create $block $left $bottom $right $y0
    }
    set x $left
    foreach piece $pieces {
      lassign $piece x0 x1
      if { $x0 > $x } {
        odb::dbBlockage_create $block $x $y0 $x0 $y1
      }
      set x $x1
    }
    if { $x < $right } {
      odb::dbBlockage_create $block $x $y0 $right $y1
    }
    set bottom $y1
  }
  if { $bottom < [$die yMax] } {
    odb::dbBlockage_create $block $left $bottom $right [$die yMax]
  }
}
