# Common set-up of the layout and timing checks

set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set passes 0

proc pass { item detail } {
  incr ::passes
  puts [format "PASS %-28s %s" $item $detail]
}

proc fail { item detail } {
  incr ::failures
  puts [format "FAIL %-28s %s" $item $detail]
}

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Settings of the level, then its LEFs and the DEF
proc load_level { } {
  set level [required_env CHECK_LEVEL]
  set settings $::project/scripts/targets/$level.tcl
  if { [info exists ::env(CHECK_SETTINGS)] } {
    set settings $::env(CHECK_SETTINGS)
  }
  if { ![file readable $settings] } {
    error "no settings file $settings"
  }
  uplevel #0 [list source $settings]
  set def [required_env CHECK_DEF]
  foreach file [concat $::lefs [expr { [info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {} }]] {
    if { ![file readable $file] } {
      error "cannot read LEF $file"
    }
    read_lef $file
  }
  if { ![file readable $def] } {
    error "cannot read DEF $def"
  }
  read_def $def
  return $level
}

# A flow setting from the level's config.mk
proc flow_setting { name } {
  set path $::project/$::flow_config
  if { ![file readable $path] } {
    error "cannot read flow settings $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if { ![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value] } {
    error "$::flow_config sets no $name"
  }
  return $value
}

proc finish { name } {
  puts "$name: $::passes passed, $::failures failed"
  exit [expr { $::failures > 0 }]
}

# Runs the body and turns any error into a failed run
proc run_check { name body } {
  if { [catch { uplevel #0 $body } message] } {
    puts "FAIL $name could not run: $message"
    exit 2
  }
  finish $name
}
