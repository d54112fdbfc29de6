# Floorplan and scan targets on a placed or routed DEF
source [file join [file dirname [info script]] check_common.tcl]

proc box_um { box } {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Nearest die edge of a box and its distance
proc nearest_edge { box die } {
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set best {}
  foreach {edge distance} [list west [expr { $x0 - $dx0 }] east [expr { $dx1 - $x1 }] \
                               south [expr { $y0 - $dy0 }] north [expr { $dy1 - $y1 }]] {
    if { $best eq {} || $distance < [lindex $best 1] } {
      set best [list $edge $distance]
    }
  }
  return $best
}

# Side of a macro that its signal pins face
proc pin_side { inst } {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set sum_x [expr { $sum_x + ($px0 + $px1) / 2.0 }]
    set sum_y [expr { $sum_y + ($py0 + $py1) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    return none
  }
  return [lindex [nearest_edge [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] \
                                     [expr { $sum_x / $count }] [expr { $sum_y / $count }]] \
                               [list $x0 $y0 $x1 $y1]] 0]
}

proc is_sequential { master_name } {
  return [regexp {^sg13g2_(s?df|dl[hl])} $master_name]
}

proc passes_signal { master_name } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master_name]
}

# Sinks behind a net, through buffers, inverters and delay cells
proc sinks_through_buffers { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [passes_signal $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm $inst $pin]
      }
    }
  }
  return $found
}

# Clock domain of a flop, traced back from its clock pin
proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 200 } { incr depth } {
    foreach bterm [$net getBTerms] {
      dict for {domain root} $::clock_roots {
        if { [lindex $root 0] eq "port" && [$bterm getName] eq [lindex $root 1] } {
          return $domain
        }
      }
      return "port:[$bterm getName]"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return "undriven:[$net getName]"
    }
    set source [$driver getInst]
    dict for {domain root} $::clock_roots {
      if { [lindex $root 0] eq "instance" && [string match [lindex $root 1] [$source getName]] } {
        return $domain
      }
    }
    set input "NULL"
    foreach pin {A CLK} {
      set iterm [$source findITerm $pin]
      if { $iterm != "NULL" } {
        set input $iterm
        break
      }
    }
    if { $input == "NULL" } {
      return "cell:[$source getName]"
    }
    set net [$input getNet]
  }
  return unknown
}

