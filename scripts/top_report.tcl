# Boundary, channel and scan step figures of the routed top, one corner a session
source [file join [file dirname [info script]] check_common.tcl]

proc readable { file } {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  return $file
}

proc worst { paths } {
  if { [llength $paths] == 0 } {
    return none
  }
  format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

set corner [required_env REPORT_CORNER]
set mode [required_env REPORT_MODE]
foreach lib [required_env REPORT_LIBS] {
  read_liberty [readable $lib]
}
read_db [readable [required_env REPORT_ODB]]
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
source [readable [required_env FLOW_SDC]]
set_propagated_clock [all_clocks]
source [readable [required_env PLATFORM_DIR]/setRC.tcl]
read_spef [readable [required_env REPORT_SPEF]]
puts "corner $corner mode $mode"

# Tile boundary
# The tiles' scan ports count only in shift.
set tile_outputs {}
set tile_inputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "correlator_tile" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { $mode ne "shift" && [string match scan_* [[$iterm getMTerm] getName]] } {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if { [$iterm isOutputSignal] } {
      lappend tile_outputs $pin
    } elseif { [$iterm isInputSignal] } {
      lappend tile_inputs $pin
    }
  }
}
foreach {name flag pins} [list into -to $tile_inputs out_of -from $tile_outputs] {
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check $flag $pins \
                 -group_path_count 100000 -endpoint_path_count 1]
    puts [format "tiles %-6s %-5s worst %s over %d endpoints" $name \
      [expr { $check eq "max" ? "setup" : "hold" }] [worst $paths] [llength $paths]]
  }
}

# Channel cells
# The centre column lies between the west tiles' east edge and the east
# tiles' west edge.
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set centre_left [$die xMin]
set centre_right [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "correlator_tile" } {
    set box [$inst getBBox]
    if { [$box xMax] < $middle } {
      set centre_left [expr { max($centre_left, [$box xMax]) }]
    } else {
      set centre_right [expr { min($centre_right, [$box xMin]) }]
    }
  }
}
set in_columns [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < $centre_left || [$box xMax] > $centre_right } {
    dict incr in_columns [$master getName]
  }
}
dict for {master count} $in_columns {
  puts "columns $master $count"
}

# Channel clocks
foreach name {axi_aclk_pin_buffer/A} {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    puts [format "slew %s %.3f" $name [get_property $pin slew_max_rise]]
  }
}
set root [$block findInst sample_clk_root_buffer]
if { $root != "NULL" } {
  set net [[$root findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set inverter [$iterm getInst]
      foreach load [[[$inverter findITerm Y] getNet] getITerms] {
        if { [$load isInputSignal] } {
          puts [format "slew %s/%s %.3f" [[$load getInst] getName] [[$load getMTerm] getName] \
            [get_property [sta::db_to_sta_pin $load] slew_max_rise]]
        }
      }
    }
  }
}

# Scan steps into a later clock
# A step whose capture flop's clock arrives more than 5 ps after its launch
# flop's, with the hold slack of the capture flop's scan input.
set report [readable [required_env REPORT_CHAINS]]
set handle [open $report]
set previous ""
set steps 0
set largest 0.0
set least ""
while { [gets $handle line] >= 0 } {
  if { [string match chain* $line] } {
    set previous ""
    continue
  }
  set inst [$block findInst [string trim $line]]
  if { $inst == "NULL" } {
    error "[string trim $line] of $report is not in the design"
  }
  set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
  if { $previous ne "" && $arrival > $previous + 0.005 } {
    incr steps
    set path [lindex [find_timing_paths -path_delay min -to [sta::db_to_sta_pin [$inst findITerm SCD]]] 0]
    set slack [get_property $path slack]
    set largest [expr { max($largest, $arrival - $previous) }]
    if { $least eq "" || $slack < $least } {
      set least $slack
    }
  }
  set previous $arrival
}
close $handle
puts [format "scan steps into a later clock %d, largest %.3f ns, least hold slack %s" $steps $largest \
  [expr { $least eq "" ? "none" : [format %.3f $least] }]]
