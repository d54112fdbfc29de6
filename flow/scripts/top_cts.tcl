# Clock trunk of the top
# The trunk splits halfway between the two tile rows into north and south legs of
# equal length, so that all four tiles see the same latency.
source $::env(FLOW_DIR)/scripts/top_geometry.tcl
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set die_middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set trunk_master [$db findMaster $::env(TOP_TRUNK_CELL)]
set step [expr { round($::env(TOP_TRUNK_STEP) * $units) }]

# Places a trunk buffer centred on x y, fed from input_net, and returns its output net.
# The buffer takes the net's name with a suffix, because a netlist cannot hold a
# cell and a wire of one name.
proc trunk_buffer { block master name x y input_net } {
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Sinks of clk
# The SRAMs' clock pins come off first and join the tree after it is built.
# Tile clock pins are grouped by tile row, every other sink by half of the die.
# A clock gate on clk hangs on the trunk below the split rather than in a
# cluster. The AXI clock divider's gate hangs on the split itself, so that its
# tree starts two buffers above the clusters' trees, which makes up for the
# gate's delay and wire, and its registers arrive with the main tree. As a
# cluster sink the divider's registers came 1.03 ns after the main tree at the
# slow corner, and beside the cluster buffer still 0.22 to 0.39 ns after it.
source $::env(FLOW_DIR)/scripts/sram_clock_detach.tcl
set clock_net [[$block findBTerm clk] getNet]
set tile_pins [dict create north {} south {}]
set cluster_pins [dict create north {} south {}]
set gate_pins [dict create north {} south {}]
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  lassign [box_centre [$iterm getBBox]] x y
  set half [expr { $y > $die_middle ? "north" : "south" }]
  set master_name [[[$iterm getInst] getMaster] getName]
  if { $master_name eq "correlator_tile" } {
    dict lappend tile_pins $half $iterm
  } elseif { [string match sg13g2_*lgcp_* $master_name] } {
    dict lappend gate_pins $half $iterm
  } else {
    dict lappend cluster_pins $half $iterm
  }
  $iterm disconnect
}
foreach half {north south} {
  if { [llength [dict get $tile_pins $half]] != 2 } {
    utl::error FLW 971 "Expected two tile clock pins in the $half row on clk."
  }
}

# Trunk line and branch heights
lassign [centre_column $block] centre_left centre_right
set trunk_x [expr { ($centre_left + $centre_right) / 2 }]
set branch_y [dict create]
foreach half {north south} {
  set heights [lmap iterm [dict get $tile_pins $half] { lindex [box_centre [$iterm getBBox]] 1 }]
  dict set branch_y $half [expr { round(([lindex $heights 0] + [lindex $heights 1]) / 2.0) }]
}
set root_y [lindex [box_centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] 1]

# Trunk
# A root buffer stands at the pin, and repeaters split each run into equal
# segments of at most TOP_TRUNK_STEP.
proc climb { block master name x from to step net } {
  set segments [expr { max(1, int(ceil(abs($to - $from) / double($step)))) }]
  for { set segment 1 } { $segment < $segments } { incr segment } {
    set y [expr { round($from + ($to - $from) * $segment / double($segments)) }]
    set net [trunk_buffer $block $master ${name}_$segment $x $y $net]
  }
  return $net
}

set split_y [expr { ([dict get $branch_y north] + [dict get $branch_y south]) / 2 }]
set net [trunk_buffer $block $trunk_master clk_root $trunk_x $root_y $clock_net]
set net [climb $block $trunk_master clk_trunk $trunk_x $root_y $split_y $step $net]
set split_input $net
set split [trunk_buffer $block $trunk_master clk_split $trunk_x $split_y $net]

# Clock gates on clk
# The divider's gate hangs on the split itself. Every other gate stands beside
# the registers that it clocks and hangs below the split, through a buffer for
# each half and one for each group of up to eight gates, at the group's centre.
# This keeps the split within the fanout limit of 8. At the slow corner the
# gated registers came up to 0.54 ns after the main tree with the groups on the
# branch nets, and up to 0.50 ns before it with the groups level with the
# split, and the repair then put in 2,098 and 2,734 hold buffers at global
# routing.
set divider_gate [$block findInst u_clock_divider.u_gate.u_cell]
set gate_groups [dict create north {} south {}]
foreach half {north south} {
  set gates {}
  foreach iterm [dict get $gate_pins $half] {
    if { [$iterm getInst] == $divider_gate } {
      $iterm connect $split
    } else {
      lassign [box_centre [$iterm getBBox]] x y
      lappend gates [list $y $x $iterm]
    }
  }
  dict set gate_groups $half [lsort -integer -index 0 $gates]
}