run_check check_floorplan {
  set level [load_level]
  set block [ord::get_db_block]
  set die [box_um [$block getDieArea]]
  set core [box_um [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign $core core_x0 core_y0 core_x1 core_y1
  puts [format "level %s, die %.2f x %.2f um, core %.2f x %.2f um" $level \
    [expr { $die_x1 - $die_x0 }] [expr { $die_y1 - $die_y0 }] \
    [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }]]

  # Instances by kind
  set macros {}
  set cells {}
  set unplaced 0
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      incr unplaced
    }
    if { [$inst isBlock] } {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  if { $unplaced > 0 } {
    fail placement "$unplaced instances are not placed"
  } else {
    pass placement "[llength $cells] cells and [llength $macros] macros placed"
  }

  # Routed or only placed
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }

  # Utilization
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
      continue
    }
    set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr { $macro_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
  set measured [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set figures [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
  if { ![info exists utilization_target] } {
    pass utilization [format "%.1f%% (%s), no target at this level" $measured $figures]
  } else {
    if { $routed } {
      set judged $measured
      set how "routed"
    } else {
      set judged [expr { 100.0 * ($placement_growth * $cell_area + $macro_area) / $core_area }]
      set how [format "placed %.1f%%, projected with cells x %.2f" $measured $placement_growth]
    }
    set detail [format "%.1f%% (%s; %s) against %.1f +- %.1f%%" $judged $how $figures \
      $utilization_target $utilization_tolerance]
    if { abs($judged - $utilization_target) > $utilization_tolerance } {
      fail utilization $detail
    } else {
      pass utilization $detail
    }
  }

  # Macro keep-outs
  # The halo is the row halo that the flow cuts round each SRAM, read from its
  # config.mk. Tiles get no halo, since their channels are checked apart.
  if { [catch { set halo [flow_setting MACRO_ROW_HALO_X] ; lappend halo [flow_setting MACRO_ROW_HALO_Y] }] } {
    set halo [flow_setting MACRO_PLACE_HALO]
  }
  lassign $halo halo_x halo_y
  set intruders {}
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    set is_sram [string match RM_IHPSG13_* [[$macro getMaster] getName]]
    set hx [expr { $is_sram ? $halo_x : 0.0 }]
    set hy [expr { $is_sram ? $halo_y : 0.0 }]
    foreach inst $cells {
      lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
      if { $cx1 > $mx0 - $hx + 0.001 && $cx0 < $mx1 + $hx - 0.001
           && $cy1 > $my0 - $hy + 0.001 && $cy0 < $my1 + $hy - 0.001 } {
        lappend intruders "[$inst getName] near [$macro getName]"
      }
    }
  }
  if { [llength $intruders] > 0 } {
    fail keepout "[llength $intruders] cells inside a macro or its halo of $halo_x x $halo_y um, first: [lindex $intruders 0]"
  } else {
    pass keepout "no cell inside a macro or its halo of $halo_x x $halo_y um"
  }

  # Pin sides
  set misplaced {}
  set ports 0
  set bad_layers {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr ports
    set name [$bterm getName]
    set wanted {}
    foreach {pattern edge} $pin_edges {
      if { [string match $pattern $name] } {
        set wanted $edge
        break
      }
    }
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 } {
      lappend misplaced "$name unplaced"
      continue
    }
    set box [box_um [$bterm getBBox]]
    lassign [nearest_edge $box $die] edge distance
    if { $wanted eq "" || $edge ne $wanted || $distance > 1.0 } {
      lappend misplaced "$name on $edge (wanted $wanted)"
    }
    foreach bpin $pins {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if { $layer ni $signal_layers } {
          lappend bad_layers "pin $name on $layer"
        }
      }
    }
  }
  if { [llength $misplaced] > 0 } {
    fail pins "[llength $misplaced] of $ports signal pins off their edge: [lrange $misplaced 0 4]"
  } else {
    pass pins "$ports signal pins on their edges"
  }

  if { [info exists middle_pins] } {
    foreach {name edge} $middle_pins {
      set bterm [$block findBTerm $name]
      if { $bterm == "NULL" } {
        fail pins:$name "no port $name"
        continue
      }
      lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
      if { $edge in {east west} } {
        set offset [expr { ($py0 + $py1) / 2.0 - ($die_y0 + $die_y1) / 2.0 }]
      } else {
        set offset [expr { ($px0 + $px1) / 2.0 - ($die_x0 + $die_x1) / 2.0 }]
      }
      set detail [format "%.2f um from the middle of the %s edge (at most %.1f)" $offset $edge $middle_tolerance_um]
      if { abs($offset) > $middle_tolerance_um } {
        fail pins:$name $detail
      } else {
        pass pins:$name $detail
      }
    }
  }

  # Macro placement and orientation
  foreach {pattern count placements} $macro_rules {
    set found {}
    foreach macro $macros {
      if { [string match $pattern [[$macro getMaster] getName]] } {
        lappend found $macro
      }
    }
    if { [llength $found] != $count } {
      fail macros:$pattern "[llength $found] placed, $count expected"
      continue
    }
    set unused $placements
    set wrong {}
    foreach macro $found {
      lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
      set gaps [dict create west [expr { $mx0 - $core_x0 }] east [expr { $core_x1 - $mx1 }] \
                            south [expr { $my0 - $core_y0 }] north [expr { $core_y1 - $my1 }]]
      set side [pin_side $macro]
      if { [llength $placements] == 0 } {
        continue
      }
      set index -1
      foreach placement $unused {
        lassign $placement edge wanted_side
        if { ($edge eq "any" || [dict get $gaps $edge] <= $macro_edge_gap_um) && $side eq $wanted_side } {
          set index [lsearch -exact $unused $placement]
          break
        }
      }
      if { $index < 0 } {
        lappend wrong [format "%s %s with pins %s, %.1f um from the north and %.1f um from the south core edge" \
          [$macro getName] [$macro getOrient] $side [dict get $gaps north] [dict get $gaps south]]
      } else {
        set unused [lreplace $unused $index $index]
      }
    }
    if { [llength $wrong] > 0 } {
      fail macros:$pattern "wanted edge and pin side among {$placements}: [join $wrong {; }]"
    } else {
      pass macros:$pattern "$count placed as wanted"
    }
  }

  # Tiles and channels of the top
  if { [info exists tiles] } {
    set misplaced {}
    foreach {name column row orientation} $tiles {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        lappend misplaced "$name missing"
        continue
      }
      lassign [box_um [$inst getBBox]] tx0 ty0 tx1 ty1
      set gaps {}
      if { $column eq "west" } {
        lappend gaps [expr { $tx0 - $die_x0 }]
      } else {
        lappend gaps [expr { $die_x1 - $tx1 }]
      }
      if { $row eq "north" } {
        lappend gaps [expr { $die_y1 - $ty1 }]
      } else {
        lappend gaps [expr { $ty0 - $die_y0 }]
        set partner [$block findInst [string map {1 0 3 2} $name]]
        if { $partner != "NULL" } {
          lappend gaps [expr { [microns [[$partner getBBox] yMin]] - $ty1 }]
        }
      }
      foreach gap $gaps {
        if { abs($gap - $channel_um) > $channel_tolerance_um } {
          lappend misplaced [format "%s channel %.2f um" $name $gap]
        }
      }
      if { [$inst getOrient] ne $orientation } {
        lappend misplaced "$name [$inst getOrient] (wanted $orientation)"
      }
    }
    if { [llength $misplaced] > 0 } {
      fail tiles [join $misplaced {; }]
    } else {
      pass tiles "four tiles in their columns at $channel_um um channels"
    }

    # Channels and the centre column, from the placed tiles
    set west_edge $die_x0
    set east_edge $die_x1
    set middle_low $die_y0
    set middle_high $die_y1
    set tile_boxes {}
    foreach {name column row orientation} $tiles {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        continue
      }
      set box [box_um [$inst getBBox]]
      lappend tile_boxes $box
      lassign $box tx0 ty0 tx1 ty1
      if { $column eq "west" } {
        set west_edge [expr { max($west_edge, $tx1) }]
      } else {
        set east_edge [expr { min($east_edge, $tx0) }]
      }
      if { $row eq "south" } {
        set middle_low [expr { max($middle_low, $ty1) }]
      } else {
        set middle_high [expr { min($middle_high, $ty0) }]
      }
    }

    # The channels beside the tiles hold only wires and repeaters.
    set strangers {}
    foreach inst $cells {
      lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
      set x [expr { ($cx0 + $cx1) / 2.0 }]
      if { $x > $west_edge && $x < $east_edge } {
        continue
      }
      if { ![regexp {^sg13g2_(buf|inv|dlygate|antenna|fill|decap|tie)} [[$inst getMaster] getName]] } {
        lappend strangers "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
    if { [llength $strangers] > 0 } {
      fail channels "[llength $strangers] cells other than repeaters in the tile columns: [lrange $strangers 0 4]"
    } else {
      pass channels "tile columns hold only repeaters"
    }

    # Pins in the centre column or at the middle channel's mouth
    set strays {}
    foreach {pattern span} $pin_spans {
      foreach bterm [$block getBTerms] {
        if { ![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0 } {
          continue
        }
        lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
        if { $span eq "centre_column" } {
          set inside [expr { $px0 >= $west_edge && $px1 <= $east_edge }]
        } else {
          set inside [expr { $py0 >= $middle_low && $py1 <= $middle_high }]
        }
        if { !$inside } {
          lappend strays "[$bterm getName] outside the $span"
        }
      }
    }
    if { [llength $strays] > 0 } {
      fail pins:spans "[llength $strays] pins: [lrange $strays 0 4]"
    } else {
      pass pins:spans "pins within the centre column and the middle channel as set"
    }
  }

  # Pin layers by interface
  if { [info exists pin_layers] } {
    set wrong {}
    foreach bterm [$block getBTerms] {
      foreach {pattern layers} $pin_layers {
        if { ![string match $pattern [$bterm getName]] } {
          continue
        }
        foreach bpin [$bterm getBPins] {
          foreach shape [$bpin getBoxes] {
            if { [[$shape getTechLayer] getName] ni $layers } {
              lappend wrong "[$bterm getName] on [[$shape getTechLayer] getName]"
            }
          }
        }
        break
      }
    }
    if { [llength $wrong] > 0 } {
      fail pins:layers "[llength $wrong] pins off their layers: [lrange $wrong 0 4]"
    } else {
      pass pins:layers "interface pins on their layers"
    }
  }

  # Scan flops and scan enable
  set flops {}
  set plain {}
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if { ![is_sequential $master_name] } {
      continue
    }
    if { [string match sg13g2_sdfrbp* $master_name] } {
      lappend flops $inst
    } else {
      lappend plain "[$inst getName] ($master_name)"
    }
  }
  if { [llength $plain] > 0 } {
    fail scan:flops "[llength $plain] sequential cells are not sg13g2_sdfrbp*: [lrange $plain 0 4]"
  } else {
    pass scan:flops "[llength $flops] flops, every one sg13g2_sdfrbp*"
  }

  set enable_port [$block findBTerm scan_en]
  if { $enable_port == "NULL" || [$enable_port getNet] == "NULL" } {
    fail scan:enable "no scan_en port or net"
  } else {
    set enabled {}
    set gates_enabled {}
    foreach sink [sinks_through_buffers [$enable_port getNet]] {
      if { [lindex $sink 0] ne "pin" || [lindex $sink 3] ne "SCE" } {
        continue
      }
      set sink_inst [lindex $sink 2]
      if { [string match sg13g2_sdfrbp* [[$sink_inst getMaster] getName]] } {
        dict set enabled [$sink_inst getName] 1
      } else {
        dict set gates_enabled [$sink_inst getName] 1
      }
    }
    set missing [expr { [llength $flops] - [dict size $enabled] }]
    if { $missing != 0 } {
      fail scan:enable "$missing scan flops have SCE off scan_en"
    } else {
      pass scan:enable "every scan flop's SCE on scan_en"
    }

    # Clock gates open on scan_en, so that capture runs them on their enables
    set gates {}
    foreach inst $cells {
      if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
        lappend gates [$inst getName]
      }
    }
    set loose {}
    foreach gate $gates {
      if { ![dict exists $gates_enabled $gate] } {
        lappend loose $gate
      }
    }
    if { [llength $loose] > 0 } {
      fail scan:gates "[llength $loose] of [llength $gates] clock gates have SCE off scan_en: [lrange $loose 0 4]"
    } else {
      pass scan:gates "every clock gate's SCE on scan_en ([llength $gates] gates)"
    }
  }

  # Chains from scan_in[i] to scan_out[i]
  set on_chain {}
  foreach {chain domain} $scan_chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      fail scan:chain$chain "no scan_in\[$chain\] or it drives nothing"
      continue
    }
    set net [$port getNet]
    set length 0
    set tiles_passed 0
    set problem ""
    set domains {}
    while { $problem eq "" } {
      set sinks [sinks_through_buffers $net]
      set next {}
      foreach sink $sinks {
        lassign $sink kind what inst pin
        if { $kind eq "port" && [string match scan_out* $what] } {
          lappend next $sink
        } elseif { $kind eq "pin" && $pin eq "SCD" } {
          lappend next $sink
        } elseif { $kind eq "pin" && [$inst isBlock] && [string match scan_in* $pin] } {
          lappend next $sink
        }
      }
      if { [llength $next] != 1 } {
        set problem "[llength $next] scan successors after $length flops on net [$net getName]"
        break
      }
      lassign [lindex $next 0] kind what inst pin
      if { $kind eq "port" } {
        if { $what ne "scan_out\[$chain\]" } {
          set problem "ends on $what"
        }
        break
      }
      if { [$inst isBlock] } {
        incr tiles_passed
        set output [$inst findITerm [string map {scan_in scan_out} $pin]]
        if { $output == "NULL" } {
          set problem "[$inst getName] has no [string map {scan_in scan_out} $pin]"
          break
        }
        set net [$output getNet]
        continue
      }
      if { [dict exists $on_chain [$inst getName]] } {
        set problem "[$inst getName] is on a chain twice"
        break
      }
      dict set on_chain [$inst getName] $chain
      dict set domains [clock_domain $inst] 1
      incr length
      set net [[$inst findITerm Q] getNet]
      if { $net == "NULL" } {
        set problem "[$inst getName] drives nothing"
      }
    }
    set foreign [lsearch -all -inline -not -exact [dict keys $domains] $domain]
    if { $problem eq "" && [llength $foreign] > 0 } {
      set problem "clock domains [dict keys $domains], wanted $domain"
    }
    set detail "$length flops"
    if { $tiles_passed > 0 } {
      append detail " and $tiles_passed tiles"
    }
    if { $problem ne "" } {
      fail scan:chain$chain "$problem ($detail so far)"
    } else {
      pass scan:chain$chain "$detail in $domain"
    }
  }
  set off_chain [expr { [llength $flops] - [dict size $on_chain] }]
  if { $off_chain > 0 } {
    fail scan:coverage "$off_chain of [llength $flops] scan flops are on no chain"
  } else {
    pass scan:coverage "every scan flop on a chain"
  }

  # Routing layers of the flow settings, pins and wires
  set top_layer [flow_setting MAX_ROUTING_LAYER]
  if { $top_layer ni $signal_layers } {
    lappend bad_layers "MAX_ROUTING_LAYER $top_layer"
  }
  if { $routed } {
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
        continue
      }
      $decoder begin [$net getWire]
      while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
        if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] } {
          set layer [[$decoder getLayer] getName]
          if { $layer ni $signal_layers } {
            lappend bad_layers "net [$net getName] on $layer"
            break
          }
        }
      }
    }
  }
  set detail "signals on [lindex $signal_layers 0] to [lindex $signal_layers end], MAX_ROUTING_LAYER $top_layer"
  if { !$routed } {
    append detail ", no wires yet"
  }
  if { [llength $bad_layers] > 0 } {
    fail layers "[llength $bad_layers] outside [lindex $signal_layers 0] to [lindex $signal_layers end]: [lrange $bad_layers 0 4]"
  } else {
    pass layers $detail
  }
}
