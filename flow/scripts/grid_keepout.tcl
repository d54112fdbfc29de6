# Trunk corridors beside the power grid
# Where a double-width trunk wire meets a via of its net next to a grid via pad,
# the router steps the wire back and joins it to the via with a default-width
# stub. To avoid that wherever the tree runs, no routing via may sit within the
# trunk rule's reach of a grid shape. Each via stack column (a core TopMetal1
# strap over the rails) gets a Metal4 blockage with a margin, and each core
# Metal5 strap gets a Via4 blockage with a margin. Straps over macros are left
# alone, because the macros block Metal4 themselves.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# Blockage margins
# The router keeps wires only the default spacing (0.21 um) from a blockage, so
# the Metal4 margin puts a trunk via's centre 0.65 um from the pads, and its
# Metal5 landing and the wide wire 0.5 um, beyond the rule's 0.42 um. The Via4
# margin still keeps the rails' stack cuts, half a row away, at cut spacing
# from the blockage. A cut blockage over the columns would stand at cut spacing
# to the stack cuts, which the router counts as faults.
set column_margin [expr { round(0.24 * $units) }]
set strap_margin [expr { round(0.6 * $units) }]
set core [$block getCoreArea]

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}

# A macro grid's strap lies within its macro and the grid's halo.
proc within_macro { macro_boxes sbox slack } {
  foreach box $macro_boxes {
    if { [$sbox xMin] >= [$box xMin] - $slack && [$sbox xMax] <= [$box xMax] + $slack
         && [$sbox yMin] >= [$box yMin] - $slack && [$sbox yMax] <= [$box yMax] + $slack } {
      return 1
    }
  }
  return 0
}

# Splits the span low..high along one axis around the macros that cross the band
# from across_low to across_high on the other axis.
proc free_spans { macro_boxes vertical low high across_low across_high margin } {
  set cuts {}
  foreach box $macro_boxes {
    if { $vertical } {
      set box_low [$box yMin]; set box_high [$box yMax]
      set box_across_low [$box xMin]; set box_across_high [$box xMax]
    } else {
      set box_low [$box xMin]; set box_high [$box xMax]
      set box_across_low [$box yMin]; set box_across_high [$box yMax]
    }
    if { $box_across_high < $across_low || $box_across_low > $across_high } {
      continue
    }
    lappend cuts [list [expr { $box_low - $margin }] [expr { $box_high + $margin }]]
  }
  set spans {}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if { $cut_low > $start } {
      lappend spans [list $start [expr { min($cut_low, $high) }]]
    }
    set start [expr { max($start, $cut_high) }]
  }
  if { $start < $high } {
    lappend spans [list $start $high]
  }
  return $spans
}

set metal4 [$tech findLayer Metal4]
set via4 [$tech findLayer Via4]
set columns 0
set straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE" } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if { [within_macro $macro_boxes $sbox [expr { 5 * $units }]] } {
        continue
      }

      # Stack column under a TopMetal1 strap, within the rows
      if { $layer eq "TopMetal1" } {
        set left [expr { [$sbox xMin] - $column_margin }]
        set right [expr { [$sbox xMax] + $column_margin }]
        set bottom [expr { max([$sbox yMin], [$core yMin]) }]
        set top [expr { min([$sbox yMax], [$core yMax]) }]
        foreach span [free_spans $macro_boxes 1 $bottom $top $left $right 0] {
          lassign $span low high
          odb::dbObstruction_create $block $metal4 $left $low $right $high
        }
        incr columns
      }

      # Core Metal5 strap
      if { $layer eq "Metal5" } {
        set bottom [expr { [$sbox yMin] - $strap_margin }]
        set top [expr { [$sbox yMax] + $strap_margin }]
        foreach span [free_spans $macro_boxes 0 [$sbox xMin] [$sbox xMax] $bottom $top 0] {
          lassign $span low high
          odb::dbObstruction_create $block $via4 $low $bottom $high $top
        }
        incr straps
      }
    }
  }
}
utl::info FLW 931 "Grid keep-outs: Metal4 over $columns via stack columns, Via4 beside $straps Metal5 straps."
