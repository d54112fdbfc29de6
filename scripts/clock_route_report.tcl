# Clock trunk routing report on a routed DEF
source [file join [file dirname [info script]] check_common.tcl]

# Pin access allowance
# The farthest that a pin access piece reaches from its pin in release 1.2.1's
# routed layouts is 3.195 um at the top (a Metal3 jog of clknet_0__00564_ at
# clkbuf_0__00564_/Y) and 2.61 um in the tile (clknet_0_clk at sram_lead_0/A).
# One Metal4 pitch (0.48 um) is added to the longer and the sum rounded up,
# for a landing one track farther on.
set access_reach_um 3.7

proc is_clock_leaf { inst } {
  return [expr { [$inst isBlock] || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] }]
}

# Shapes of a via master on each layer, relative to its origin
proc via_shapes { via } {
  global via_shape_cache
  set name [$via getName]
  if { ![info exists via_shape_cache($name)] } {
    set shapes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getType] eq "ROUTING" } {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_shape_cache($name) $shapes
  }
  return $via_shape_cache($name)
}

# Routed shapes of a net in database units, each either
# {segment layer width x0 y0 x1 y1 extension0 extension1} along its centre line
# or {via layer x0 y0 x1 y1} for a via pad or patch
proc wire_shapes { net } {
  set rule [$net getNonDefaultRule]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set shapes {}
  set previous {}
  set layer ""
  set uses_rule 0
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set layer [$decoder getLayer]
      set previous {}
      set uses_rule 0
    } elseif { $op == $odb::dbWireDecoder_RULE } {
      set uses_rule 1
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      if { $previous ne {} } {
        lassign $previous x y
        foreach shape [via_shapes $via] {
          lassign $shape via_layer x0 y0 x1 y1
          lappend shapes [list via $via_layer [expr { $x + $x0 }] [expr { $y + $y0 }] \
            [expr { $x + $x1 }] [expr { $y + $y1 }]]
        }
      }
      set layer [$decoder getLayer]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      if { $previous ne {} } {
        lassign $previous x y
        if { [catch { $decoder getRect } rect] || [llength $rect] != 4 } {
          error "cannot read a wire patch of [$net getName] with this program: $rect"
        }
        lassign $rect x0 y0 x1 y1
        lappend shapes [list via [$layer getName] [expr { $x + $x0 }] [expr { $y + $y0 }] \
          [expr { $x + $x1 }] [expr { $y + $y1 }]]
      }
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set width [$layer getWidth]
      if { $uses_rule && $rule != "NULL" } {
        set layer_rule [$rule getLayerRule $layer]
        if { $layer_rule != "NULL" } {
          set width [$layer_rule getWidth]
        }
      }
      if { $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [$decoder getPoint_ext] 0 2]
      } else {
        set point [concat [lrange [$decoder getPoint] 0 1] [expr { $width / 2 }]]
      }
      if { $previous ne {} && [lrange $point 0 1] ne [lrange $previous 0 1] } {
        lassign $previous xa ya extension_a
        lassign $point xb yb extension_b
        if { $xa > $xb || $ya > $yb } {
          lappend shapes [list segment [$layer getName] $width $xb $yb $xa $ya $extension_b $extension_a]
        } else {
          lappend shapes [list segment [$layer getName] $width $xa $ya $xb $yb $extension_a $extension_b]
        }
      }
      set previous $point
    }
  }
  return $shapes
}

# Drawn rectangle of a segment, with its width and end extensions
proc segment_box { segment } {
  lassign $segment - - width x0 y0 x1 y1 extension0 extension1
  set half [expr { $width / 2 }]
  if { $y0 == $y1 } {
    return [list [expr { $x0 - $extension0 }] [expr { $y0 - $half }] [expr { $x1 + $extension1 }] [expr { $y1 + $half }]]
  }
  return [list [expr { $x0 - $half }] [expr { $y0 - $extension0 }] [expr { $x1 + $half }] [expr { $y1 + $extension1 }]]
}

