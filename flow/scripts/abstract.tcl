# Timing view of one corner and the abstract LEF
# Each corner is written in a separate session, because with several corners
# loaded every view gets the slow corner's clock-to-output. The constraints are
# read without port drivers, which the model would add to every arc, and without
# derates, which the level above applies to the view itself.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

set ::env(NO_PORT_DRIVERS) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# The top's constraints set their drivers whatever NO_PORT_DRIVERS says, so
# set_driving_cell does nothing while they are read.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell { args } {}
source $::env(FLOW_SDC)
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

unset_timing_derate
set_propagated_clock [all_clocks]

if { [file exists $::env(ABSTRACT_SPEF)] } {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_LIB)

if { [info exists ::env(ABSTRACT_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
