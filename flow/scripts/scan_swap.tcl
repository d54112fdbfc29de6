# Scan flop swap
# Every flop is replaced by its scan twin under the same name, with SCE on the
# scan enable port. SCD stays open until the chains are stitched after global
# placement. This must run before the power grid is built.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 901 "The design has no scan_en port."
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr swapped
}

utl::info FLW 902 "Swapped $swapped flops to scan flops."

# Shift paths in the flow
# The scan enable is left free from here on, so that the short paths from one
# scan flop to the next get hold repair. Sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]

# Flops without a scan twin
foreach cell [all_registers -edge_triggered -cells] {
  if { [[$block findInst [get_full_name $cell]] isBlock] } {
    continue
  }
  set master_name [get_property [get_property $cell liberty_cell] name]
  if { ![string match sg13g2_sdf* $master_name] } {
    utl::error FLW 903 "[get_full_name $cell] ($master_name) has no scan twin."
  }
}