# Pin shapes of a net as {layer x0 y0 x1 y1 pin}
proc pin_shapes { net } {
  set shapes {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { $layer != "NULL" && [$layer getType] eq "ROUTING" } {
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" } {
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
        }
      }
    }
  }
  return $shapes
}

# Layers that a pin's connection to the trunk passes through: from the pin's
# layer to the far trunk layer, or every trunk layer for a pin on one of them
proc access_layers { pin_layer trunk_layers } {
  global access_layer_cache
  if { ![info exists access_layer_cache($pin_layer)] } {
    set tech [ord::get_db_tech]
    set levels [list [[$tech findLayer $pin_layer] getRoutingLevel]]
    foreach name $trunk_layers {
      lappend levels [[$tech findLayer $name] getRoutingLevel]
    }
    set low [tcl::mathfunc::min {*}$levels]
    set high [tcl::mathfunc::max {*}$levels]
    set names {}
    foreach layer [$tech getLayers] {
      if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high } {
        lappend names [$layer getName]
      }
    }
    set access_layer_cache($pin_layer) $names
  }
  return $access_layer_cache($pin_layer)
}

# Farthest point of a segment's centre line from a pin shape, in database
# units, or -1 where the pin's connection does not use the segment's layer
proc access_reach { segment pin trunk_layers } {
  lassign $segment - layer - x0 y0 x1 y1
  lassign $pin pin_layer px0 py0 px1 py1
  if { $layer ni [access_layers $pin_layer $trunk_layers] } {
    return -1
  }
  return [expr { max(0, $px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1) }]
}

# Kind of a trunk net's segment with the reach and name of its nearest pin:
# trunk on the trunk layers at double width, pin access, narrow on the trunk
# layers, or off_layer
proc segment_kind { segment pins trunk_layers reach_limit } {
  lassign $segment - layer width
  set tech [ord::get_db_tech]
  set nearest -1
  set nearest_pin ""
  foreach pin $pins {
    set reach [access_reach $segment $pin $trunk_layers]
    if { $reach >= 0 && ($nearest < 0 || $reach < $nearest) } {
      set nearest $reach
      set nearest_pin [lindex $pin 5]
    }
  }
  if { $layer in $trunk_layers && $width >= 2 * [[$tech findLayer $layer] getWidth] } {
    set kind trunk
  } elseif { $nearest >= 0 && $nearest <= $reach_limit } {
    set kind access
  } elseif { $layer in $trunk_layers } {
    set kind narrow
  } else {
    set kind off_layer
  }
  return [list $kind $nearest $nearest_pin]
}

