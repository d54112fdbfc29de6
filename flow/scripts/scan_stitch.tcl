# Scan chain stitching by location
# SCAN_CHAIN_CLOCKS names the clock of each chain, from scan_in[k] to
# scan_out[k] with k counting from SCAN_FIRST_CHAIN. The flops of a clock are
# ordered along horizontal strips, left to right and back, and the order is cut
# into as many chains of equal length as the clock has.
set block [ord::get_db_block]
set strip_height 20.0
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

proc port_net { block port_name } {
  set port [$block findBTerm $port_name]
  if { $port == "NULL" } {
    utl::error FLW 911 "The design has no port $port_name."
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

proc output_net { block flop } {
  set output [$flop findITerm Q]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# Flops of each clock
# A flop that several clocks reach, such as one behind a clock gate that has its
# own generated clock, goes to the clock named last.
set units [$block getDbUnitsPerMicron]
set clocks {}
foreach clock [lreverse $chain_clocks] {
  if { $clock ni $clocks } {
    lappend clocks $clock
  }
}
set taken {}
set clock_flops {}
foreach clock $clocks {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells -clock [get_clocks $clock]] {
    set flop [$block findInst [get_full_name $cell]]
    if { [$flop isBlock] || [dict exists $taken [$flop getName]] } {
      continue
    }
    dict set taken [$flop getName] 1
    set box [$flop getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
    set strip [expr { int($y / $strip_height) }]
    set key [expr { $strip % 2 ? -$x : $x }]
    lappend flops [list $strip $key $flop]
  }
  set flops [lsort -integer -index 0 [lsort -real -index 1 $flops]]
  dict set clock_flops $clock [lmap entry $flops { lindex $entry 2 }]
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total 0
foreach clock [dict keys $clock_flops] {
  set flops [dict get $clock_flops $clock]
  set chains [lsearch -all -exact $chain_clocks $clock]
  set length [expr { int(ceil(double([llength $flops]) / [llength $chains])) }]
  foreach index $chains {
    set chain [expr { $first_chain + $index }]
    set part [lsearch -exact $chains $index]
    set members [lrange $flops [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]

    # A chain must not end on a synchronizer's first stage, whose output would
    # then reach a port without its second stage.
    if { [string match *first_stage* [[lindex $members end] getName]] } {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      set previous [output_net $block $flop]
    }

    # The RTL ties the scan outputs low until stitching.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if { $old_net != "NULL" } {
      $out_port disconnect
      if { [llength [$old_net getBTerms]] == 0 } {
        foreach iterm [$old_net getITerms] {
          if { [$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1 } {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if { [llength [$old_net getITerms]] == 0 } {
          odb::dbNet_destroy $old_net
        }
      }
    }
    $out_port connect $previous

    puts $report "chain $chain clock $clock length [llength $members]"
    foreach flop $members {
      puts $report "  [$flop getName]"
    }
    incr total [llength $members]
  }
}
close $report
utl::info FLW 912 "Stitched $total flops into [llength $chain_clocks] scan chains."