proc hang_gates { block master name gates net } {
  set group 0
  for { set first 0 } { $first < [llength $gates] } { incr first 8 } {
    set members [lrange $gates $first [expr { $first + 7 }]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member y x
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set group_net [trunk_buffer $block $master ${name}_$group \
      [expr { $sum_x / $count }] [expr { $sum_y / $count }] $net]
    foreach member $members {
      [lindex $member 2] connect $group_net
    }
    incr group
  }
}

# A gate of more than 40 registers has a deeper tree below it, so its group
# buffer hangs on the split itself, a stage higher, and one of more than 100
# on the split's input, two stages higher. Below the half buffers such gates'
# registers came 0.35 to 0.48 ns after the main tree, and with the groups of
# more than 40 on the split the capture gate's still 0.37 ns after it.
set large_gates {}
set largest_gates {}
foreach half {north south} {
  set small_gates {}
  foreach gate [dict get $gate_groups $half] {
    set sinks [llength [[[[[lindex $gate 2] getInst] findITerm GCLK] getNet] getITerms]]
    if { $sinks > 100 } {
      lappend largest_gates $gate
    } elseif { $sinks > 40 } {
      lappend large_gates $gate
    } else {
      lappend small_gates $gate
    }
  }
  if { [llength $small_gates] > 0 } {
    # The half's buffer stands 20 um from the split towards its half, clear of
    # the split buffer, whose place the legalizer would otherwise share out.
    set offset [expr { round(($half eq "north" ? 20 : -20) * $units) }]
    set feed [trunk_buffer $block $trunk_master clk_gates_$half $trunk_x [expr { $split_y + $offset }] $split]
    hang_gates $block $trunk_master clk_gates_$half $small_gates $feed
  }
}
hang_gates $block $trunk_master clk_gates_large [lsort -integer -index 0 $large_gates] $split
# Release 1.3's taller tiles put the main tree later. With the largest groups
# on the split's input the CORDIC's, the prompts' and the dump capture's
# registers came 0.36, 0.44 and 0.34 ns before it at the slow corner, and
# through one buffer 0.24, 0.32 and about 0.22 ns. The CORDIC's and the
# prompts' gates therefore hang two buffers below the split's input and the
# dump capture gate one. The capture registers take the AXI settings from the
# divider's early branch, and two buffers lower the repair put 155 hold buffers
# on them.
set capture_gates {}
set late_gates {}
foreach gate $largest_gates {
  if { [string match *u_capture_gate* [[[lindex $gate 2] getInst] getName]] } {
    lappend capture_gates $gate
  } else {
    lappend late_gates $gate
  }
}
set capture_feed [trunk_buffer $block $trunk_master clk_gates_capture_feed $trunk_x \
  [expr { $split_y + round(40 * $units) }] $split_input]
hang_gates $block $trunk_master clk_gates_capture [lsort -integer -index 0 $capture_gates] $capture_feed
set late_feed [trunk_buffer $block $trunk_master clk_gates_late_feed $trunk_x \
  [expr { $split_y + round(60 * $units) }] $capture_feed]
hang_gates $block $trunk_master clk_gates_late [lsort -integer -index 0 $late_gates] $late_feed

# The tiles' buffers hang on the split's input, three stages above the
# clusters, because the tile's SRAM clock lead puts three buffer stages ahead of
# all of its registers, so that a tile input asks for 0.31 ns of hold at the fast
# corner and 0.62 ns at the slow one. With the tiles on the split, 62 tile
# inputs missed hold after the tree, by up to 0.061 ns, and took 156 hold
# buffers. Paths out of the tiles had 0.75 ns of hold in hand at the fast
# corner, which the earlier tap can spare.
set cluster_nets {}
foreach half {north south} {
  set target [dict get $branch_y $half]
  set net [climb $block $trunk_master clk_trunk_$half $trunk_x $split_y $target $step $split]
  set branch [trunk_buffer $block $trunk_master clk_branch_$half $trunk_x $target $net]

  set tiles [trunk_buffer $block $trunk_master clk_tiles_$half $trunk_x $target $split_input]
  foreach iterm [dict get $tile_pins $half] {
    $iterm connect $tiles
  }
  set cluster [trunk_buffer $block $trunk_master clk_cluster_$half $trunk_x $target $branch]
  foreach iterm [dict get $cluster_pins $half] {
    $iterm connect $cluster
  }
  lappend cluster_nets [$cluster getName]
}

# Roots of the other clock ports
# Each gets a root buffer at its pin, as clk does, so that the port net stays within
# pin access and the tree starts from the buffer's output at double width.
set other_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port == "NULL" || [$port getIoType] ne "INPUT" || [$port getNet] == $clock_net
         || [$block findInst [$port getName]_root_buffer] != "NULL" } {
      continue
    }
    set port_net [$port getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
        $iterm disconnect
      }
    }
    lassign [box_centre [[lindex [$port getBPins] 0] getBBox]] x y
    set x [expr { min(max($x, [$die xMin] + [$trunk_master getWidth]), [$die xMax] - [$trunk_master getWidth]) }]
    set y [expr { min(max($y, [$die yMin]), [$die yMax] - [$trunk_master getHeight]) }]
    set net [trunk_buffer $block $trunk_master [$port getName]_root $x $y $port_net]
    foreach iterm $loads {
      $iterm connect $net
    }
    lappend other_roots [$net getName]
  }
}

# Gated clock roots
# Listed nets are the only ones that get a tree, so the outputs of clock gates are
# named as well.
foreach inst [$block getInsts] {
  if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    lappend other_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [concat $cluster_nets [lsort -unique $other_roots]]]]
utl::info FLW 972 [format "Clock trunk split at %.1f um, branches at %.1f and %.1f um." \
  [expr { $split_y / $units }] [expr { [dict get $branch_y south] / $units }] \
  [expr { [dict get $branch_y north] / $units }]]
utl::info FLW 973 "Tree roots: [concat $cluster_nets [lsort -unique $other_roots]]."

# Hold repair options of the router, for the repair after the tree
if { [info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne "" } {
  source $::env(HOLD_REPAIR_TCL)
}
