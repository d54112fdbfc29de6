# Grade over the kit corners

# Corner role
# Without SIGNOFF_ROLE the slow role applies. A flow session holds the slow and
# fast corners at once and its timer does not derate by corner, so the aging
# derate then stands at both, which only adds hold margin at the fast corner.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_role $::env(SIGNOFF_ROLE)
} else {
    set grade_role slow
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# End-of-life aging
# Late cell delays are 1.10 times Liberty at the slow corner. The derate also
# lengthens the capture clock in that corner's hold check, which is stricter
# than fresh cells.
if {$grade_role eq "slow"} {
    set_timing_derate -late -cell_delay 1.10
}

# Transition and fanout
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
set_max_fanout 8 [current_design]
