# Clock skew of one level at the slow and the fast corner
source [file join [file dirname [info script]] check_common.tcl]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc readable { file } {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  return $file
}

# Figure lines carry a mark, so that the report can tell them from the tool's
# messages in a corner's output.
proc figure { text } {
  puts "| $text"
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Libraries of the corner: the cells, then a view of every macro and block
# master, from the kit's lib folder beside its LEF or from beside the LEF itself
proc read_corner_libraries { cell_corner macro_corner level_corner } {
  read_liberty [readable $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
  set lef_files [concat $::lefs [setting CHECK_LEFS {}]]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { ![$master isBlock] } {
        continue
      }
      set name [$master getName]
      set view ""
      foreach lef $lef_files {
        if { [file rootname [file tail $lef]] ne $name } {
          continue
        }
        foreach candidate [list [file dirname $lef]/../lib/${name}_$macro_corner.lib \
                                [file dirname $lef]/${name}_$level_corner.lib] {
          if { [file readable $candidate] } {
            set view [file normalize $candidate]
            break
          }
        }
      }
      if { $view eq "" } {
        error "no $level_corner timing view of $name beside its LEF"
      }
      read_liberty $view
    }
  }
}

# Clock tree of a port: registers, macro and block clock pins, and the branch
# of each, which is the main tree or the innermost clock gate above it.
# Cells other than buffers and inverters are followed too and listed, so that
# a delay cell or a clock mux cannot hide the registers behind it.
proc walk_clock_tree { port_name } {
  set port [[ord::get_db_block] findBTerm $port_name]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "no clock port $port_name"
  }
  set registers [dict create]
  set macros [dict create]
  set gates {}
  set drivers [list $port_name]
  set others [dict create]
  set pending [list [list [get_nets -quiet [[$port getNet] getName]] main]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net branch
    if { $net eq "" || [dict exists $seen [get_full_name $net]] } {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set name [get_full_name $pin]
      set follow ""
      if { [[sta::sta_to_db_inst $cell] isBlock] } {
        dict set macros $name $master
      } elseif { [regexp {^sg13g2_s?df} $master] } {
        if { [lindex [split $name /] end] eq "CLK" } {
          dict set registers [get_full_name $cell] [list $pin $branch]
        }
      } elseif { [regexp {^sg13g2_(slgcp|lgcp)_} $master] } {
        set follow [get_full_name $cell]
        lappend gates $follow
      } else {
        set follow $branch
        if { ![regexp {^sg13g2_(buf|inv|antenna)} $master] } {
          dict incr others $master
        }
      }
      if { $follow ne "" } {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if { $output_net ne "" } {
            lappend drivers [get_full_name $output]
            lappend pending [list $output_net $follow]
          }
        }
      }
    }
  }
  return [list $registers $macros $gates $drivers $others]
}

# Register pairs of the worst paths of each clock group, as launch and capture
proc path_pairs { registers groups side count } {
  set pairs [dict create]
  foreach group $groups {
    set ends [find_timing_paths -path_delay $side -path_group $group -group_path_count 1000000 \
      -endpoint_path_count $count -unique_paths_to_endpoint]
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      if { ![regexp {^(.*)/[^/]+$} $start -> launch] || ![regexp {^(.*)/[^/]+$} $finish -> capture]
           || ![dict exists $registers $launch] || ![dict exists $registers $capture] } {
        continue
      }
      set slack [get_property $end slack]
      set key [list $launch $capture]
      if { ![dict exists $pairs $key] || $slack < [dict get $pairs $key] } {
        dict set pairs $key $slack
      }
    }
  }
  return $pairs
}

