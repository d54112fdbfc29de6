# SRAM clock lead
# Each SRAM clock pin goes back on the tree through a buffer beside it, at the
# deepest tree net that puts it SRAM_CLOCK_LEAD ahead of the registers feeding
# the SRAM (mean late arrivals), or at the one that comes nearest. Where that
# falls short and the net lies above every register of the clock, buffer
# stages on the registers' side delay all of them alike, so their skew stays.
set block [ord::get_db_block]
set lead_target $::env(SRAM_CLOCK_LEAD)
set ::lead_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set ::lead_inverter [[ord::get_db] findMaster sg13g2_inv_4]
set units [$block getDbUnitsPerMicron]
set stage_master [[ord::get_db] findMaster sg13g2_buf_16]
set stages_left $::env(SRAM_CLOCK_STAGES)

proc late_arrival { iterm } {
  set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    utl::error FLW 982 "No clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $arrival
}

proc register_clock { inst } {
  if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    return NULL
  }
  return [$inst findITerm CLK]
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Tree nets above a register, nearest first, each with the parity of the
# inverters between it and the root. Nets behind a clock gate are passed over.
proc tree_chain { clock_iterm } {
  set chain {}
  set net [$clock_iterm getNet]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    lappend chain $net
    if { [regexp {^sg13g2_s?lgcp_} $master_name] } {
      set chain {}
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv)_} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set result {}
  foreach net $chain {
    set inversions 0
    set above $net
    while { [set driver [$above getFirstOutput]] != "NULL" } {
      set inst [$driver getInst]
      if { [string match sg13g2_inv_* [[$inst getMaster] getName]] } {
        incr inversions
      }
      set input [$inst findITerm A]
      if { $input == "NULL" } {
        set input [$inst findITerm CLK]
      }
      set above [$input getNet]
    }
    lappend result [list $net [expr { $inversions % 2 }]]
  }
  return $result
}

# Registers of the tree below a net, through buffers, inverters and clock gates
proc registers_below { net } {
  set count 0
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^sg13g2_s?df} $master_name] } {
        incr count
      } elseif { [regexp {^sg13g2_(buf|inv|s?lgcp)_} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $count
}

proc mean_lead { launch_pins clock_pin } {
  set launch [lmap register [dict values $launch_pins] { late_arrival $register }]
  expr { [tcl::mathop::+ {*}$launch] / double([llength $launch]) - [late_arrival $clock_pin] }
}

# Buffer or inverter from a tree net to the SRAM's clock net
proc lead_driver { block name net inverted x y lead_net } {
  set master [expr { $inverted ? $::lead_inverter : $::lead_buffer }]
  set driver [odb::dbInst_create $block $master $name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $net
  [$driver findITerm [expr { $inverted ? "Y" : "X" }]] connect $lead_net
  return $driver
}

set index 0
set leads {}
foreach entry [lsort -index 0 $::sram_clock_pins] {
  lassign $entry inst_name pin_name clock_net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm $pin_name]
  if { [$clock_pin getNet] != "NULL" } {
    utl::error FLW 983 "$inst_name/$pin_name is already connected."
  }

  # Registers that feed the SRAM, timed with the pin on its old net
  $clock_pin connect [$block findNet $clock_net_name]
  estimate_parasitics -placement
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && $iterm != $clock_pin && [$iterm getNet] != "NULL"
         && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set launch_pins {}
  foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if { $start == "" || $start == "NULL" } {
      continue
    }
    set register [register_clock [$start getInst]]
    if { $register != "NULL" } {
      dict set launch_pins [[$start getInst] getName] $register
    }
  }
  $clock_pin disconnect
  if { [dict size $launch_pins] == 0 } {
    utl::error FLW 984 "No register feeds $inst_name."
  }

  # Candidate taps above the launching register nearest the pin
  lassign [pin_centre $clock_pin] pin_x pin_y
  set nearest ""
  dict for {name register} $launch_pins {
    lassign [pin_centre $register] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < [lindex $nearest 1] } {
      set nearest [list $register $distance]
    }
  }
  set candidates [tree_chain [lindex $nearest 0]]
  if { [llength $candidates] == 0 } {
    utl::error FLW 985 "No tree net above the registers that feed $inst_name."
  }

  # Driver beside the pin, outside the macro
  set macro_box [$inst getBBox]
  set halo [expr { 6 * $units }]
  if { $pin_y <= [$macro_box yMin] + $halo } {
    set y [expr { [$macro_box yMin] - $halo }]
  } elseif { $pin_y >= [$macro_box yMax] - $halo } {
    set y [expr { [$macro_box yMax] + $halo }]
  } else {
    set y $pin_y
  }
  set name sram_lead_$index
  incr index
  set lead_net [odb::dbNet_create $block ${name}_clk]
  $lead_net setSigType CLOCK
  $clock_pin connect $lead_net

  # Each tap is tried in turn, from the registers up
  set trials {}
  foreach candidate $candidates {
    lassign $candidate net inverted
    set driver [lead_driver $block $name $net $inverted $pin_x $y $lead_net]
    estimate_parasitics -placement
    lappend trials [list $net $inverted [mean_lead $launch_pins $clock_pin]]
    odb::dbInst_destroy $driver
  }
  set chosen ""
  foreach trial $trials {
    if { [lindex $trial 2] >= $lead_target } {
      set chosen $trial
      break
    }
  }
  if { $chosen eq "" } {
    set chosen [lindex [lsort -real -decreasing -index 2 $trials] 0]
  }
  lassign $chosen net inverted lead
  set driver [lead_driver $block $name $net $inverted $pin_x $y $lead_net]

  # Delay stages on the registers' side of the tap
  set all_registers [registers_below [$block findNet $clock_net_name]]
  while { $lead < $lead_target && $stages_left > 0 && [registers_below $net] == $all_registers } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![regexp {^sram_lead_[0-9]+$} [[$iterm getInst] getName]] } {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    lassign [pin_centre [$net getFirstOutput]] x y
    set stage [insert_buffer -buffer_cell [$stage_master getName] -load_pins $loads \
      -location [list [expr { $x / double($units) }] [expr { $y / double($units) }]] \
      -buffer_name sram_clock_stage -net_name sram_clock_stage_net]
    incr stages_left -1
    estimate_parasitics -placement
    set lead [mean_lead $launch_pins $clock_pin]
    utl::info FLW 987 [format "Delay stage %s below %s for all %d registers, lead %.3f ns." \
      [get_full_name $stage] [$net getName] $all_registers $lead]
  }
  utl::info FLW 986 [format "%s on %s through %s, lead %.3f ns over %d registers (tried %s)." \
    $inst_name [$net getName] [[$driver getMaster] getName] $lead [dict size $launch_pins] \
    [join [lmap trial $trials { format "%s %.3f" [[lindex $trial 0] getName] [lindex $trial 2] }] ", "]]
  dict set leads $inst_name [list $launch_pins $clock_pin]
}

# Leads once every stage is in
estimate_parasitics -placement
dict for {inst_name entry} $leads {
  utl::info FLW 988 [format "SRAM clock lead of %s: %.3f ns." $inst_name [mean_lead {*}$entry]]
}
