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

# Port buffers
# Ports were buffered before global placement, when the scan ports were still
# unconnected, so each scan port gets its buffer here, placed at the port.
proc place_at_port { block inst port } {
  set box [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc buffer_input { block port_name } {
  set port [$block findBTerm $port_name]
  set port_net [port_net $block $port_name]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  place_at_port $block $buffer $port
  return $net
}

proc buffer_output { block port net } {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set port_net [odb::dbNet_create $block "${name}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  place_at_port $block $buffer $port
}

# A flop whose reset pin is tied off holds an unknown value after reset, so it
# must not drive a scan output.
proc has_reset { flop } {
  set reset [$flop findITerm RESET_B]
  if { $reset == "NULL" } {
    return 0
  }
  set net [$reset getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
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

  # A chain ends on a flop with a reset, so that the scan output is known after
  # reset, and never on a synchronizer's first stage, whose output would then
  # reach a port without its second stage. Where the last flop of a chain does
  # not qualify, it trades places with the nearest flop of the clock that does
  # and is not itself the end of a chain.
  set ends {}
  for { set part 0 } { $part < [llength $chains] } { incr part } {
    lappend ends [expr { min(($part + 1) * $length, [llength $flops]) - 1 }]
  }
  foreach end $ends {
    set found -1
    for { set distance 0 } { $distance < [llength $flops] && $found < 0 } { incr distance } {
      foreach candidate [list [expr { $end - $distance }] [expr { $end + $distance }]] {
        if { $candidate < 0 || $candidate >= [llength $flops] } {
          continue
        }
        if { $candidate != $end && $candidate in $ends } {
          continue
        }
        set flop [lindex $flops $candidate]
        if { [has_reset $flop] && ![string match *first_stage* [$flop getName]] } {
          set found $candidate
          break
        }
      }
    }
    if { $found < 0 } {
      utl::error FLW 913 "No flop with a reset is left to end a chain of $clock."
    }
    set moved [lindex $flops $found]
    set flops [lreplace $flops $found $found [lindex $flops $end]]
    set flops [lreplace $flops $end $end $moved]
  }

  foreach index $chains {
    set chain [expr { $first_chain + $index }]
    set part [lsearch -exact $chains $index]
    set members [lrange $flops [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]

    set previous [buffer_input $block "scan_in\[$chain\]"]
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
    buffer_output $block $out_port $previous

    puts $report "chain $chain clock $clock length [llength $members]"
    foreach flop $members {
      puts $report "  [$flop getName]"
    }
    incr total [llength $members]
  }
}
close $report

# The port buffers are new instances, so their supply pins join the grid here.
global_connect
utl::info FLW 912 "Stitched $total flops into [llength $chain_clocks] scan chains."
