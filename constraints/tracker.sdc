# Tracker top-level constraints, modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "tracker.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
} else {
    create_clock -name clk -period 8.333 [get_ports clk]
}

# AXI clock
set divider_output {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match *u_clock_divider* [get_full_name $pin]]} {
        lappend divider_output $pin
    }
}
if {$mode eq "shift"} {
    # scan_en holds the divider's gate open while the chains shift, so
    # axi_clk follows clk.
    create_generated_clock -name axi_clk -combinational -source [get_ports clk] $divider_output
} else {
    # The gate passes every other pulse of clk: a rising edge every two core
    # cycles, high for half a core cycle.
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_output
}
create_generated_clock -name axi_aclk -combinational -source $divider_output -master_clock axi_clk [get_ports axi_aclk]

# Sample clock
if {$mode eq "shift"} {
    create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
} else {
    create_clock -name sample_clk -period 16.292 [get_ports sample_clk]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] grade.tcl]

# Test controls
# test_mode takes the resets past their synchronizers. It is low in functional
# use and high while the chains shift. scan_en selects the scan inputs and
# opens the clock gates, and is low in functional use.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
# a static pin, high only in test
set_case_analysis $test_value [get_ports test_mode]
if {$mode eq "func"} {
    # low in functional use, so every gate runs on its enable
    set_case_analysis 0 [get_ports scan_en]
} else {
    source [file join [file dirname [info script]] shift_enables.tcl]
}

# Loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
    set sample_budget 16.0
    set axi_budget 16.0
    set core_budget 16.0
} else {
    set sample_budget 7.3
    set axi_budget 8.3
    set core_budget 3.3
}

# Sample interface
set sample_inputs [get_ports {sample_valid sample_i[*] sample_q[*]}]
set sample [at_mean_arrival sample_clk]
set_input_delay {*}$sample -max $sample_budget $sample_inputs
set_input_delay {*}$sample -min 0.0 $sample_inputs

# AXI4-Lite interface
# The ports are timed against the forwarded clock at axi_aclk, as the master
# sees it.
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay -clock axi_aclk -max $axi_budget $axi_inputs
set_input_delay -clock axi_aclk -min 0.0 $axi_inputs
set_output_delay -clock axi_aclk -max $axi_budget $axi_outputs
set_output_delay -clock axi_aclk -min 0.0 $axi_outputs

# Timebase and interrupt
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $core_budget [get_ports epoch_strobe]
set_input_delay {*}$core -min 0.0 [get_ports epoch_strobe]
set_output_delay {*}$core -max $core_budget [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# Scan enable
# In shift the scan enable is timed to the clock gates, because it falls
# before each capture pulse.
if {$mode eq "shift"} {
    set_input_delay {*}$core -max $core_budget [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# Scan chains
# Chains 0 to 3 run through the four tiles and chains 4 to 7 hold the top's
# own flops, each chain in one clock domain.
set chain_clocks {clk clk clk clk clk clk axi_clk sample_clk}
for {set chain 0} {$chain < 8} {incr chain} {
    set chain_clock [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$chain_clock -max $core_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max $core_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous resets
# Each reset is asserted at once and released through a reset synchronizer in
# its own clock, so the raw ports have no clock and get a bound instead.
set resets [get_ports {rst_n axi_aresetn sample_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Sample clock crossings
# sample_clk is asynchronous to clk. The FIFO pointers and the overflow toggle
# go through synchronizers, and a FIFO word is read only after its pointer has
# crossed, so these paths are bounded rather than timed.
set core_clocks [get_clocks {clk axi_clk}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sample_clk] -to $core_clocks
set_max_delay 8.0 -ignore_clock_latency -from $core_clocks -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks sample_clk]
