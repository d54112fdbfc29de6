# Clock trunk routing report on a routed DEF
source [file join [file dirname [info script]] check_common.tcl]

proc is_clock_leaf { inst } {
  return [expr { [$inst isBlock] || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] }]
}

# Routed segments of a net with layer, width and end points in um
proc wire_segments { net } {
  set rule [$net getNonDefaultRule]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set previous {}
  set layer ""
  set uses_rule 0
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [$decoder getLayer]
      set previous {}
      set uses_rule 0
    } elseif { $op == $odb::dbWireDecoder_RULE } {
      set uses_rule 1
    } elseif { $op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] } {
      set layer [$decoder getLayer]
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $previous ne {} && $point ne $previous } {
        set width [$layer getWidth]
        if { $uses_rule && $rule != "NULL" } {
          set layer_rule [$rule getLayerRule $layer]
          if { $layer_rule != "NULL" } {
            set width [$layer_rule getWidth]
          }
        }
        lassign $previous x0 y0
        lassign $point x1 y1
        lappend segments [list [$layer getName] [microns $width] \
          [microns [expr { min($x0, $x1) }]] [microns [expr { min($y0, $y1) }]] \
          [microns [expr { max($x0, $x1) }]] [microns [expr { max($y0, $y1) }]]]
      }
      set previous $point
    }
  }
  return $segments
}

# Whether a segment lies within a distance of one of the net's pins
proc near_pin { net segment margin } {
  lassign $segment layer width x0 y0 x1 y1
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    if { $x1 >= [microns [$box xMin]] - $margin && $x0 <= [microns [$box xMax]] + $margin
         && $y1 >= [microns [$box yMin]] - $margin && $y0 <= [microns [$box yMax]] + $margin } {
      return 1
    }
  }
  return 0
}

run_check clock_route_report {
  set level [load_level]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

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
  set misses {}
  foreach net $trunks {
    if { [$net getWire] == "NULL" } {
      lappend unrouted [$net getName]
      continue
    }
    puts "net [$net getName] rule [expr { [$net getNonDefaultRule] == {NULL} ? {default} : [[$net getNonDefaultRule] getName] }]"
    foreach segment [wire_segments $net] {
      lassign $segment layer width x0 y0 x1 y1
      set length [expr { ($x1 - $x0) + ($y1 - $y0) }]
      set layer_width [microns [[$tech findLayer $layer] getWidth]]
      set wide [expr { $width >= 2 * $layer_width - 0.001 }]

      # The router reaches each cell pin through short pieces on the lower
      # layers and at default width, which are listed as pin access.
      if { $layer in $trunk_layers && $wide } {
        set kind trunk
      } elseif { $length <= $access_limit_um && [near_pin $net $segment $access_limit_um] } {
        set kind access
      } elseif { $layer in $trunk_layers } {
        set kind narrow
      } else {
        set kind off_layer
      }
      dict incr counts $kind
      set line [format "  %-9s %-9s width %.3f length %8.2f  (%.2f %.2f) (%.2f %.2f)" \
        $kind $layer $width $length $x0 $y0 $x1 $y1]
      puts $line
      if { $kind in {narrow off_layer} } {
        lappend misses "[$net getName] $layer width $width length [format %.2f $length]"
      }
    }
  }
  if { [llength $unrouted] > 0 } {
    fail trunk:routed "[llength $unrouted] trunk nets have no wires: [lrange $unrouted 0 4]"
  } else {
    pass trunk:routed "every trunk net routed"
  }
  set detail [format "%d trunk segments, %d pin access segments up to %.1f um long and from a pin" \
    [dict get $counts trunk] [dict get $counts access] $access_limit_um]
  if { [llength $misses] > 0 } {
    fail trunk:segments "[llength $misses] segments off $trunk_layers or below double width ($detail): [lrange $misses 0 3]"
  } else {
    pass trunk:segments "$detail, all on $trunk_layers at double width"
  }
}
