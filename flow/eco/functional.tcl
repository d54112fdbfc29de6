# Functional ECO on the routed top
# ECO_PATCH is the generated script of netlist edits (scripts/eco_patch.py).
# New cells go beside the logic that they connect to, with every start cell
# locked, new flops become scan flops on a nearby clock leaf and join a scan
# chain, dead gates are swept, and only the touched nets are rerouted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

global_route -start_incremental

# Netlist edits
set ::eco_new_insts {}
set ::eco_new_flops {}
set ::eco_touched_nets {}
set ::eco_released_nets {}

proc eco_find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 950 "ECO net $name is not in the database."
  }
  return $net
}

# The database keeps the brackets of bus bits escaped, as the netlist reader
# wrote them for the start cells.
proc eco_db_name { name } {
  string map {[ \\[ ] \\]} $name
}

proc eco_net { name } {
  set name [eco_db_name $name]
  set block [ord::get_db_block]
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 951 "ECO net $name exists already."
  }
  dict set ::eco_touched_nets $name 1
  odb::dbNet_create $block $name
}

proc eco_cell { name master } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell == "NULL" } {
    utl::error FLW 952 "No cell $master for $name."
  }
  lappend ::eco_new_insts [odb::dbInst_create [ord::get_db_block] $cell $name]
}

# Every flop of the top is a scan flop, so a new one is made as its scan twin.
proc eco_flop { name master } {
  set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
  if { ![dict exists $twins $master] } {
    utl::error FLW 953 "Flop $name is a $master, which has no scan twin."
  }
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [dict get $twins $master]] \
              [eco_db_name $name]]
  lappend ::eco_new_insts $flop
  lappend ::eco_new_flops $flop
}

proc eco_connect { inst_name pin net_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 954 "ECO instance $inst_name is not in the database."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 955 "$inst_name has no pin $pin."
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict set ::eco_touched_nets [$old getName] 1
    dict set ::eco_released_nets [$old getName] 1
    $iterm disconnect
  }
  set net [eco_find_net $net_name]
  dict set ::eco_touched_nets [$net getName] 1
  $iterm connect $net
}

proc eco_port { port_name net_name } {
  utl::error FLW 956 "The patch rewires output port $port_name, which this stage does not do."
}

proc eco_remove_register { inst_name } {
  utl::error FLW 957 "The patch removes register $inst_name, which this stage does not do."
}

source $::env(ECO_PATCH)
set ::eco_new_names [lmap inst $::eco_new_insts { $inst getName }]
puts $report "cells added [llength $::eco_new_insts]"
puts $report "flops added [llength $::eco_new_flops]"

# Dead gates
# A gate whose output lost its last load is removed, and so on up its cone.
proc eco_is_gate { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isBlock] } {
    return 0
  }
  set name [$master getName]
  return [expr { ![string match sg13g2_*df* $name] && ![string match sg13g2_*lgcp* $name] \
                   && ![string match sg13g2_tie* $name] && ![string match sg13g2_fill* $name] \
                   && ![string match sg13g2_decap* $name] && ![string match sg13g2_antenna* $name] }]
}

