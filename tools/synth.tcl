# Synthesis of one level to a flat gate netlist (gatesyn)

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# Libraries, macros last so that the cells set the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(SYNTH_MACRO_LEFS)] {
  read_lef -library $lef
}

# Cells kept out of the netlist
# Every flop becomes an sg13g2_sdfrbp_1 in layout, so sg13g2_dfrbp_1 is the only
# flop that synthesis may use.
set_dont_use [concat $::env(SYNTH_DONT_USE) {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Signoff compares registers by name with the RTL, and scan stitching needs every
# flop, so constant, equal and complemented registers are all kept.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set_reset_inputs $::env(SYNTH_RESETS)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) $::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# Netlist and reports
write_netlist $::env(SYNTH_NETLIST)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_results
