source [file join [file dirname [file normalize [info script]]] view_early_outputs.tcl]

# The kit's views time a few arcs from output pins, which the timer skips
suppress_msg 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The SDC's driving cells are left out. write_timing_model gives each input
# check as one value at the slew the pin sees, and with the driver kept its
# delay would sit inside every input arc as well as in the integrator's own
# timing. Each data input takes the slew that the driver gave it in sign-off
# instead, and the clock ports stay ideal.
set constraints [open $::env(VIEW_SDC) r]
set kept [open $::env(VIEW_LIB).sdc w]
set dropped 0
foreach line [split [read $constraints] "\n"] {
  if { [string match "set_driving_cell *" $line] } {
    incr dropped
    continue
  }
  puts $kept $line
}
close $constraints
close $kept
if { $dropped == 0 } {
  puts "Error: $::env(VIEW_SDC) has no driving cell to replace"
  exit 1
}
read_sdc $::env(VIEW_LIB).sdc
file delete $::env(VIEW_LIB).sdc

set slews [open $::env(VIEW_SLEWS) r]
set count 0
foreach line [split [read $slews] "\n"] {
  if { [llength $line] != 2 } {
    continue
  }
  lassign $line name slew
  set_input_transition $slew [get_ports [list $name]]
  incr count
}
close $slews
if { $count != [llength [all_inputs -no_clocks]] } {
  puts "Error: $count slews for [llength [all_inputs -no_clocks]] data inputs"
  exit 1
}

read_spef $::env(VIEW_SPEF)

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_DESIGN)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "View: $::env(VIEW_LIB) from $::env(VIEW_ODB) at $::env(VIEW_CORNER), $count input slews"

# The fast view is the hold view: its clock-to-output arcs get the earliest
# arrivals (lib_early_outputs.py applies the shifts written here).
if { $::env(VIEW_CORNER) eq "fast" } {
  write_early_output_shifts $::env(VIEW_LIB).early
}
