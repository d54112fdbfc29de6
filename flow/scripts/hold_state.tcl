# Global routing with the hold terms taken just before the repair
# The level's own hook runs first. The stage's repair is then wrapped, so that
# the design, its constraints and its parasitics are saved, and the terms of
# the listed endpoints reported, in the state that the repair reads.
source $::env(HOLD_STATE_LEVEL_HOOK)

rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper { args } {
  set folder $::env(HOLD_STATE_DIR)
  estimate_parasitics -global_routing -spef_file $folder/repair.spef
  write_db $folder/repair.odb
  write_sdc $folder/repair.sdc

  set ::env(HOLD_TERMS_VIEW) repair
  set ::env(HOLD_TERMS_MARGIN) $::env(HOLD_SLACK_MARGIN)
  foreach corner {slow fast} {
    set ::env(HOLD_TERMS_CORNER) $corner
    source $::env(HOLD_TERMS_TCL)
  }
  flow_repair_timing_helper {*}$args
}
