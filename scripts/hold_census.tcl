# Hold buffers of one stage database, their endpoints and slack without them
source [file join [file dirname [info script]] check_common.tcl]

proc readable { file } {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  return $file
}

proc record { args } {
  puts $::output [join $args "\t"]
}

proc is_hold_buffer { inst } {
  string match hold* [$inst getName]
}

proc is_repeater { inst } {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_iterms { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] != "NULL" \
           && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend found $iterm
    }
  }
  return $found
}

# Combinational cells of the kit, which the trace passes through
proc is_logic { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [llength [input_iterms $inst]] == 0 } {
    return 0
  }
  expr { ![regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]] }
}

# Endpoint kind of a sink pin
# Data, scan, reset and enable pins of registers, clock gates and macros are
# endpoints. Any other pin of such a cell stops the census, because it would
# have to guess which check the buffer serves.
proc endpoint_kind { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } {
    if { [string match RM_IHPSG13_* [$master getName]] } {
      return sram
    }
    if { [string match scan_in* $pin] } {
      return scan_in
    }
    return block
  }
  set cell [$master getName]
  if { [regexp {^sg13g2_s?df} $cell] } {
    switch -- $pin {
      D { return data }
      SCD { return scan_in }
      SCE { return scan_enable }
      RESET_B - SET_B { return reset }
    }
  }
  if { [regexp {^sg13g2_s?lgcp} $cell] } {
    switch -- $pin {
      GATE { return gate_enable }
      SCE { return gate_test }
    }
  }
  return ""
}

# Sink pins of a hold buffer, through further buffers, inverters and gates
proc trace_buffer { buffer } {
  set endpoints {}
  set pending [list $buffer]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending inst]
    if { [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    set nets [output_nets $inst]
    if { [llength $nets] == 0 } {
      error "cannot trace [$buffer getName]: [$inst getName] drives no net"
    }
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend endpoints [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set sink [$iterm getInst]
        if { [[$sink getMaster] getType] eq "CORE_ANTENNACELL" } {
          continue
        }
        if { [is_hold_buffer $sink] || [is_repeater $sink] } {
          lappend pending $sink
          continue
        }
        set kind [endpoint_kind $iterm]
        if { $kind eq "" && [is_logic $sink] } {
          dict set ::through_logic [$buffer getName] 1
          lappend pending $sink
          continue
        }
        if { $kind eq "" } {
          error "cannot trace [$buffer getName]: it reaches\
            [$sink getName]/[[$iterm getMTerm] getName] ([[$sink getMaster] getName])"
        }
        lappend endpoints [list $kind [$sink getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if { [llength $endpoints] == 0 } {
    error "cannot trace [$buffer getName]: no sink"
  }
  return $endpoints
}

# Clock branch of a register, macro or gate
# The branch is the innermost clock gate above the clock pin, or the clock
# port. A gate whose output is the source of a generated clock counts as that
# clock's root, so the top's divided clock is no gated branch.
proc clock_pin { inst } {
  foreach name {CLK A_CLK clk} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return ""
}

proc branch_of_net { net } {
  if { [dict exists $::branches [$net getName]] } {
    return [dict get $::branches [$net getName]]
  }
  set branch ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set branch port:[$bterm getName]
    }
  }
  if { $branch eq "" } {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } {
        continue
      }
      set driver [$iterm getInst]
      set cell [[$driver getMaster] getName]
      if { [regexp {^sg13g2_s?lgcp} $cell] } {
        if { [dict exists $::generated_roots [$driver getName]] } {
          set branch clock:[dict get $::generated_roots [$driver getName]]
        } else {
          set branch gate:[$driver getName]
        }
      } elseif { [is_repeater $driver] } {
        set branch [branch_of_net [[lindex [input_iterms $driver] 0] getNet]]
      } else {
        set branch other:[$driver getName]
      }
    }
  }
  if { $branch eq "" } {
    set branch none
  }
  dict set ::branches [$net getName] $branch
  return $branch
}

proc branch_of { inst } {
  set iterm [clock_pin $inst]
  if { $iterm eq "" || [$iterm getNet] == "NULL" } {
    return none
  }
  branch_of_net [$iterm getNet]
}

# Clock arrival at a pin, early or late
proc clock_arrival { iterm edge } {
  if { $iterm eq "" } {
    return -
  }
  set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_${edge}_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return -
  }
  format %.4f $arrival
}

# Startpoint of the worst early path to an endpoint: its kind, name, clock
# branch and early clock arrival
proc start_of { path } {
  set start [get_property $path startpoint]
  set name [get_full_name $start]
  set port [get_ports -quiet $name]
  if { [llength $port] == 1 && [get_full_name $port] eq $name } {
    return [list input $name port:$name -]
  }
  set inst [[sta::sta_to_db_pin $start] getInst]
  set master [$inst getMaster]
  set kind register
  if { [$master isBlock] } {
    set kind [expr { [string match RM_IHPSG13_* [$master getName]] ? "sram" : "block" }]
  }
  list $kind [$inst getName] [branch_of $inst] [clock_arrival [clock_pin $inst] min]
}

# Pin names as the database spells them, so that timing and trace records match
proc db_pin_name { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "" || $iterm == "NULL" } {
    return [get_full_name $pin]
  }
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc endpoint_object { kind name } {
  if { $kind eq "port" } {
    return [sta::db_to_sta [[ord::get_db_block] findBTerm $name]]
  }
  set cut [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr { $cut - 1 }]]]
  sta::db_to_sta_pin [$inst findITerm [string range $name [expr { $cut + 1 }] end]]
}

