# Trunk pieces off the rule after detailed routing
# The router can still take a short step of a trunk net outside Metal4 and
# Metal5, narrow a trunk wire to the default width where it turns beside a
# grid via pad, or leave a trunk wire closer to another shape than twice the
# layer's minimum spacing. Each such piece that is not pin access is blocked on
# its layer and its net is routed again, for up to five rounds, and the
# blockages are removed afterwards. Pin access and spacing are judged by the
# clock-route report's own rules, read from it below.
set trunk_rules_only 1
source [file join [file dirname [info script]] ../../scripts/clock_route_report.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set trunk_layers {Metal4 Metal5}
set reach_limit [expr { round($access_reach_um * $units) }]
set spacing_limit {}
foreach layer_name $trunk_layers {
  dict set spacing_limit $layer_name [expr { 2 * [[$tech findLayer $layer_name] getSpacing] }]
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

# Pieces off the rule, as {net layer x0 y0 x1 y1 reason}
# A wire too close to another shape is cut to its length beside that shape.
# The repair's own blockages are left out of the spacing measure, because they
# go before the end.
proc off_rule_pieces { block trunk_layers reach_limit spacing_limit blockages } {
  set tech [ord::get_db_tech]
  set pieces {}
  set rectangles {}
  set measured {}
  foreach net [trunk_nets $block] {
    set pins [pin_shapes $net]
    foreach shape [wire_shapes $net] {
      if { [lindex $shape 0] ne "segment" } {
        continue
      }
      lassign $shape - layer width x0 y0 x1 y1
      set kind [lindex [segment_kind $shape $pins $trunk_layers $reach_limit] 0]
      if { $kind in {narrow off_layer} } {
        lappend pieces [list $net [$tech findLayer $layer] $x0 $y0 $x1 $y1 $kind]
      } elseif { $kind eq "trunk" } {
        lappend rectangles [concat [list [$net getName] $layer] [segment_box $shape]]
        lappend measured [list $net [$tech findLayer $layer] $x0 $y0 $x1 $y1]
      }
    }
  }
  set reach [tcl::mathfunc::max {*}[dict values $spacing_limit]]
  foreach piece $measured found [nearest_shapes $rectangles $reach $blockages] {
    lassign $piece net layer x0 y0 x1 y1
    lassign $found distance - box
    set limit [dict get $spacing_limit [$layer getName]]
    if { $distance < 0 || $distance >= $limit } {
      continue
    }
    lassign $box nx0 ny0 nx1 ny1
    if { $y0 == $y1 } {
      set x0 [expr { min(max($x0, $nx0 - $limit), $x1) }]
      set x1 [expr { max(min($x1, $nx1 + $limit), $x0) }]
    } else {
      set y0 [expr { min(max($y0, $ny0 - $limit), $y1) }]
      set y1 [expr { max(min($y1, $ny1 + $limit), $y0) }]
    }
    lappend pieces [list $net $layer $x0 $y0 $x1 $y1 spacing]
  }
  return $pieces
}

# A box stretched along the edge of a macro that it lies within reach of
proc along_macro_edge { block box reach } {
  lassign $box x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set edge [$inst getBBox]
    set inside_x [expr { $x1 >= [$edge xMin] && $x0 <= [$edge xMax] }]
    set inside_y [expr { $y1 >= [$edge yMin] && $y0 <= [$edge yMax] }]
    set near_y [expr { abs($y0 - [$edge yMax]) <= $reach || abs($y1 - [$edge yMin]) <= $reach }]
    set near_x [expr { abs($x0 - [$edge xMax]) <= $reach || abs($x1 - [$edge xMin]) <= $reach }]
    if { $inside_x && $near_y } {
      return [list [$edge xMin] $y0 [$edge xMax] $y1]
    }
    if { $inside_y && $near_x } {
      return [list $x0 [$edge yMin] $x1 [$edge yMax]]
    }
  }
  return $box
}
set edge_reach [expr { round(2 * $units) }]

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
  set pieces [off_rule_pieces $block $trunk_layers $reach_limit $spacing_limit $blockages]
  if { [llength $pieces] == 0 } {
    break
  }
  set repaired {}
  set reasons {}
  foreach piece $pieces {
    lassign $piece net layer x0 y0 x1 y1 reason
    set half [expr { [$layer getWidth] / 2 + $margin }]
    set box [list [expr { $x0 - $half }] [expr { $y0 - $half }] [expr { $x1 + $half }] [expr { $y1 + $half }]]
    if { $reason ne "narrow" } {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
    } else {
      # A narrow piece is a taper at a via on the first track beside a macro's
      # edge. Blocked on one layer only, the via comes back on the other trunk
      # layer or a few tracks along the same edge, so the blockage runs the
      # whole edge on both trunk layers.
      set box [along_macro_edge $block $box $edge_reach]
      foreach trunk_layer $trunk_layers {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $trunk_layer] {*}$box]
      }
    }
    dict incr reasons $reason
    if { [$net getName] ni $repaired } {
      lappend repaired [$net getName]
    }
  }
  foreach name $repaired {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  utl::info FLW 925 "Round $rounds: routing [llength $repaired] trunk nets again\
    around [llength $pieces] pieces off the rule ($reasons), $margin_um um clear: $repaired."
  detailed_route -droute_end_iter 64 -verbose 0
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Pieces left
set left [llength [off_rule_pieces $block $trunk_layers $reach_limit $spacing_limit {}]]
if { $left > 0 } {
  utl::warn FLW 926 "$left trunk pieces are still off the rule after $rounds rounds."
} else {
  utl::info FLW 926 "Every trunk piece is on Metal4 or Metal5 at double width and spacing, or pin access."
}
