source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# SLOW CORNER, PLACEMENT PARASITICS
# Ideal clocks and the functional SDC, as tfu_bank-timing reads a placed bank.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LOOP_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(LOOP_SDC)
estimate_parasitics -placement

# Data pins of the registers, and the enables of the clock gates that
# clock them, since the tag, lock and pLRU write enables are gate enables.
proc loop_endpoints { cells } {
  set pins {}
  set gates {}
  foreach cell $cells {
    lappend pins [get_pins [get_full_name $cell]/D]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set gate [get_cells -of_objects $driver]
    if { [string match "ICG*" [get_property [get_lib_cells -of_objects $gate] name]] } {
      lappend gates [get_full_name $gate]
    }
  }
  foreach gate [lsort -unique $gates] {
    lappend pins [get_pins $gate/ENA]
  }
  return $pins
}

# Slack, start and end of the worst path. A path object does not outlive
# the next search, so only its figures are kept.
proc worst_path { from to } {
  set paths [find_timing_paths -from $from -to $to -path_delay max \
               -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 931 "No timed path from the loop registers back into them"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

# LOOP REGISTERS
# Every pattern must match at least one flop, so that a renamed register
# cannot drop out of the loop unnoticed.
set flops [all_registers -cells -edge_triggered]
set registers {}
set groups {}
foreach pattern $::env(LOOP_REGISTERS) {
  set matched {}
  foreach cell $flops {
    if { [string match $pattern [get_full_name $cell]] } {
      lappend matched $cell
    }
  }
  if { [llength $matched] == 0 } {
    utl::error FLW 930 "No register matches $pattern"
  }
  lappend registers {*}$matched
  lappend groups $pattern $matched
}
set registers [lsort -unique $registers]
set endpoints [loop_endpoints $registers]

# UNNAMED REGISTERS
# A register without a name (a memory's read register, for example) cannot
# be matched by a pattern, so one that the loop runs through stops the run.
set unnamed 0
foreach cell $flops {
  set name [get_full_name $cell]
  if { ![regexp {^_[0-9]+_$} $name] } {
    continue
  }
  set into [find_timing_paths -from $registers -to [get_pins $name/D] -path_delay max]
  set out [find_timing_paths -from $cell -to $endpoints -path_delay max]
  if { [llength $into] && [llength $out] } {
    utl::error FLW 932 "Register $name is in the loop but has no name to match"
  }
  incr unnamed
}

# WORST PATHS
lassign [worst_path $registers $endpoints] slack_ps start end
set summary [list "database $::env(LOOP_ODB)" \
               "registers [llength $registers], endpoints [llength $endpoints], unnamed registers outside the loop $unnamed" \
               "   slack  registers  into"]
foreach { pattern matched } $groups {
  set group_slack [lindex [worst_path $registers [loop_endpoints $matched]] 0]
  lappend summary [format "%8.1f %10d  %s" $group_slack [llength $matched] $pattern]
}
lappend summary [format "loop_slack_ps %.1f" $slack_ps]
lappend summary "worst $start -> $end"

# REPORT
set report [open $::env(LOOP_REPORT) w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

report_checks -from $registers -to $endpoints -path_delay max -group_path_count 5 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $::env(LOOP_REPORT)
