# Checks of the placed tile for continuous integration
foreach lib $::env(CI_LIBS) {
  read_liberty $lib
}
read_db $::env(CI_ODB)
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Constraints that match nothing
# Every object query of the SDC is wrapped while it is read, so that a query
# that finds nothing is caught instead of passing as a warning.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set empty_queries {}
foreach query $queries {
  rename $query ::plain_$query
  proc $query { args } [format {
    set found [::plain_%1$s {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::empty_queries [list %1$s {*}$args]
    }
    return $found
  } $query]
}
set ::clock_tree_built 0
source $::env(FLOW_SDC)
foreach query $queries {
  rename $query {}
  rename ::plain_$query $query
}
foreach query $empty_queries {
  fail "constraint matches nothing: $query"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints and unclocked registers
# check_setup only warns, so its report is read back.
check_setup -verbose -unconstrained_endpoints -no_clock > unconstrained.txt
set report [open unconstrained.txt]
set findings [string trim [read $report]]
close $report
if { $findings ne "" } {
  puts $findings
  fail "unconstrained endpoints or unclocked registers"
}

# Macros
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "[$inst getName] is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "[$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % 5 != 0 || $y % 5 != 0 } {
    fail "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  fail "illegal placement: $message"
}

# Supply connections
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] == "NULL" } {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    fail "$net grid: $message"
  }
}

puts "placement checks: $failures failures"
if { $failures > 0 } {
  exit 1
}
