# Hold repair of the top: endpoints that miss the margin only
# laypnr's repair_timing also keeps slack in hand at endpoints that already
# meet HOLD_SLACK_MARGIN. At global routing of release 1.2's top that put about
# 570 of its 642 hold buffers on such endpoints (runs/hold_terms_1_2_1.rst).
# With -hold_missed_only it pads only the endpoints under the margin.
if { [info commands flow_repair_timing_helper] eq "" } {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper { args } {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