# One shape against the rectangles in its bins
proc nearest_visit { owner layer x0 y0 x1 y1 what reach bin } {
  global nearest_bins nearest_best nearest_what nearest_box nearest_rectangles
  for { set ix [expr { ($x0 - $reach) / $bin }] } { $ix <= ($x1 + $reach) / $bin } { incr ix } {
    for { set iy [expr { ($y0 - $reach) / $bin }] } { $iy <= ($y1 + $reach) / $bin } { incr iy } {
      if { ![info exists nearest_bins($layer,$ix,$iy)] } {
        continue
      }
      foreach index $nearest_bins($layer,$ix,$iy) {
        lassign [lindex $nearest_rectangles $index] rectangle_owner - rx0 ry0 rx1 ry1
        if { $rectangle_owner eq $owner } {
          continue
        }
        set dx [expr { max(0, $x0 - $rx1, $rx0 - $x1) }]
        set dy [expr { max(0, $y0 - $ry1, $ry0 - $y1) }]
        set distance [expr { hypot($dx, $dy) }]
        if { $distance <= $reach
             && (![info exists nearest_best($index)] || $distance < $nearest_best($index)) } {
          set nearest_best($index) $distance
          set nearest_box($index) [list $x0 $y0 $x1 $y1]
          set nearest_what($index) [format "%s (%.3f %.3f) (%.3f %.3f)" $what \
            [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
      }
    }
  }
}

# Nearest shape of another owner on the same layer for each of a list of
# rectangles {owner layer x0 y0 x1 y1}, looked for within a reach in database
# units. Other nets' wires and vias, power and ground straps and their vias,
# obstructions of the block and of every instance, and all pins are shapes.
# Obstructions in the skip list are passed over. Returns {distance shape box}
# for each rectangle, with a distance of -1 where nothing lies within reach.
proc nearest_shapes { rectangles reach skip } {
  global nearest_bins nearest_best nearest_what nearest_box nearest_rectangles
  set block [ord::get_db_block]
  set bin 20000
  array unset nearest_bins
  array unset nearest_best
  array unset nearest_what
  array unset nearest_box
  set nearest_rectangles $rectangles
  set layers {}
  set index 0
  foreach rectangle $rectangles {
    lassign $rectangle owner layer x0 y0 x1 y1
    dict set layers $layer 1
    for { set ix [expr { $x0 / $bin }] } { $ix <= $x1 / $bin } { incr ix } {
      for { set iy [expr { $y0 / $bin }] } { $iy <= $y1 / $bin } { incr iy } {
        lappend nearest_bins($layer,$ix,$iy) $index
      }
    }
    incr index
  }

  # Routed wires and special wires
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getWire] != "NULL" } {
      foreach shape [wire_shapes $net] {
        if { ![dict exists $layers [lindex $shape 1]] } {
          continue
        }
        if { [lindex $shape 0] eq "segment" } {
          lassign [segment_box $shape] x0 y0 x1 y1
          nearest_visit $name [lindex $shape 1] $x0 $y0 $x1 $y1 "$name wire" $reach $bin
        } else {
          lassign $shape - layer x0 y0 x1 y1
          nearest_visit $name $layer $x0 $y0 $x1 $y1 "$name via" $reach $bin
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via == "NULL" } {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [via_shapes $via] {
            lassign $shape layer x0 y0 x1 y1
            if { [dict exists $layers $layer] } {
              nearest_visit $name $layer [expr { $x + $x0 }] [expr { $y + $y0 }] \
                [expr { $x + $x1 }] [expr { $y + $y1 }] "$name grid via" $reach $bin
            }
          }
        } else {
          set layer [$box getTechLayer]
          if { $layer != "NULL" && [dict exists $layers [$layer getName]] } {
            nearest_visit $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
              "$name strap" $reach $bin
          }
        }
      }
    }
  }

  # Obstructions of the block
  foreach obstruction [$block getObstructions] {
    if { $obstruction in $skip } {
      continue
    }
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [dict exists $layers [$layer getName]] } {
      nearest_visit "" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        "obstruction" $reach $bin
    }
  }

  # Obstructions and pins of the instances, from each master's shapes
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if { ![dict exists $masters $master_name] } {
      set shapes {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [dict exists $layers [$layer getName]] } {
          lappend shapes [list "" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if { $layer != "NULL" && [dict exists $layers [$layer getName]] } {
              lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      dict set masters $master_name $shapes
    }
    set shapes [dict get $masters $master_name]
    if { [llength $shapes] == 0 } {
      continue
    }
    set transform [$inst getTransform]
    set rect [odb::Rect]
    foreach shape $shapes {
      lassign $shape pin layer x0 y0 x1 y1
      $rect init $x0 $y0 $x1 $y1
      $transform apply $rect
      if { $pin eq "" } {
        set owner ""
        set what "[$inst getName] obstruction"
      } else {
        set iterm [$inst findITerm $pin]
        set owner [expr { [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName] }]
        set what "[$inst getName]/$pin pin"
      }
      nearest_visit $owner $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $what $reach $bin
    }
  }

  # Pins of the block
  foreach bterm [$block getBTerms] {
    set owner [expr { [$bterm getNet] == "NULL" ? "" : [[$bterm getNet] getName] }]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [dict exists $layers [$layer getName]] } {
          nearest_visit $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            "[$bterm getName] pin" $reach $bin
        }
      }
    }
  }

  set result {}
  for { set index 0 } { $index < [llength $rectangles] } { incr index } {
    if { [info exists nearest_best($index)] } {
      lappend result [list $nearest_best($index) $nearest_what($index) $nearest_box($index)]
    } else {
      lappend result [list -1 "" {}]
    }
  }
  return $result
}

