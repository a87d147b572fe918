# The kit's views time a few arcs from output pins, which the timer skips
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Sign-off writes its constraints in ns, while every Liberty file of the
# kit and of the partitions is in ps. Tools that ignore set_units would read
# them 1,000 times too small.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(HANDOFF_SIGNOFF_SDC)
set_cmd_units -time ps -capacitance fF -resistance kohm

set written $::env(HANDOFF_SDC).body
write_sdc -no_timestamp -digits 6 $written
set body [open $written r]
set sdc [open $::env(HANDOFF_SDC) w]
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc [read $body]
close $body
close $sdc
file delete $written
puts "SDC: $::env(HANDOFF_SDC) from $::env(HANDOFF_SIGNOFF_SDC)"

# INPUT SLEWS
# The slew that the SDC's driving cell gives each input with its extracted
# load, the larger of rise and fall, in ps
if { [info exists ::env(HANDOFF_SLEWS)] && $::env(HANDOFF_SLEWS) ne "" } {
  read_spef $::env(HANDOFF_SPEF)
  set slews [open $::env(HANDOFF_SLEWS) w]
  set count 0
  foreach port [all_inputs -no_clocks] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    puts $slews [format "%s %.2f" [get_full_name $port] [expr {max($rise, $fall)}]]
    incr count
  }
  close $slews
  if { $count == 0 } {
    puts "Error: no input port to take a slew from"
    exit 1
  }
  puts "Slews: $count inputs in $::env(HANDOFF_SLEWS)"
}
