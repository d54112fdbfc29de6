# Repairs after global routing
estimate_parasitics -global_routing
global_route -start_incremental

# Test mode nets
# The case on test_mode is released and its nets repaired here with global
# routing's parasitics, because repair passes over the slew of a constant net
# while sign-off still limits it. At the top the net reached 1.54 ns at the slow
# corner. A fifth of the limit is kept for the detailed routes. The tile has no
# test_mode, and scan_en is free from the scan swap on.
set test_ports [get_ports -quiet test_mode]
if { [llength $test_ports] > 0 } {
  unset_case_analysis $test_ports
}
repair_design -slew_margin 20 -cap_margin 10
if { [llength $test_ports] > 0 } {
  set_case_analysis 0 $test_ports
}

# Port buffers
# Timing repair removes and rebuilds the buffers at the ports, and after the
# last round at the top two AXI address inputs fed a gate directly. Sign-off
# wants a buffer or an inverter between every port and the logic, so any port
# net that reaches another cell gets a buffer here, after the last repair.
set block [ord::get_db_block]
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set name [string map {[ _ ] _} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -buffer_name port_buffer_$name -net_name port_net_$name
    incr added
  }
}
utl::info FLW 932 "Buffered $added bare port nets."

detailed_placement
global_route -end_incremental

source [file join [file dirname [info script]] hold_report.tcl]
