# Clock trunk rule
# Trunk nets, from the clock root to the last cluster buffer, get double width and
# double spacing on Metal4 and Metal5. A net that reaches a register or a macro
# is a leaf and keeps the default rule. A clock gate is a buffer of the tree, so
# a net that reaches only gates and buffers is still trunk, and the walk goes on
# below the gate.
source $::env(FASTROUTE_TCL)
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

set block [ord::get_db_block]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set port [$block findBTerm $name]
    if { $port != "NULL" } {
      lappend pending [$port getNet]
    } else {
      set inst [$block findInst [file dirname $name]]
      lappend pending [[$inst findITerm [file tail $name]] getNet]
    }
  }
}

# Walk the tree through buffers, inverters and clock gates
set trunks {}
set seen {}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [$inst isBlock] || [regexp {^sg13g2_s?df} $master_name] } {
      set leaf 1
    }
    if { [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master_name] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if { !$leaf } {
    lappend trunks $net
  }
}

foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 921 "Clock trunk rule on [llength $trunks] nets."

# Trunk layers in the detailed router
# The global route keeps the trunks on Metal4 and Metal5, but the detailed router
# still takes some hops of 15 to 40 um between tree buffers along Metal2 or Metal3.
# Where the router can hold a net to a layer range, the hook named by
# TRUNK_ROUTING_TCL does so for every net with the trunk rule.
if { [info exists ::env(TRUNK_ROUTING_TCL)] && $::env(TRUNK_ROUTING_TCL) ne "" } {
  source $::env(TRUNK_ROUTING_TCL)
}