set removed {}
set queue [dict keys $::eco_released_nets]
while { [llength $queue] > 0 } {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![eco_is_gate $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && ![$iterm isOutputSignal] && [$input getSigType] == "SIGNAL" } {
      lappend queue [$input getName]
      dict set ::eco_touched_nets [$input getName] 1
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  dict unset ::eco_touched_nets $name
  odb::dbNet_destroy $net
}
puts $report "gates removed [llength $removed]"
foreach line $removed {
  puts $report "  removed $line"
}

# Supplies of the new cells
global_connect

# First places
# Each new cell starts at the mean place of the start cells that it connects
# to, and cells that only meet other new cells follow in later rounds.
proc eco_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set placed {}
for { set round 0 } { $round < 6 } { incr round } {
  foreach inst $::eco_new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        set name [$neighbour getName]
        if { [dict exists $start_cells $name] || [dict exists $placed $name] } {
          lassign [eco_center $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $::eco_new_insts {
  if { ![dict exists $placed [$inst getName]] } {
    utl::error FLW 958 "New cell [$inst getName] connects to no placed cell."
  }
}

# Buffered copies
# A new load on a start net moves to the copy of that net, behind the start
# design's buffers, whose driver is nearest. A tile or SRAM pin that has
# buffered copies keeps the load that the start design gave it.
proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_copies { net } {
  set copies [list $net]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      set outputs {}
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend outputs [[$inst findITerm X] getNet]
      } elseif { [string match sg13g2_inv_* [[$inst getMaster] getName]] } {
        # the far side of an inverter pair
        set inverted [[$inst findITerm Y] getNet]
        if { $inverted != "NULL" } {
          foreach second [$inverted getITerms] {
            set pair [$second getInst]
            if { ![$second isOutputSignal] && [string match sg13g2_inv_* [[$pair getMaster] getName]] } {
              lappend outputs [[$pair findITerm Y] getNet]
            }
          }
        }
      }
      foreach output $outputs {
        if { $output != "NULL" && [lsearch -exact $copies $output] < 0 } {
          lappend copies $output
          lappend queue $output
        }
      }
    }
  }
  return $copies
}

set retargeted 0
foreach inst $::eco_new_insts {
  lassign [eco_center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isOutputSignal] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [string match eco_* [$net getName]] || [$iterm getMTerm] == "NULL" } {
      continue
    }
    set best $net
    set best_distance -1
    set copies [eco_copies $net]
    foreach copy $copies {
      set driver [eco_driver $copy]
      if { $driver == "NULL" } {
        continue
      }
      if { [llength $copies] > 1 && [[$driver getInst] isBlock] } {
        continue
      }
      lassign [eco_center [$driver getInst]] driver_x driver_y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $copy
        set best_distance $distance
      }
    }
    if { $best != $net } {
      $iterm disconnect
      $iterm connect $best
      dict set ::eco_touched_nets [$best getName] 1
      incr retargeted
    }
  }
}
puts $report "new loads moved to buffered copies $retargeted"

