# Clocks of the top stand-in
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name sample_clk -period 16.292 [get_ports sample_clk]
set_clock_groups -asynchronous -group clk -group sample_clk
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
source [file join $::env(CHECK_PROJECT) constraints/grade.tcl]
