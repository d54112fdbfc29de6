# Hold slack as the repair leaves it
# One line an endpoint and corner, for the endpoints within 0.3 ns of failing
# at either corner, with its class, so that the margin can be set against the
# sign-off's extracted slack of the same endpoint.
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/hold_endpoints.txt w]
foreach corner [sta::corners] {
  set corner_name [$corner name]
  foreach path [find_timing_paths -corner $corner_name -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0.3] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    if { [llength [get_ports -quiet $endpoint]] > 0 || [llength [get_ports -quiet $startpoint]] > 0 } {
      set class port
    } elseif { [[[sta::sta_to_db_pin [get_property $path endpoint]] getInst] isBlock] } {
      set master_name [[[[sta::sta_to_db_pin [get_property $path endpoint]] getInst] getMaster] getName]
      set class [expr { [string match RM_IHPSG13_* $master_name] ? "sram" : "block" }]
    } elseif { [string match */SCD $endpoint] } {
      set class scan
    } else {
      set class register
    }
    puts $report [format "%s\t%s\t%s\t%.4f\t%s" $corner_name $class $endpoint [get_property $path slack] $startpoint]
  }
}
close $report
