# Clock root of the tile
# The clk pin sits on the die edge, outside the core, and the tree builder puts its
# root buffer near the middle of the sinks. The port net then ran hundreds of
# microns from the pin, and the router left its first stretch at default width. A
# root buffer at the pin keeps the port net within pin access, and the tree is
# grown from the buffer's output at double width.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $root_net
  }
}

# Root buffer against the east core edge, in the row of the pin
set root [odb::dbInst_create $block $root_master clk_root_buffer]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { $pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax] } {
    $root setOrient [$row getOrient]
    $root setLocation [expr { [$row_box xMax] - [$root_master getWidth] }] [$row_box yMin]
  }
}
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
detailed_placement

# Roots for the tree builder
# Only listed nets get a tree, so every clock gate output is named with the root.
set tree_roots [list [$root_net getName]]
foreach inst [$block getInsts] {
  if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend tree_roots [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $tree_roots]]
utl::info FLW 981 [format "Clock root buffer at %.2f %.2f um, %d tree roots." \
  [expr { [lindex [$root getLocation] 0] / double($units) }] \
  [expr { [lindex [$root getLocation] 1] / double($units) }] [llength $tree_roots]]
