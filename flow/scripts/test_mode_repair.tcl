# Test mode nets after global routing
# test_mode is held constant in both modes, and repair passes over the slew of a
# constant net, yet sign-off still limits it. At the top its net runs from the
# centre column to two tiles and the divider's gate, and reached 1.54 ns at the
# slow corner. With global routing's parasitics in hand, the nets are repaired
# here with the case released, keeping a fifth of the limit for the detailed
# routes.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports test_mode]
