# Hand-off files of one stage
# Sign-off and the pictures take DEF and Verilog, because only the flow's tools
# read the layout database.
read_db $::env(EXPORT_ODB)

if { [info exists ::env(EXPORT_DEF)] } {
  write_def $::env(EXPORT_DEF)
}

if { [info exists ::env(EXPORT_NETLIST)] } {
  write_verilog $::env(EXPORT_NETLIST)
}

# Netlist for equivalence
# The scan outputs are removed, because only the layout drives them.
if { [info exists ::env(EXPORT_EQUIVALENCE_NETLIST)] } {
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    if { [string match scan_out* [$port getName]] } {
      odb::dbBTerm_destroy $port
    }
  }
  write_verilog $::env(EXPORT_EQUIVALENCE_NETLIST)
}
