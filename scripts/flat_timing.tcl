# Flat timing of the top with its tiles at the slow corner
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

run_check flat_timing {
  set build [setting BUILD $project/build]
  set top [setting FLAT_TOP tracker]
  set block_name [setting FLAT_BLOCK correlator_tile]
  set instances [setting FLAT_INSTANCES {u_tile0 u_tile1 u_tile2 u_tile3}]
  set insertion_limit [setting FLAT_INSERTION_LIMIT 5.1]
  set results "results/ihp-sg13g2"
  set top_netlist [setting FLAT_TOP_NETLIST $build/$top/final.v]
  set block_netlist [setting FLAT_BLOCK_NETLIST $build/$block_name/final.v]
  set top_spef [setting FLAT_TOP_SPEF $build/$top/$results/$top/base/6_final.spef]
  set block_spef [setting FLAT_BLOCK_SPEF $build/$block_name/$results/$block_name/base/6_final.spef]
  set sdc [setting FLAT_SDC $project/constraints/$top.sdc]

  # Slow corner views
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
  if { [llength [info commands read_lef]] > 0 } {
    read_lef [readable $platform/lef/sg13g2_tech.lef]
    read_lef [readable $platform/lef/sg13g2_stdcell.lef]
    foreach macro $macros {
      read_lef [readable $srams/lef/$macro.lef]
    }
  }
  read_liberty [readable $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach macro $macros {
    read_liberty [readable $srams/lib/${macro}_slow_1p08V_125C.lib]
  }

  # Netlists and parasitics
  read_verilog [readable $block_netlist]
  read_verilog [readable $top_netlist]

  # OpenROAD flattens the design unless told to keep the hierarchy, and the
  # tile parasitics need the tile instances for read_spef -path.
  if { [llength [info commands read_lef]] > 0 } {
    link_design -hier $top
  } else {
    link_design $top
  }
  read_spef [readable $top_spef]
  foreach instance $instances {
    read_spef -path $instance [readable $block_spef]
  }

  # Every driver with loads must have parasitics, or a net that a level's
  # SPEF failed to reach would be timed as ideal. The report lists drivers
  # only, so the loads are looked up on the driver's net.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set driver [get_pins -quiet $name]
    if { $driver eq "" } {
      set driver [get_ports -quiet $name]
    }
    if { $driver eq "" } {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if { $net eq "" } {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if { [llength $loads] + [llength $outputs] > 0 } {
      lappend missing $name
    }
  }
  if { [llength $missing] > 0 } {
    fail parasitics "[llength $missing] loaded drivers without parasitics: [lrange $missing 0 4]"
  } else {
    pass parasitics "every loaded driver annotated"
  }

  # Functional constraints with the grade of the slow corner
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_ROLE) slow
  set ::clock_tree_built 1
  source [readable $sdc]
  set_propagated_clock [all_clocks]

  # Setup and hold
  foreach {item check} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set detail [format "worst %s slack %.3f ns" $item $slack]
    if { $slack < 0 } {
      fail $item $detail
      report_checks -path_delay $check -format full_clock_expanded -digits 3
    } else {
      pass $item $detail
    }
  }

  # Clock insertion delay to every tile flop
  set worst 0.0
  set worst_pin ""
  set count 0
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [lsearch -exact $instances [lindex [split $name /] 0]] < 0
         || ![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    incr count
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || [string is alpha $arrival] } {
      incr unclocked
      continue
    }
    if { $arrival > $worst } {
      set worst $arrival
      set worst_pin $name
    }
  }
  set detail [format "%.3f ns at %s over %d tile flops, limit %.1f ns" $worst $worst_pin $count $insertion_limit]
  if { $count == 0 } {
    fail insertion "no flop found inside $instances"
  } elseif { $unclocked > 0 } {
    fail insertion "$unclocked tile flops have no clock arrival"
  } elseif { $worst > $insertion_limit } {
    fail insertion $detail
  } else {
    pass insertion $detail
  }
}
