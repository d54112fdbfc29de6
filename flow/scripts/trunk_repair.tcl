# Trunk pieces off the rule after detailed routing
# The router can still take a short step of a trunk net outside Metal4 and
# Metal5, or narrow a trunk wire to the default width where it turns beside a
# grid via pad. Each such piece that is not pin access is blocked on its layer
# and its net is routed again, for up to five rounds, and the blockages are
# removed afterwards. Pin access is counted as in the clock-route report, up to
# 15 um long and within 15 um of a pin of the net.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_layers {Metal4 Metal5}
set access_limit [expr { round(15.0 * $units) }]

# Whether a piece lies within reach of a pin of its net
proc near_pin { net x0 y0 x1 y1 limit } {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    if { $x1 >= [$box xMin] - $limit && $x0 <= [$box xMax] + $limit
         && $y1 >= [$box yMin] - $limit && $y0 <= [$box yMax] + $limit } {
      return 1
    }
  }
  return 0
}

# Pieces of a trunk net off the rule, as {layer x0 y0 x1 y1}
proc off_rule_pieces { net trunk_layers limit } {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set pieces {}
  set previous {}
  set layer ""
  set wide 0
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [$decoder getLayer]
      set previous {}
      set wide 0
    } elseif { $op == $odb::dbWireDecoder_RULE } {
      set wide 1
    } elseif { $op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] } {
      set layer [$decoder getLayer]
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $previous ne {} && $point ne $previous } {
        lassign $previous xa ya
        lassign $point xb yb
        set x0 [expr { min($xa, $xb) }]
        set y0 [expr { min($ya, $yb) }]
        set x1 [expr { max($xa, $xb) }]
        set y1 [expr { max($ya, $yb) }]
        set length [expr { $x1 - $x0 + $y1 - $y0 }]
        set on_rule [expr { [$layer getName] in $trunk_layers && $wide }]
        set access [expr { $length <= $limit && [near_pin $net $x0 $y0 $x1 $y1 $limit] }]
        if { !$on_rule && !$access } {
          lappend pieces [list $layer $x0 $y0 $x1 $y1]
        }
      }
      set previous $point
    }
  }
  return $pieces
}

# Routed nets with the trunk rule
proc trunk_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] != "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

# Repair rounds
# Each round's blockages stay until the last round, and each round blocks a
# wider margin round its pieces (0.1, 1, 2, 4 and 8 um), because a net routed
# again beside a narrow blockage often leaves the rule a few tracks further on.
set blockages {}
set round_margins {0.1 1 2 4 8}
set rounds 0
foreach margin_um $round_margins {
  incr rounds
  set margin [expr { round($margin_um * $units) }]
  set repaired {}
  set blocked 0
  foreach net [trunk_nets $block] {
    set pieces [off_rule_pieces $net $trunk_layers $access_limit]
    if { [llength $pieces] == 0 } {
      continue
    }
    foreach piece $pieces {
      lassign $piece layer x0 y0 x1 y1
      set half [expr { [$layer getWidth] / 2 + $margin }]
      lappend blockages [odb::dbObstruction_create $block $layer [expr { $x0 - $half }] \
        [expr { $y0 - $half }] [expr { $x1 + $half }] [expr { $y1 + $half }]]
      incr blocked
    }
    lappend repaired [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength $repaired] == 0 } {
    break
  }
  utl::info FLW 925 "Round $rounds: routing [llength $repaired] trunk nets again\
    around $blocked pieces off the rule, $margin_um um clear: $repaired."
  detailed_route -droute_end_iter 64 -verbose 0
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Pieces left
set left 0
foreach net [trunk_nets $block] {
  incr left [llength [off_rule_pieces $net $trunk_layers $access_limit]]
}
if { $left > 0 } {
  utl::warn FLW 926 "$left trunk pieces are still off the rule after $rounds rounds."
} else {
  utl::info FLW 926 "Every trunk piece is on Metal4 or Metal5 at double width, or pin access."
}
