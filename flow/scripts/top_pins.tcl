# Top pin placement
source $::env(FLOW_DIR)/scripts/top_geometry.tcl
set block [ord::get_db_block]

proc ports_matching { block patterns } {
  set found {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if { [$port getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Places the ports in a row along one edge, centred on a point, each `pitch` apart.
# Consecutive ports take the layers in turn.
proc place_row { block ports edge centre pitch layers } {
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  set first [expr { $centre - ($count - 1) * $pitch / 2.0 }]
  set index 0
  foreach name $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set width [expr { [[$tech findLayer $layer] getWidth] / double($units) }]
    set along [expr { $first + $index * $pitch }]
    switch $edge {
      west  { set location [list 0 $along];  set size [list 1.0 $width] }
      east  { set location [list [expr { [$die xMax] / double($units) }] $along];  set size [list 1.0 $width] }
      south { set location [list $along 0];  set size [list $width 1.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc channel_centre { channels name } {
  lassign [dict get $channels $name] bottom top
  return [expr { ($bottom + $top) / 2.0 }]
}

# Site width for the pitch of the south pins
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    set site_width [expr { [$site getWidth] / double($database_units) }]
  }
}

# Samples at the mouth of the west middle channel
set sample_ports [ports_matching $block {sample_*}]
place_row $block $sample_ports west [channel_centre $channels middle] [expr { 2 * $track_pitch }] Metal3

# AXI, epoch and interrupt, split over the three east channels
# About 40 wires fit one 40 um mouth on Metal3 and Metal5 together. The groups keep
# each AXI channel whole: addresses and write response north, read data and the
# clock, reset and core-clock ports in the middle, write data south. Note that
# axi_ar* would also match axi_aresetn.
set east_groups [dict create \
  north {axi_aw* axi_arvalid axi_arready axi_araddr* axi_b*} \
  middle {axi_r* axi_aclk axi_aresetn epoch_strobe irq} \
  south {axi_w*}]
set east_ports {}
dict for {name patterns} $east_groups {
  set ports [ports_matching $block $patterns]
  place_row $block $ports east [channel_centre $channels $name] $track_pitch {Metal3 Metal5}
  lappend east_ports {*}$ports
}

# Clock, reset and test ports under the centre column, clk in the middle
set south_ports [ports_matching $block {rst_n test_mode scan_en scan_in* scan_out*}]
set half [expr { [llength $south_ports] / 2 }]
set south_ports [concat [lrange $south_ports 0 [expr { $half - 1 }]] clk [lrange $south_ports $half end]]
place_row $block $south_ports south [expr { ($centre_left + $centre_right) / 2.0 }] \
  [expr { 10 * $site_width }] Metal4

# Every signal port must have a place by now.
set placed [concat $sample_ports $east_ports $south_ports]
set signal_ports [ports_matching $block *]
if { [lsort -dictionary $placed] ne $signal_ports } {
  utl::error FLW 958 "Placed [llength $placed] ports for [llength $signal_ports] signal ports."
}
utl::info FLW 959 "Placed [llength $sample_ports] ports west, [llength $east_ports] east\
  and [llength $south_ports] south."
