# Hold path terms of chosen endpoints, in one timing state
# Sourced inside the flow's global-route stage, it reads the design as the
# repair is about to see it. Run alone, it loads a database of that state with
# one corner, as the hold census and the sign-off do.
proc terms_required { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc terms_readable { file } {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  return $file
}

set terms_view [terms_required HOLD_TERMS_VIEW]
set terms_corner [terms_required HOLD_TERMS_CORNER]
set terms_margin [terms_required HOLD_TERMS_MARGIN]
set corner_args {}

# Design, when no stage has loaded it
if { [ord::get_db_block] == "NULL" } {
  foreach lib [terms_required HOLD_TERMS_LIBS] {
    read_liberty [terms_readable $lib]
  }
  read_db [terms_readable [terms_required HOLD_TERMS_ODB]]
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  if { $terms_view eq "census" } {
    unset -nocomplain ::env(SIGNOFF_ROLE)
  } elseif { $terms_view eq "signoff" } {
    set ::env(SIGNOFF_ROLE) $terms_corner
  } else {
    error "unknown view $terms_view"
  }
  source [terms_readable [terms_required FLOW_SDC]]
  if { $terms_view eq "census" } {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  source [terms_readable [terms_required PLATFORM_DIR]/setRC.tcl]
  read_spef [terms_readable [terms_required HOLD_TERMS_SPEF]]
} else {
  set corner_args [list -corner $terms_corner]
}

# Endpoints
set endpoints {}
set handle [open [terms_readable [terms_required HOLD_TERMS_ENDPOINTS]]]
while { [gets $handle line] >= 0 } {
  set line [string trim $line]
  if { $line ne "" && ![string match #* $line] } {
    lappend endpoints $line
  }
}
close $handle
if { [llength $endpoints] == 0 } {
  error "no endpoints listed"
}

# Launch clock time at the start of the data path, from the report's lines
proc launch_time { text startpoint } {
  set time 0.0
  foreach line [split $text "\n"] {
    if { [regexp {data arrival time} $line] } {
      break
    }
    if { [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v] (\S+)} $line -> at pin] && $pin eq $startpoint } {
      return $time
    }
    if { [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s} $line -> at] } {
      set time $at
    }
  }
  error "startpoint $startpoint not found in its report"
}

set output [open [terms_required HOLD_TERMS_OUTPUT] a]
puts $output [join [list view corner endpoint startpoint launch_clock capture_clock launch_latency \
  data_path capture_latency uncertainty crpr hold_time slack] "\t"]
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] != 1 } {
    error "endpoint $name not found"
  }
  set ends [find_timing_paths -path_delay min -to $pin {*}$corner_args]
  if { [llength $ends] != 1 } {
    error "no hold check at $name"
  }
  set end [lindex $ends 0]
  set startpoint [get_full_name [get_property $end startpoint]]
  sta::redirect_string_begin
  report_checks -path_delay min -to $pin {*}$corner_args -format full_clock_expanded -digits 6
  set text [sta::redirect_string_end]
  set launch [expr { [launch_time $text $startpoint] * 1e-9 }]
  set arrival [$end data_arrival_time]
  set capture [$end target_clk_arrival]
  set crpr [$end check_crpr]
  set hold [$end margin]
  set uncertainty [expr { [$end data_required_time] - $capture - $crpr - $hold }]
  set values {}
  foreach value [list $launch [expr { $arrival - $launch }] $capture $uncertainty $crpr $hold [$end slack]] {
    lappend values [format %.4f [expr { $value * 1e9 }]]
  }
  puts $output [join [list $terms_view $terms_corner $name $startpoint \
    [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
    {*}$values] "\t"]
}

# Endpoints under the margin in this state
set short [find_timing_paths -path_delay min {*}$corner_args -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $terms_margin]
puts $output [join [list under $terms_view $terms_corner [llength $short]] "\t"]
foreach path $short {
  puts $output [join [list short $terms_view $terms_corner [get_full_name [get_property $path endpoint]] \
    [format %.4f [get_property $path slack]]] "\t"]
}
close $output
