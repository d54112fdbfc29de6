# Scan chain order by clock branch
# The chains were stitched by location before the tree existed, so a chain
# stepped back and forth between clock gates' branches whose arrivals differ by
# up to 0.17 ns at the fast corner, and each step from an early branch into a
# later one needed hold buffers in shift. Once the tree is built, the flops of
# each chain clock are stitched again with the branches in order of their
# arrival at the fast corner, latest first, so that every step between branches
# goes from a later clock to an earlier one. Within a branch the order by
# location stays, and every chain keeps its length.
set block [ord::get_db_block]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
estimate_parasitics -placement

proc is_repeater { inst } {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Scan successor of a net: the SCD pins and scan_out ports behind its repeaters
proc scan_sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend found [list flop $inst $iterm]
    } elseif { [is_repeater $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port $bterm {}]
    }
  }
  return $found
}

# Input pin of the scan_out buffer of a chain
proc scan_out_input { block chain } {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] findITerm A]
    }
  }
  utl::error FLW 991 "scan_out\[$chain\] has no buffer."
}

# Output net of the scan_in buffer of a chain
proc scan_in_net { block chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_repeater [$iterm getInst]] } {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  utl::error FLW 992 "scan_in\[$chain\] has no buffer."
}

# Clock branch of a flop: the clock gate above its clock pin, or the tree
proc branch_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return tree
    }
    if { [string match sg13g2_*lgcp_* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    if { ![is_repeater $driver] } {
      return tree
    }
    set net [[$driver findITerm A] getNet]
  }
  return tree
}

proc has_reset { flop } {
  set reset [$flop findITerm RESET_B]
  if { $reset == "NULL" || [$reset getNet] == "NULL" } {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# Chains as stitched
set chains_of [dict create]
for { set index 0 } { $index < [llength $chain_clocks] } { incr index } {
  set chain [expr { $first_chain + $index }]
  dict lappend chains_of [lindex $chain_clocks $index] $chain
  set members {}
  set net [scan_in_net $block $chain]
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      utl::error FLW 993 "Chain $chain has [llength $sinks] scan successors after [llength $members] flops."
    }
    lassign [lindex $sinks 0] kind object
    if { $kind eq "port" } {
      break
    }
    lappend members $object
    set net [[$object findITerm Q] getNet]
  }
  dict set chain_members $chain $members
}

# New order and stitching, clock by clock
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set moved_steps 0
dict for {clock chains} $chains_of {
  set flops {}
  foreach chain $chains {
    lappend flops {*}[dict get $chain_members $chain]
  }

  # Branch arrival: the mean early arrival over its flops
  set arrivals [dict create]
  foreach flop $flops {
    set arrival [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] arrival_min_rise]
    if { ![string is double -strict $arrival] } {
      utl::error FLW 994 "No clock arrival at [$flop getName]."
    }
    dict lappend arrivals [branch_of $flop] $arrival
  }
  set rank [dict create]
  dict for {branch values} $arrivals {
    dict set rank $branch [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  set keyed {}
  set position 0
  foreach flop $flops {
    lappend keyed [list [dict get $rank [branch_of $flop]] [incr position] $flop]
  }
  set flops [lmap entry [lsort -real -decreasing -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # Chain ends: a flop with a reset and no synchronizer's first stage, taken
  # from as near the cut as possible, as at the first stitching
  set length [expr { int(ceil(double([llength $flops]) / [llength $chains])) }]
  set ends {}
  for { set part 0 } { $part < [llength $chains] } { incr part } {
    lappend ends [expr { min(($part + 1) * $length, [llength $flops]) - 1 }]
  }
  foreach end $ends {
    set found -1
    for { set distance 0 } { $distance < [llength $flops] && $found < 0 } { incr distance } {
      foreach candidate [list [expr { $end - $distance }] [expr { $end + $distance }]] {
        if { $candidate < 0 || $candidate >= [llength $flops] || ($candidate != $end && $candidate in $ends) } {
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
      utl::error FLW 995 "No flop with a reset is left to end a chain of $clock."
    }
    set moved [lindex $flops $found]
    set flops [lreplace $flops $found $found [lindex $flops $end]]
    set flops [lreplace $flops $end $end $moved]
  }

  foreach chain $chains {
    set part [lsearch -exact $chains $chain]
    set members [lrange $flops [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]
    set previous [scan_in_net $block $chain]
    set previous_rank ""
    foreach flop $members {
      set input [$flop findITerm SCD]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm Q] getNet]
      set flop_rank [dict get $rank [branch_of $flop]]
      if { $previous_rank ne "" && $flop_rank > $previous_rank } {
        incr moved_steps
      }
      set previous_rank $flop_rank
    }
    set output [scan_out_input $block $chain]
    $output disconnect
    $output connect $previous

    puts $report "chain $chain clock $clock length [llength $members]"
    foreach flop $members {
      puts $report "  [$flop getName]"
    }
  }
}
close $report

# Repeaters that fed the old order and now drive nothing
set removed 0
set dead 1
while { $dead } {
  set dead 0
  foreach inst [$block getInsts] {
    if { ![is_repeater $inst] || [$inst isFixed] } {
      continue
    }
    set output [$inst findITerm X]
    if { $output == "NULL" } {
      set output [$inst findITerm Y]
    }
    set net [$output getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      continue
    }
    if { $net != "NULL" && [$net getSigType] eq "CLOCK" } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set dead 1
  }
}
utl::info FLW 996 "Scan chains stitched again by clock branch: $moved_steps steps into a later branch, $removed repeaters removed."
