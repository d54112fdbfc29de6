# Hand-off parasitics and constraints

# Corner rules
# The kit's max and min extraction rules have a matching nominal set, which
# gives over twice the capacitance of the flow's calibrated rules. A corner's
# rules are therefore the flow's, each value scaled by the kit's ratio of corner
# to nominal for the same entry.
proc scale_rules { flow_rules kit_nominal kit_corner corner_rules } {
  set sources [lmap file [list $flow_rules $kit_nominal $kit_corner] { open $file }]
  set output [open $corner_rules w]
  while { [gets [lindex $sources 0] line] >= 0 } {
    set nominal [gets [lindex $sources 1]]
    set corner [gets [lindex $sources 2]]
    if { [llength $line] != [llength $nominal] || [llength $line] != [llength $corner] } {
      error "$flow_rules and the kit's rules differ in layout at: $line"
    }
    if { [llength $line] == 0 || ![string is double -strict [lindex $line 0]] } {
      puts $output $line
      continue
    }
    set scaled {}
    foreach value $line base $nominal moved $corner {
      if { $base == 0 || $moved == $base } {
        lappend scaled $value
      } else {
        lappend scaled [expr { $value * $moved / $base }]
      }
    }
    puts $output $scaled
  }
  foreach source $sources {
    close $source
  }
  close $output
}

# Parasitics
if { [info exists ::env(HANDOFF_SPEF)] } {
  read_db $::env(HANDOFF_ODB)
  set rules $::env(HANDOFF_RULES)
  if { $::env(HANDOFF_KIT_CORNER) ne "" } {
    scale_rules $rules $::env(HANDOFF_KIT_NOMINAL) $::env(HANDOFF_KIT_CORNER) \
      $::env(HANDOFF_CORNER_RULES)
    set rules $::env(HANDOFF_CORNER_RULES)
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(HANDOFF_SPEF)
}

# Constraints
# The mode's constraints are read with every corner loaded, so that the
# register each port budget counts from lies near the mean clock arrival at all
# of them.
if { [info exists ::env(HANDOFF_SDC)] } {
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(HANDOFF_ODB)
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
  }

  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]

  # Derates are left to the grade script, which sets them by corner.
  unset_timing_derate
  write_sdc $::env(HANDOFF_SDC)

  # The library name is taken out of the driver lines, because they name the
  # slow library, which a session at another corner does not load.
  set file [open $::env(HANDOFF_SDC)]
  set text [read $file]
  close $file
  regsub -all { -library \S+} $text {} text
  set file [open $::env(HANDOFF_SDC) w]
  puts -nonewline $file $text
  close $file
}
