# Hand-off files of one stage
# The layout database is read only by this flow's own tools, so every hand-off
# to sign-off and the pictures goes through DEF and Verilog.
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
