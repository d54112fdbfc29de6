# Top floorplan geometry
# Every position at the top follows from the tile outline, the channel width and
# the centre column width.
set db [ord::get_db]
set tech [ord::get_db_tech]

set tile_master [$db findMaster correlator_tile]
if { $tile_master == "NULL" } {
  utl::error FLW 951 "No LEF view of correlator_tile is loaded."
}
set database_units [$tech getDbUnitsPerMicron]
set tile_width [expr { [$tile_master getWidth] / double($database_units) }]
set tile_height [expr { [$tile_master getHeight] / double($database_units) }]
set channel $::env(TOP_CHANNEL)
set centre_width $::env(TOP_CENTRE)

set track_pitch [expr { [[$tech findLayer Metal3] getPitch] / double($database_units) }]

proc floor_to { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

# Tile corners, die and centre column
# The tiles' lower edges sit on the Metal3 track grid, so that the tile pins land
# on the top's tracks, and are rounded down, so that no channel is wider than
# TOP_CHANNEL. The die height follows from the north tile.
set die_width [expr { 2 * ($channel + $tile_width) + $centre_width }]
set west_x $channel
set east_x [expr { $die_width - $channel - $tile_width }]
set south_y [floor_to $channel $track_pitch]
set north_y [floor_to [expr { $south_y + $tile_height + $channel }] $track_pitch]
set die_height [expr { $north_y + $tile_height + $channel }]
set centre_left [expr { $west_x + $tile_width }]
set centre_right $east_x

# East-west channels, bottom and top edge of each
set channels [dict create \
  south [list 0.0 $south_y] \
  middle [list [expr { $south_y + $tile_height }] $north_y] \
  north [list [expr { $north_y + $tile_height }] $die_height]]

# Edges of the centre column in database units, from the placed tiles
proc centre_column { block } {
  set die [$block getDieArea]
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set left [$die xMin]
  set right [$die xMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "correlator_tile" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] < $middle } {
      set left [expr { max($left, [$box xMax]) }]
    } else {
      set right [expr { min($right, [$box xMin]) }]
    }
  }
  return [list $left $right]
}

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