# Legal places
# Every start cell stays where it is. Each new cell, largest first, takes the
# free stretch of a row nearest to its first place, where free means holding
# fill cells only. The fill cells under the new cells are removed, and the
# gaps are filled again after routing.
proc eco_is_fill { inst } {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc eco_legalize { insts } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr { 150 * $units }]
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst $insts {
    lassign [eco_center $inst] x y
    set x_min [expr { min($x_min, $x - $reach) }]
    set x_max [expr { max($x_max, $x + $reach) }]
    set y_min [expr { min($y_min, $y - $reach) }]
    set y_max [expr { max($y_max, $y + $reach) }]
  }

  # rows in reach, and what stands in them
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] < $y_min || [$box yMin] > $y_max } {
      continue
    }
    if { [$box xMax] < $x_min || [$box xMin] > $x_max } {
      continue
    }
    dict set rows "[$box yMin] [$box xMin]" [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth] {}]
  }
  set moving {}
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if { [eco_is_fill $inst] || [dict exists $moving [$inst getName]] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max } {
      continue
    }
    dict for {key row} $rows {
      if { [$box yMin] < [lindex $row 2] && [$box yMax] > [lindex $key 0] \
             && [$box xMin] < [lindex $row 1] && [$box xMax] > [lindex $row 0] } {
        dict set rows $key [lreplace $row 5 5 [concat [lindex $row 5] [list [list [$box xMin] [$box xMax]]]]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    dict for {key row} $rows {
      if { [$box yMin] < [lindex $row 2] && [$box yMax] > [lindex $key 0] \
             && [$box xMin] < [lindex $row 1] && [$box xMax] > [lindex $row 0] } {
        dict set rows $key [lreplace $row 5 5 [concat [lindex $row 5] [list [list [$box xMin] [$box xMax]]]]]
      }
    }
  }

  # free stretches of each row
  set gaps {}
  dict for {key row} $rows {
    set row_y [lindex $key 0]
    lassign $row row_x_min row_x_max row_y_max orient site taken
    set cursor $row_x_min
    set pieces {}
    foreach piece [lsort -integer -index 0 $taken] {
      lassign $piece from to
      if { $from > $cursor } {
        lappend pieces [list $cursor $from]
      }
      set cursor [expr { max($cursor, $to) }]
    }
    if { $cursor < $row_x_max } {
      lappend pieces [list $cursor $row_x_max]
    }
    dict set gaps $key [list $row_x_min $orient $site $row_y_max $pieces]
  }
  set free 0
  dict for {key gap} $gaps {
    foreach piece [lindex $gap 4] {
      set free [expr { $free + [lindex $piece 1] - [lindex $piece 0] }]
    }
  }
  utl::info FLW 964 "[dict size $gaps] row pieces in reach, [format %.0f [expr { double($free) / $units }]] um free."

  set order [lsort -decreasing -integer -index 0 [lmap inst $insts { list [[$inst getMaster] getWidth] $inst }]]
  foreach entry $order {
    lassign $entry width inst
    if { [[$inst getMaster] getHeight] > 4 * $units } {
      utl::error FLW 962 "[$inst getName] is taller than a row."
    }
    lassign [eco_center $inst] target_x target_y
    set target_x [expr { $target_x - $width / 2 }]
    set best {}
    dict for {key gap} $gaps {
      set row_y [lindex $key 0]
      lassign $gap row_x_min orient site row_y_max pieces
      set row_cost [expr { abs($row_y - $target_y + ($row_y_max - $row_y) / 2) }]
      if { $best != {} && $row_cost >= [lindex $best 0] } {
        continue
      }
      set index 0
      foreach piece $pieces {
        lassign $piece from to
        set from [expr { $row_x_min + int(ceil(double($from - $row_x_min) / $site)) * $site }]
        if { $to - $from >= $width } {
          set x [expr { max($from, min($target_x, $to - $width)) }]
          set x [expr { $row_x_min + (($x - $row_x_min) / $site) * $site }]
          if { $x < $from } {
            set x $from
          }
          set cost [expr { $row_cost + abs($x - $target_x) }]
          if { $best == {} || $cost < [lindex $best 0] } {
            set best [list $cost $key $index $x]
          }
        }
        incr index
      }
    }
    if { $best == {} } {
      utl::error FLW 963 "No free row stretch for [$inst getName]."
    }
    lassign $best cost key index x
    set row_y [lindex $key 0]
    lassign [dict get $gaps $key] row_x_min orient site row_y_max pieces
    lassign [lindex $pieces $index] from to
    set split {}
    if { $x > $from } {
      lappend split [list $from $x]
    }
    if { $x + $width < $to } {
      lappend split [list [expr { $x + $width }] $to]
    }
    set pieces [lreplace $pieces $index $index {*}$split]
    dict set gaps $key [list $row_x_min $orient $site $row_y_max $pieces]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
  }

  # fill cells under the new cells
  set freed 0
  foreach inst [$block getInsts] {
    if { ![eco_is_fill $inst] } {
      continue
    }
    set box [$inst getBBox]
    foreach new $insts {
      set new_box [$new getBBox]
      if { [$box xMin] < [$new_box xMax] && [$box xMax] > [$new_box xMin] \
             && [$box yMin] < [$new_box yMax] && [$box yMax] > [$new_box yMin] } {
        odb::dbInst_destroy $inst
        incr freed
        break
      }
    }
  }
  return $freed
}

puts $report "fill cells removed [eco_legalize $::eco_new_insts]"

proc eco_nearest { insts x y } {
  set best "NULL"
  set best_distance 0
  foreach inst $insts {
    lassign [eco_center $inst] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Clusters of new cells by place, at most size each, by halving along the
# longer side
proc eco_clusters { insts size } {
  if { [llength $insts] <= $size } {
    return [list $insts]
  }
  set places [lmap inst $insts { concat [list $inst] [eco_center $inst] }]
  set xs [lmap entry $places { lindex $entry 1 }]
  set ys [lmap entry $places { lindex $entry 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $places]
  set half [expr { [llength $sorted] / 2 }]
  set low [lmap entry [lrange $sorted 0 [expr { $half - 1 }]] { lindex $entry 0 }]
  set high [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
  concat [eco_clusters $low $size] [eco_clusters $high $size]
}

proc eco_centroid { insts } {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [eco_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]
}

# Clock leaves of the new flops
# The leaves near the new flops are full, and a far leaf breaks the clock slew
# limit, so the new flops get leaves of their own. Each cluster of up to seven
# flops hangs on a new leaf inverter of the same cell as the nearest start
# leaf of the ungated core clock, fed from that leaf's parent net. The new
# leaves then sit at the same depth of the tree as their neighbours.
proc eco_clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [eco_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] } {
      return [[$driver getInst] getName]
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if { $input == "NULL" } {
      return ""
    }
    set net $input
  }
  return ""
}

set leaf_buffers {}
foreach net [$block getNets] {
  if { ![string match clknet_leaf_* [$net getName]] || [eco_clock_source $net] != "clk" } {
    continue
  }
  set driver [eco_driver $net]
  if { $driver != "NULL" } {
    lappend leaf_buffers [$driver getInst]
  }
}
if { [llength $leaf_buffers] == 0 } {
  utl::error FLW 959 "No leaf net of the core clock was found."
}

set leaf_count 0
set new_leaves {}
foreach cluster [eco_clusters $::eco_new_flops 7] {
  lassign [eco_centroid $cluster] x y
  set model "NULL"
  foreach entry [lsort -integer -index 1 [lmap buffer $leaf_buffers {
    lassign [eco_center $buffer] buffer_x buffer_y
    list $buffer [expr { abs($buffer_x - $x) + abs($buffer_y - $y) }]
  }]] {
    set candidate [lindex $entry 0]
    if { [llength [[[$candidate findITerm A] getNet] getITerms]] <= 8 } {
      set model $candidate
      break
    }
  }
  if { $model == "NULL" } {
    utl::error FLW 960 "No branch of the core clock has room for a new leaf."
  }
  set parent [[$model findITerm A] getNet]
  set leaf [odb::dbInst_create $block [$model getMaster] "clkbuf_eco_leaf_$leaf_count"]
  set leaf_net [odb::dbNet_create $block "clknet_eco_leaf_$leaf_count"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  lappend ::eco_new_insts $leaf
  dict set ::eco_touched_nets [$parent getName] 1
  dict set ::eco_touched_nets [$leaf_net getName] 1
  foreach flop $cluster {
    [$flop findITerm CLK] connect $leaf_net
  }
  puts $report "clock leaf clkbuf_eco_leaf_$leaf_count ([[$model getMaster] getName]) on [$parent getName] beside [$model getName], [llength $cluster] flops"
  lappend new_leaves $leaf
  incr leaf_count
}
puts $report "fill cells removed for clock leaves [eco_legalize $new_leaves]"

# Scan
# The new flops take their scan enable from the nearest start flop and are
# stitched, nearest first, into a core clock chain just ahead of the chain
# flop nearest to them. The stitch report is rewritten with the new lengths.
set start_flops {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend start_flops $inst
  }
}


foreach flop $::eco_new_flops {
  lassign [eco_center $flop] x y
  set enable_net [[[eco_nearest $start_flops $x $y] findITerm SCE] getNet]
  [$flop findITerm SCE] connect $enable_net
  dict set ::eco_touched_nets [$enable_net getName] 1
}

set chains {}
set chain_of {}
set stitch_report $::env(ECO_SCAN_REPORT_IN)
set stream [open $stitch_report r]
set chain ""
while { [gets $stream line] >= 0 } {
  if { [regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length] } {
    dict set chains $chain [list $clock {}]
  } elseif { [string trim $line] != "" && $chain != "" } {
    set name [string map {\\ {}} [string trim $line]]
    dict set chains $chain [list [lindex [dict get $chains $chain] 0] [concat [lindex [dict get $chains $chain] 1] [list $name]]]
    dict set chain_of $name $chain
  }
}
close $stream

set sum_x 0
set sum_y 0
foreach flop $::eco_new_flops {
  lassign [eco_center $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $::eco_new_flops]
if { $count > 0 } {
  set center_x [expr { $sum_x / $count }]
  set center_y [expr { $sum_y / $count }]
  set candidates {}
  foreach inst $start_flops {
    set name [$inst getName]
    if { [dict exists $chain_of $name] && [lindex [dict get $chains [dict get $chain_of $name]] 0] == "clk" } {
      lappend candidates $inst
    }
  }
  set next [eco_nearest $candidates $center_x $center_y]
  if { $next == "NULL" } {
    utl::error FLW 961 "No core clock chain flop was found in $stitch_report."
  }
  set chain [dict get $chain_of [$next getName]]
  set scan_input [$next findITerm SCD]
  set source_net [$scan_input getNet]
  dict set ::eco_touched_nets [$source_net getName] 1
  $scan_input disconnect

  # nearest-neighbour order from the flop ahead of the insertion point
  set order {}
  set left $::eco_new_flops
  lassign [eco_center $next] x y
  while { [llength $left] > 0 } {
    set flop [eco_nearest $left $x $y]
    lappend order $flop
    set left [lsearch -all -inline -not -exact $left $flop]
    lassign [eco_center $flop] x y
  }
  set order [lreverse $order]
  foreach flop $order {
    [$flop findITerm SCD] connect $source_net
    set output [[$flop findITerm Q] getNet]
    if { $output == "NULL" } {
      set output [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm Q] connect $output
    }
    dict set ::eco_touched_nets [$output getName] 1
    set source_net $output
  }
  $scan_input connect $source_net

  set members [lindex [dict get $chains $chain] 1]
  set position [lsearch -exact $members [$next getName]]
  set members [linsert $members $position {*}[lmap flop $order { $flop getName }]]
  dict set chains $chain [list clk $members]
  puts $report "scan chain $chain takes [llength $order] flops ahead of [$next getName]"
}

set stream [open $::env(ECO_SCAN_REPORT_OUT) w]
dict for {chain entry} $chains {
  lassign $entry clock members
  puts $stream "chain $chain clock $clock length [llength $members]"
  foreach name $members {
    puts $stream "  $name"
  }
}
close $stream

# Shared nets
# A start net that the patch gives more than four new loads, such as a reset
# or a scan enable, feeds them through new buffers, one for each cluster of up
# to eight, so that its own loads keep their timing.
set fanins {}
foreach inst $::eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isOutputSignal] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { ![dict exists $start_nets [$net getName]] || [$net getSigType] != "SIGNAL" \
           || [string match clknet_* [$net getName]] } {
      continue
    }
    dict lappend fanins [$net getName] $iterm
  }
}
set fanout_count 0
set fanout_buffers {}
dict for {name iterms} $fanins {
  if { [llength $iterms] <= 4 } {
    continue
  }
  set net [$block findNet $name]
  set by_inst {}
  foreach iterm $iterms {
    dict lappend by_inst [[$iterm getInst] getName] $iterm
  }
  set insts [lmap inst_name [dict keys $by_inst] { $block findInst $inst_name }]
  foreach cluster [eco_clusters $insts 8] {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_fanout_$fanout_count"]
    set output [odb::dbNet_create $block "eco_fanout_net_$fanout_count"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach inst $cluster {
      foreach iterm [dict get $by_inst [$inst getName]] {
        $iterm disconnect
        $iterm connect $output
      }
    }
    lassign [eco_centroid $cluster] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_new_insts $buffer
    lappend fanout_buffers $buffer
    dict set ::eco_touched_nets [$output getName] 1
    incr fanout_count
  }
  puts $report "net $name feeds [llength $iterms] new loads through [llength [eco_clusters $insts 8]] buffers"
}
if { [llength $fanout_buffers] > 0 } {
  puts $report "fill cells removed for fanout buffers [eco_legalize $fanout_buffers]"
}


proc eco_moved { report step start_cells } {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] != [$inst getLocation] } {
      lappend moved $name
    }
  }
  puts $report "start cells moved after $step [llength $moved]"
  foreach name $moved {
    puts $report "  moved $name"
  }
}
eco_moved $report "first places" $start_cells