proc corner_report { corner } {
  set corners {
    slow {cells slow_1p08V_125C macros slow_1p08V_125C}
    fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
  }
  if { ![dict exists $corners $corner] } {
    error "unknown corner $corner"
  }
  set level [load_level]
  set build [setting BUILD $::project/build]
  set clock_name [setting CLOCK_SKEW_CLOCK clk]
  set limit [setting CLOCK_SKEW_LIMIT 0.3]
  set path_count [setting CLOCK_SKEW_PATHS 100]
  set spef [setting CLOCK_SKEW_SPEF_[string toupper $corner] \
    [setting CLOCK_SKEW_SPEF $build/$level/results/ihp-sg13g2/$level/base/6_final.spef]]
  set sdc [setting CLOCK_SKEW_SDC $::project/constraints/$level.sdc]

  # One corner in this session, with its grade
  read_corner_libraries [dict get $corners $corner cells] [dict get $corners $corner macros] $corner
  read_spef [readable $spef]
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
  source [readable $sdc]
  set_propagated_clock [all_clocks]
  figure "corner $corner: cells [dict get $corners $corner cells], macros [dict get $corners $corner macros],\
    grade role $corner, mode func"
  figure "  parasitics [file normalize $spef]"

  # Clock tree from the root port
  if { ![dict exists $::clock_roots $clock_name] || [lindex [dict get $::clock_roots $clock_name] 0] ne "port" } {
    error "the settings give no root port of $clock_name"
  }
  lassign [walk_clock_tree [lindex [dict get $::clock_roots $clock_name] 1]] registers macros gates drivers others
  if { [dict size $registers] == 0 } {
    error "no register on the clock tree of $clock_name"
  }

  # Parasitics of every clock net
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated [dict create]
  foreach line [split $annotation "\n"] {
    if { [regexp {^ (\S+)$} $line -> name] } {
      dict set unannotated [string map {\\ {}} $name] 1
    }
  }
  set missing {}
  foreach driver $drivers {
    if { [dict exists $unannotated $driver] } {
      lappend missing $driver
    }
  }
  if { [llength $missing] > 0 } {
    fail $corner:parasitics "[llength $missing] of [llength $drivers] clock nets without parasitics: [lrange $missing 0 4]"
  } else {
    pass $corner:parasitics "all [llength $drivers] clock nets of $clock_name annotated"
  }

  # Late arrival of the rising edge at every register
  set arrivals [dict create]
  set branches [dict create main {}]
  set unclocked {}
  dict for {register entry} $registers {
    lassign $entry pin branch
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      lappend unclocked $register
      continue
    }
    dict set arrivals $register $arrival
    dict lappend branches $branch $register
  }
  if { [llength $unclocked] > 0 } {
    fail $corner:registers "[llength $unclocked] of [dict size $registers] registers without a clock arrival: [lrange $unclocked 0 2]"
  } elseif { [llength [dict get $branches main]] == 0 } {
    fail $corner:registers "no register in the main tree of $clock_name"
  } else {
    set main_count [llength [dict get $branches main]]
    pass $corner:registers "[dict size $registers] registers on $clock_name, $main_count of them in the main tree\
      and [expr { [dict size $registers] - $main_count }] behind [llength $gates] clock gates"
  }
  if { [dict size $arrivals] == 0 } {
    error "no register with a clock arrival"
  }
  if { [dict size $others] > 0 } {
    figure "  other cells on the clock tree, followed like buffers: $others"
  }

  # Insertion delay
  figure "  insertion delay, late arrival of the rising edge at the clock pin (ns):"
  figure [format "    %-40s %9s %7s %7s %7s" group registers min mean max]
  set groups [list "all registers" [dict keys $arrivals] "main tree" [dict get $branches main]]
  foreach gate $gates {
    if { [dict exists $branches $gate] } {
      lappend groups $gate [dict get $branches $gate]
    }
  }
  foreach {group members} $groups {
    if { [llength $members] == 0 } {
      continue
    }
    set values [lmap register $members { dict get $arrivals $register }]
    figure [format "    %-40s %9d %7.3f %7.3f %7.3f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  figure [format "    earliest %s at %.3f, latest %s at %.3f" {*}[lrange $ranked 0 1] {*}[lrange $ranked end-1 end]]
  if { [dict size $macros] > 0 } {
    figure "  clock pins of macros and blocks, late rising arrival (ns):"
  }
  dict for {pin master} $macros {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      set arrival [format %.3f $arrival]
    } else {
      set arrival none
    }
    figure [format "    %-52s %7s  %s" $pin $arrival $master]
  }

  # Local skew over the register pairs of real paths, each end at its own
  # late arrival, so that the derates do not count as skew
  set family [list $clock_name]
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      foreach source [get_property $clock sources] {
        if { [get_full_name $source] in $drivers } {
          lappend family [get_name $clock]
        }
      }
    }
  }
  set setup_pairs [path_pairs $arrivals $family max $path_count]
  set hold_pairs [path_pairs $arrivals $family min $path_count]
  set all_pairs [dict merge $setup_pairs $hold_pairs]
  if { [dict size $all_pairs] == 0 } {
    fail $corner:paths "no path between two registers of $family"
  } else {
    pass $corner:paths "[dict size $all_pairs] register pairs on the paths of $family"
  }
  figure "  local skew over [dict size $all_pairs] launch and capture register pairs, taken from the\
    $path_count worst setup and $path_count worst hold paths to every register of $family, each end at\
    its late rising arrival:"
  foreach scope {all main} {
    foreach {check pairs sign} [list setup $setup_pairs 1 hold $hold_pairs -1] {
      set worst ""
      dict for {key slack} $pairs {
        lassign $key launch capture
        if { $scope eq "main" && ([lindex [dict get $registers $launch] 1] ne "main"
                                  || [lindex [dict get $registers $capture] 1] ne "main") } {
          continue
        }
        set skew [expr { $sign * ([dict get $arrivals $launch] - [dict get $arrivals $capture]) }]
        if { $worst eq "" || $skew > [lindex $worst 0] } {
          set worst [list $skew $launch $capture $slack]
        }
      }
      set label [expr { $scope eq "all" ? "$check, all pairs" : "$check, main tree" }]
      if { $worst eq "" } {
        figure [format "    %-18s no pair" $label]
        continue
      }
      lassign $worst skew launch capture slack
      figure [format "    %-18s %6.3f ns, launch %s at %.3f, capture %s at %.3f, %s slack %.3f" $label $skew \
        $launch [dict get $arrivals $launch] $capture [dict get $arrivals $capture] $check $slack]
    }
  }

  # Gated branches against the main tree
  set main_mean [mean [lmap register [dict get $branches main] { dict get $arrivals $register }]]
  figure [format "  gated branches against the main tree (mean %.3f ns over %d registers):" \
    $main_mean [llength [dict get $branches main]]]
  if { [llength $gates] == 0 } {
    figure "    no clock gate on $clock_name"
  }
  foreach gate $gates {
    if { ![dict exists $branches $gate] } {
      figure "    $gate: no register behind it"
      continue
    }
    set members [dict get $branches $gate]
    set branch_mean [mean [lmap register $members { dict get $arrivals $register }]]
    set offset [expr { $branch_mean - $main_mean }]
    set detail [format "%d registers, mean %.3f ns, %+.3f ns from the main tree (limit %.2f)" \
      [llength $members] $branch_mean $offset $limit]
    if { abs($offset) > $limit } {
      fail $corner:$gate $detail
    } else {
      pass $corner:$gate $detail
    }
  }
}

