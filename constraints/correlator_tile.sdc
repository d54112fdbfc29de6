# Correlator tile constraints, modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "correlator_tile.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
} else {
    create_clock -name clk -period 8.333 [get_ports clk]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] grade.tcl]

# Scan enable
# scan_en selects the scan inputs and opens the clock gates. It is low in
# functional use.
if {$mode eq "func"} {
    # low in functional use, so every gate runs on its enable
    set_case_analysis 0 [get_ports scan_en]
} else {
    source [file join [file dirname [info script]] shift_enables.tcl]
}

# Loads and drivers
# Timing views are written with NO_PORT_DRIVERS set, because the model
# generator would add the clock port's driver to every arc.
set_load 0.020 [all_outputs]
if {![info exists ::env(NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Port budgets
# Every tile output comes from a flop and every input goes to a flop, so the
# top and the tile each take half the core cycle.
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
    set port_budget 16.0
} else {
    set port_budget 4.17
}
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $port_budget [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
