# Slew repair by threshold-voltage swaps on a routed database, in a session
# of one corner (the slow one). The driver of each pin over the slew limit
# takes its next faster twin of the same footprint, which drives harder and
# keeps every route, so the extraction stays valid. Rounds repeat until no
# pin is over the limit or no driver of one has a faster twin.
#
# SLEW_SWAP_ODB, SLEW_SWAP_SPEF, SLEW_SWAP_SDC: the database, its extraction
#   and the constraints.
# SLEW_SWAP_LIMIT_PS: the limit set on the whole design, under the
#   library's 320 ps by a margin for the difference between the flow's
#   extraction and sign-off's.
# SLEW_SWAP_ROUNDS: the most rounds.
# SLEW_SWAP_LIST: every swap, one "instance master" a line, as
#   flow/scripts/vt_swap.tcl reads them in its mode apply.
# SLEW_SWAP_OUT: if set, the database with the swaps is written here.
# Pins of macros (banks, SRAMs) are not counted: their views carry no limit.
# The run fails when a pin of a standard cell is still over the limit at the
# end.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 985 "Slew swap: one corner a session, not '$::env(CORNERS)'"
}
read_db $::env(SLEW_SWAP_ODB)
set ::clock_tree_built 1
if { ![file exists $::env(SLEW_SWAP_SPEF)] } {
  utl::error FLW 986 "Slew swap: no parasitics at $::env(SLEW_SWAP_SPEF)"
}
# The extraction comes before the constraints, as in flow/scripts/vt_swap.tcl.
read_spef $::env(SLEW_SWAP_SPEF)
read_sdc $::env(SLEW_SWAP_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(SLEW_SWAP_LIMIT_PS) [current_design]

proc faster_twin {master} {
  if { ![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt] } {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if { $next eq "" || [get_lib_cells -quiet ${base}_ASAP7_75t_$next] eq "" } {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

proc is_macro_pin {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    return 0
  }
  set master [[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] getType]
  return [string match BLOCK* $master]
}

# Pins of standard cells over the slew limit, as {pin slew_ps} pairs
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set found {}
  foreach line [split $text "\n"] {
    if { [string match "*VIOLATED*" $line] && ![is_macro_pin [lindex $line 0]] } {
      lappend found [list [lindex $line 0] [lindex $line 2]]
    }
  }
  return $found
}

# The instance that drives a pin's net: the pin's own cell for an output
proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    # A port: its net's driver inside the design
    set net [get_nets -quiet -of_objects [get_ports -quiet $pin_name]]
  } elseif { [get_property $pin direction] eq "output" } {
    return [get_full_name [get_cells -of_objects $pin]]
  } else {
    set net [get_nets -of_objects $pin]
  }
  if { $net eq "" } {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    return ""
  }
  return [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
}

set swaps {}
set violators [slew_violators]
puts "Slew swap: [llength $violators] pins over the limit before any swap"
for { set round 1 } { $round <= $::env(SLEW_SWAP_ROUNDS) && [llength $violators] > 0 } { incr round } {
  set changed 0
  set done {}
  foreach pair $violators {
    lassign $pair pin_name slew
    set driver [driver_of $pin_name]
    if { $driver eq "" || [lsearch -exact $done $driver] >= 0 } {
      continue
    }
    lappend done $driver
    set cell [get_cells $driver]
    set master [get_property $cell ref_name]
    set twin [faster_twin $master]
    if { $twin eq "" } {
      puts "Slew swap: $pin_name ($slew) driven by $driver ($master), which has no faster twin"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells $twin] 0]
    lappend swaps [list $driver $twin]
    incr changed
    puts "Slew swap: round $round, $pin_name ($slew): $driver $master -> $twin"
  }
  set violators [slew_violators]
  if { $changed == 0 } {
    break
  }
}

set f [open $::env(SLEW_SWAP_LIST) w]
foreach swap $swaps {
  puts $f $swap
}
close $f
puts "Slew swap: [llength $swaps] swaps, [llength $violators] pins over the limit after them"
foreach pair $violators {
  puts "Slew swap: still over the limit: $pair"
}
if { [info exists ::env(SLEW_SWAP_OUT)] && $::env(SLEW_SWAP_OUT) ne "" } {
  write_db $::env(SLEW_SWAP_OUT)
  puts "Slew swap: wrote $::env(SLEW_SWAP_OUT)"
}
if { [llength $violators] > 0 } {
  utl::error FLW 987 "Slew swap: [llength $violators] pins still over the limit"
}
