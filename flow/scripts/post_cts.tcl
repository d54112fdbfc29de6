# Repair after the clock tree
# The original constraints are read again before setup and hold repair, because
# port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# SRAM clocks onto the register tree, ahead of timing repair
if { [info exists ::sram_clock_pins] } {
  source [file join [file dirname [info script]] sram_clock_lead.tcl]
}

# Small gated branches
# A clock gate with ten registers or fewer can be left without a tree, so each
# such branch gets a buffer here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set sinks [llength [$net getITerms]]
  if { $sinks > 1 && $sinks <= 11 } {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name [$inst getName]_tree -net_name [$net getName]_tree
  }
}

# Scan order by clock branch, where the level asks for it
if { [info exists ::env(SCAN_ORDER_TCL)] } {
  source $::env(SCAN_ORDER_TCL)
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
