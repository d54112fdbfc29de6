# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree balanced on its own. Their
# clock pins are taken off the clock nets here and hung on the register tree
# after it is built, ahead of the registers (sram_clock_lead.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
        continue
      }
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$port getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 981 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets."
