# Channels of the top
source $::env(FLOW_DIR)/scripts/top_geometry.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [centre_column $block] centre_left centre_right

# Tile columns
# Standard cells stay out of both tile columns, so that their channels hold only
# wires. The blockages are soft: the global placer keeps clear of them, while the
# repeaters of design and timing repair are still legalized there. A fence round
# the centre column does not serve, because the legalizer then pushes every
# repair and clock buffer out of it.
foreach {left right} [list [$die xMin] $centre_left $centre_right [$die xMax]] {
  set blockage [odb::dbBlockage_create $block $left [$die yMin] $right [$die yMax]]
  $blockage setSoft
}

# Netlist cells
# Every cell present now is marked, so that a cell the flow adds later (port
# buffer, repeater, clock buffer or diode) can be told apart from the top's logic.
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    odb::dbBoolProperty_create $inst top_logic 1
  }
}
