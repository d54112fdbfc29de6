# ECO round on a routed database
# ECO_EDITS is a script of netlist edits (resized, added or reconnected cells).
# It appends every net that it touches to eco_nets. Only those nets lose their
# wires, so the rest of the routing stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]

remove_fillers
global_route -start_incremental

set eco_nets {}
source $::env(ECO_EDITS)
detailed_placement
check_placement -verbose

foreach net [lsort -unique $eco_nets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The report and GDS steps of ORFS take this as their filled database.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