# Repair of the changed paths
# Every net that the ECO did not touch is held, so repair can only size and
# buffer the new logic and the nets that it joins.
estimate_parasitics -placement
set held 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && ![dict exists $::eco_touched_nets [$net getName]] } {
    $net setDoNotTouch 1
    incr held
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setDoNotTouch 1
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN)
eco_moved $report "repair of design rules" $start_cells
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
# Repair may have removed new buffers, so the new cells are found again by name.
set patch_names {}
foreach name $::eco_new_names {
  dict set patch_names $name 1
}
set new_cells {}
set repaired 0
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] || [eco_is_fill $inst] } {
    continue
  }
  lappend new_cells $inst
  if { ![dict exists $patch_names [$inst getName]] } {
    incr repaired
  }
}
puts $report "cells added by repair $repaired"
eco_moved $report "hold repair" $start_cells
puts $report "fill cells removed after repair [eco_legalize $new_cells]"
eco_moved $report "legal places after repair" $start_cells
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    incr added
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        dict set ::eco_touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
puts $report "cells added after repair $added"

eco_moved $report "all placement" $start_cells

# Routing of the touched nets
set rerouted 0
foreach name [dict keys $::eco_touched_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets rerouted $rerouted"
foreach name [lsort [dict keys $::eco_touched_nets]] {
  puts $report "  net $name"
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

eco_moved $report "routing" $start_cells
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_moved $report "fill" $start_cells
close $report

# The report and GDS steps take this as their filled database.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