# Each corner runs in a separate session, because two corners in one session
# mix their latencies. This session reads their lines and keeps the count.
set script [file normalize [info script]]
if { [info exists ::env(CLOCK_SKEW_CORNER)] } {
  run_check $::env(CLOCK_SKEW_CORNER) { corner_report $::env(CLOCK_SKEW_CORNER) }
}

run_check clock_skew_report {
  set level [required_env CHECK_LEVEL]
  puts "clock skew of $level"
  foreach corner {slow fast} {
    set ::env(CLOCK_SKEW_CORNER) $corner
    set status [catch { exec [info nameofexecutable] -exit -no_init $script 2>@1 } output options]
    set code 0
    if { $status != 0 } {
      set code [lindex [dict get $options -errorcode] end]
    }
    set closed 0
    set counted 0
    set failed 0
    foreach line [split $output "\n"] {
      if { [regexp {^\| (.*)$} $line -> text] } {
        puts $text
      } elseif { [regexp {^(PASS|FAIL) } $line -> verdict] } {
        puts $line
        incr counted
        if { $verdict eq "PASS" } {
          incr ::passes
        } else {
          incr ::failures
          incr failed
        }
      } elseif { [regexp "^$corner: (\\d+) passed, (\\d+) failed\$" $line -> good bad] } {
        set closed [expr { $good + $bad == $counted }]
      }
    }
    if { !$closed && $failed == 0 } {
      fail $corner:run "the $corner session stopped without its count (exit $code):\
        [lrange [split [string trim $output] \n] end-1 end]"
    }
  }
}
