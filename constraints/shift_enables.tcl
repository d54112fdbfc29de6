# Scan flop enables in shift
# The scan flops' own enables are held high, as they are while the chains
# shift, so that shift mode times the scan paths and not the functional ones.
# The port itself stays free, so its paths to the clock gates are timed.
set scan_enables {}
foreach pin [get_pins -quiet -hierarchical */SCE] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
        lappend scan_enables $pin
    }
}
# A netlist from before the scan swap has no scan flops and so nothing to hold.
if {[llength $scan_enables] > 0} {
    # held high through shift, so only the scan paths are timed
    set_case_analysis 1 $scan_enables
}