set_thread_count 4
set level [required_env CENSUS_LEVEL]
set flow_config flow/$level/config.mk
set output [open [required_env CENSUS_OUTPUT] w]
set view [required_env CENSUS_VIEW]
if { $view ni {count flow func shift} } {
  error "unknown view $view"
}

# Design
if { $view ne "count" } {
  set corner [required_env CENSUS_CORNER]
  foreach lib [required_env CENSUS_LIBS] {
    read_liberty [readable $lib]
  }
}
set database [readable [required_env CENSUS_ODB]]
read_db $database
set block [ord::get_db_block]

# Hold buffers, and those of earlier stages
set earlier [dict create]
if { [info exists ::env(CENSUS_EARLIER)] && $::env(CENSUS_EARLIER) ne "" } {
  set handle [open [readable $::env(CENSUS_EARLIER)]]
  while { [gets $handle line] >= 0 } {
    set fields [split $line "\t"]
    if { [lindex $fields 0] eq "held" } {
      dict set earlier [lindex $fields 1] 1
    }
  }
  close $handle
  if { [dict size $earlier] == 0 } {
    error "$::env(CENSUS_EARLIER) lists no hold buffers"
  }
}
set new_buffers {}
set held 0
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  incr held
  set origin [expr { [dict exists $earlier [$inst getName]] ? "earlier" : "new" }]
  record held [$inst getName] [[$inst getMaster] getName] $origin
  if { $origin eq "new" } {
    lappend new_buffers $inst
  }
}
foreach name [dict keys $earlier] {
  if { [$block findInst $name] == "NULL" } {
    error "hold buffer $name of the earlier stage is gone"
  }
}
record database $level $database $held [llength $new_buffers]
if { $view eq "count" } {
  close $output
  exit 0
}

# Constraints as the view sets them
# The flow's repair read the functional constraints with scan_en left free and
# without a corner role, so the slow corner's aging derate stood at both
# corners. Sign-off's modes take the role of their corner.
set ::clock_tree_built 1
if { $view eq "flow" } {
  set ::env(SIGNOFF_MODE) func
  unset -nocomplain ::env(SIGNOFF_ROLE)
} else {
  set ::env(SIGNOFF_MODE) $view
  set ::env(SIGNOFF_ROLE) $corner
}
source [readable [required_env FLOW_SDC]]
if { $view eq "flow" } {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source [readable [required_env PLATFORM_DIR]/setRC.tcl]
set margin [flow_setting HOLD_SLACK_MARGIN]
record view $level $view $corner $margin

# Roots of generated clocks
set generated_roots [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set cut [string last / $name]
    if { $cut > 0 } {
      set inst [$block findInst [string range $name 0 [expr { $cut - 1 }]]]
      if { $inst != "NULL" } {
        dict set generated_roots [$inst getName] [get_name $clock]
      }
    }
  }
}
set branches [dict create]
set through_logic [dict create]

# Endpoints of the new buffers
set served [dict create]
foreach buffer $new_buffers {
  foreach endpoint [lsort -unique [trace_buffer $buffer]] {
    lassign $endpoint kind name
    record serves [$buffer getName] $kind $name \
      [expr { [dict exists $through_logic [$buffer getName]] ? "logic" : "repeaters" }]
    dict set served $name $kind
  }
}

# Capture branch of each endpoint
dict for {name kind} $served {
  if { $kind eq "port" } {
    record endpoint $name $kind port:$name
  } else {
    set inst [$block findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
    record endpoint $name $kind [branch_of $inst]
  }
}

# Slack without the new buffers
# The buffers are taken out in this session alone. Wires are estimated as the
# stage's repair saw them: from placement after the tree, and from a global
# route with the flow's layer settings after global routing.
# The top's port repeaters and their channel nets are kept from the repairs,
# which also stops remove_buffers beside them, so this session clears the mark.
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}
remove_buffers [lmap inst $new_buffers { sta::db_inst_to_sta $inst }]
set left 0
foreach inst [$block getInsts] {
  if { [is_hold_buffer $inst] && ![dict exists $earlier [$inst getName]] } {
    incr left
  }
}
if { $left > 0 } {
  error "$left new hold buffers stayed in after remove_buffers"
}
set parasitics [required_env CENSUS_PARASITICS]
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics eq "global_routing" } {
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set ::env($name) [flow_setting $name]
  }
  source $project/flow/scripts/route_layers.tcl
  pin_access
  global_route
  estimate_parasitics -global_routing
} else {
  error "unknown parasitics $parasitics"
}
record parasitics $parasitics

dict for {name kind} $served {
  set paths [find_timing_paths -path_delay min -to [endpoint_object $kind $name] \
               -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    record slack $name untimed - - - - - - -
    continue
  }
  set path [lindex $paths 0]
  lassign [start_of $path] start_kind start_name start_branch launch
  # An output port's check has no clock pin of its own
  set clock_pin [get_property $path endpoint_clock_pin]
  if { $kind eq "port" || $clock_pin eq "" || $clock_pin eq "NULL" } {
    set capture -
  } else {
    set capture [clock_arrival [sta::sta_to_db_pin $clock_pin] max]
  }
  record slack $name [format %.4f [get_property $path slack]] [format %.4f [get_property $path arrival]] \
    [format %.4f [get_property $path required]] $launch $capture $start_kind $start_name $start_branch
}

# Whole design without the new buffers
set failing [find_timing_paths -path_delay min -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $margin]
foreach path $failing {
  record short [db_pin_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]
}
record end [llength $new_buffers] [dict size $served]
close $output
