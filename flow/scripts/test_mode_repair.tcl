# Test mode nets after global routing
# The case on test_mode is released and its nets repaired here with global
# routing's parasitics, because repair passes over the slew of a constant net
# while sign-off still limits it. At the top the net reached 1.54 ns at the slow
# corner. A fifth of the limit is kept for the detailed routes.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports test_mode]