# The trunk repair reads the rules above and stops here.
if { [info exists trunk_rules_only] && $trunk_rules_only } {
  return
}

run_check clock_route_report {
  set level [load_level]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]

  # Trunk nets, root to the last cluster buffer
  set pending {}
  dict for {domain root} $clock_roots {
    if { [lindex $root 0] eq "port" } {
      set port [$block findBTerm [lindex $root 1]]
      if { $port == "NULL" || [$port getNet] == "NULL" } {
        error "no clock port [lindex $root 1]"
      }
      lappend pending [$port getNet]
    }
  }
  set trunks {}
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1

    # A forwarded clock ends at its output port, like a branch at its registers.
    set leaf 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        set leaf 1
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_clock_leaf $inst] } {
        set leaf 1
      } elseif { [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if { !$leaf } {
      lappend trunks $net
    }
  }
  if { [llength $trunks] == 0 } {
    error "no clock trunk net found"
  }

  # Width and spacing limits from the technology LEF
  set spacing_limit {}
  foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    if { $layer == "NULL" || [$layer getSpacing] <= 0 } {
      error "no minimum spacing for $layer_name in the technology LEF"
    }
    dict set spacing_limit $layer_name [expr { 2 * [$layer getSpacing] }]
    puts [format "limit %-9s width %.3f um, spacing %.3f um (LEF minimum width %.3f, spacing %.3f)" $layer_name \
      [microns [expr { 2 * [$layer getWidth] }]] [microns [expr { 2 * [$layer getSpacing] }]] \
      [microns [$layer getWidth]] [microns [$layer getSpacing]]]
  }
  set reach_limit [expr { round($access_reach_um * $units) }]
  puts [format "limit pin access within %.2f um of a pin, between the pin's layer and the trunk layers" \
    $access_reach_um]

  # Rule of each trunk net
  set narrow_rules {}
  foreach net $trunks {
    set rule [$net getNonDefaultRule]
    if { $rule == "NULL" } {
      lappend narrow_rules "[$net getName] has no rule"
      continue
    }
    foreach layer_name $trunk_layers {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if { $layer_rule == "NULL" } {
        lappend narrow_rules "[$net getName] [$rule getName] has no $layer_name"
        continue
      }
      if { [$layer_rule getWidth] < 2 * [$layer getWidth]
           || [$layer_rule getSpacing] < 2 * [$layer getSpacing] } {
        lappend narrow_rules [format "%s %s on %s: width %.3f spacing %.3f um" [$net getName] \
          [$rule getName] $layer_name [microns [$layer_rule getWidth]] [microns [$layer_rule getSpacing]]]
      }
    }
  }
  if { [llength $narrow_rules] > 0 } {
    fail trunk:rule "[llength $narrow_rules] trunk nets without double width and spacing: [lrange $narrow_rules 0 3]"
  } else {
    pass trunk:rule "[llength $trunks] trunk nets at double width and spacing on $trunk_layers"
  }

  # Every segment of every trunk net
  set counts [dict create trunk 0 access 0 narrow 0 off_layer 0]
  set unrouted {}
  set segments {}
  set misses {}
  set longest_access 0
  foreach net $trunks {
    if { [$net getWire] == "NULL" } {
      lappend unrouted [$net getName]
      continue
    }
    set pins [pin_shapes $net]
    foreach shape [wire_shapes $net] {
      if { [lindex $shape 0] ne "segment" } {
        continue
      }
      lassign [segment_kind $shape $pins $trunk_layers $reach_limit] kind reach pin
      dict incr counts $kind
      lappend segments [list $net $shape $kind $reach $pin]
      if { $kind eq "access" } {
        set longest_access [expr { max($longest_access, $reach) }]
      }
      if { $kind in {narrow off_layer} } {
        lassign $shape - layer width x0 y0 x1 y1
        set why [expr { $kind eq "narrow" ? "below double width" : "off $trunk_layers" }]
        if { $reach >= 0 } {
          append why [format ", %.2f um from %s" [microns $reach] $pin]
        }
        lappend misses [format "%s %s width %.2f length %.2f at (%.2f %.2f) %s" [$net getName] $layer \
          [microns $width] [microns [expr { $x1 - $x0 + $y1 - $y0 }]] [microns $x0] [microns $y0] $why]
      }
    }
  }

  # Spacing of the trunk segments to every other shape on their layers
  set rectangles {}
  set measured {}
  set reach 0
  dict for {layer_name limit} $spacing_limit {
    set reach [expr { max($reach, 2 * $limit) }]
  }
  set index 0
  foreach entry $segments {
    lassign $entry net shape kind
    if { $kind eq "trunk" } {
      lappend rectangles [concat [list [$net getName] [lindex $shape 1]] [segment_box $shape]]
      lappend measured $index
    }
    incr index
  }
  set start [clock milliseconds]
  set nearest [nearest_shapes $rectangles $reach {}]
  set spacing_seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
  set close {}
  set closest {}
  array set spacing_of {}
  foreach index $measured found $nearest {
    lassign [lindex $segments $index] net shape
    lassign $found distance what
    set layer [lindex $shape 1]
    set spacing_of($index) $found
    if { $distance >= 0 && (![dict exists $closest $layer] || $distance < [dict get $closest $layer]) } {
      dict set closest $layer $distance
    }
    if { $distance >= 0 && $distance < [dict get $spacing_limit $layer] } {
      lassign $shape - - - x0 y0
      lappend close [format "%s %s at (%.2f %.2f) %.3f um from %s" [$net getName] $layer \
        [microns $x0] [microns $y0] [microns $distance] $what]
    }
  }

  # Listing
  set net ""
  set index -1
  foreach entry $segments {
    incr index
    lassign $entry segment_net shape kind reach pin
    if { $segment_net ne $net } {
      set net $segment_net
      set rule [$net getNonDefaultRule]
      puts "net [$net getName] rule [expr { $rule == {NULL} ? {default} : [$rule getName] }]"
    }
    lassign $shape - layer width x0 y0 x1 y1
    set line [format "  %-9s %-9s width %.3f length %8.2f  (%.2f %.2f) (%.2f %.2f)" $kind $layer \
      [microns $width] [microns [expr { $x1 - $x0 + $y1 - $y0 }]] \
      [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    if { $kind eq "trunk" } {
      lassign $spacing_of($index) distance what
      if { $distance >= 0 } {
        append line [format "  space %.3f to %s" [microns $distance] $what]
      }
    } elseif { $reach >= 0 } {
      append line [format "  %.2f um from %s" [microns $reach] $pin]
    }
    puts $line
  }

  if { [llength $unrouted] > 0 } {
    fail trunk:routed "[llength $unrouted] trunk nets have no wires: [lrange $unrouted 0 4]"
  } else {
    pass trunk:routed "every trunk net routed"
  }
  set detail [format "%d trunk segments, %d pin access segments reaching up to %.2f um from a pin (limit %.2f)" \
    [dict get $counts trunk] [dict get $counts access] [microns $longest_access] $access_reach_um]
  if { [llength $misses] > 0 } {
    fail trunk:segments "[llength $misses] segments off $trunk_layers or below double width ($detail): [lrange $misses 0 3]"
  } else {
    pass trunk:segments "$detail, all on $trunk_layers at double width"
  }
  set nearest_text {}
  dict for {layer distance} $closest {
    lappend nearest_text [format "%s %.3f um" $layer [microns $distance]]
  }
  set limits_text {}
  dict for {layer limit} $spacing_limit {
    lappend limits_text [format "%s %.3f um" $layer [microns $limit]]
  }
  set detail [format "%d trunk segments measured in %.1f s, limits %s, closest %s" [llength $rectangles] \
    $spacing_seconds [join $limits_text ", "] [expr { [llength $nearest_text] ? [join $nearest_text ", "] : "none within reach" }]]
  if { [llength $close] > 0 } {
    fail trunk:spacing "[llength $close] trunk segments under twice the minimum spacing ($detail): [lrange $close 0 3]"
  } else {
    pass trunk:spacing $detail
  }
}
