# Before global routing at the top
source $::env(FLOW_DIR)/scripts/clock_trunks.tcl
if { [info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne "" } {
  source $::env(HOLD_REPAIR_TCL)
}
source $::env(FLOW_DIR)/scripts/top_geometry.tcl
set block [ord::get_db_block]

# Tile clock feeds
# The trunk rule stops at nets that reach a macro, but a tile's clock pin is the
# root of its own trunk, so the nets into the tile clock pins keep the rule too.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "correlator_tile" } {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm clk] getNet] getName]
  }
}

# Antenna diodes at the tile boundary
# A tile's abstract carries no antenna data, so a long top net into a tile input, or
# from a tile output to a gate, can break the rule without check_antennas seeing
# it. Each such net gets a diode beside the tile pin or beside the gate it drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode { block master net x y } {
  set diode [odb::dbInst_create $block $master "tile_diode_[incr ::diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::diodes 0
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] ne "correlator_tile" } {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      add_diode $block $diode_master $net {*}[box_centre [$iterm getBBox]]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { ![$load isInputSignal] || [$gate isBlock] || [[$gate getMaster] getName] eq "sg13g2_antennanp" } {
          continue
        }
        add_diode $block $diode_master $net {*}[box_centre [$load getBBox]]
      }
    }
  }
}
utl::info FLW 962 "Added $::diodes antenna diodes at the tile boundary."

global_connect
detailed_placement
check_placement
