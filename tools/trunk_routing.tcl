# Trunk nets held to the trunk layers by both routers
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$rule getName] eq "clock_trunk" } {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers Metal4-Metal5 $trunk_nets
utl::info FLW 923 "Trunk layers held on [llength $trunk_nets] nets."
