# Earliest clock-to-output arrivals for a fast-corner view.
#
# write_timing_model gives each clocked output the latest arrival of max
# analysis, at every corner. The kit's input pins carry a capacitance range,
# and min analysis takes its low end, so a bank output's earliest arrival at
# the fast corner lies about 9 ps before its latest (bret_data[116]: 227.4 ps
# against 236.4 ps, run view_probe1). A top that reads the view checks hold
# against the latest arrival; flat timing of make_signoff_clean9 found hold
# 5.4 ps short at 56 endpoints that the views passed by 2.1 to 3.2 ps.
#
# write_early_output_shifts writes, for each clocked output and edge, how
# much earlier its earliest arrival is than its latest, under the conditions
# the model is made in: no derates and no external load.
# lib_early_outputs.py takes that from the view's clock-to-output arcs.
# Call it after write_timing_model: it changes the session's constraints.

# Input delays stay: some have a reference pin, which OpenSTA cannot unset.
# A path from an input port to an output is refused below instead.
proc early_shifts_clear_constraints {} {
  unset_timing_derate
  set_load 0 [all_outputs]
}

# Arrival in ps of the worst path of each output and edge: earliest for min,
# latest for max. Startpoints must be registers or macros.
proc early_shifts_arrivals { path_delay arrivals_name } {
  upvar $arrivals_name arrivals
  foreach rf {rise fall} {
    set ends [find_timing_paths -from [all_clocks] -${rf}_to [all_outputs] -path_delay $path_delay \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
      set start [get_property $path_end startpoint]
      set start_name [get_full_name $start]
      if { [llength [get_ports -quiet [list $start_name]]] } {
        puts "Error: [get_full_name [get_property $path_end endpoint]] $rf $path_delay starts at port $start_name"
        exit 1
      }
      set port [get_full_name [get_property $path_end endpoint]]
      set arrivals($port,$rf) [sta::time_sta_ui [$path_end data_arrival_time]]
    }
  }
}

proc write_early_output_shifts { filename } {
  early_shifts_clear_constraints
  early_shifts_arrivals min earliest
  early_shifts_arrivals max latest
  if { [array size earliest] == 0 } {
    puts "Error: no clocked output path found"
    exit 1
  }
  set out [open $filename w]
  puts $out "# port rise_shift_ps fall_shift_ps (latest minus earliest arrival)"
  set count 0
  foreach port [lsort -dictionary [lsort -unique [lmap key [array names latest] { lindex [split $key ,] 0 }]]] {
    set shifts {}
    foreach rf {rise fall} {
      if { ![info exists latest($port,$rf)] || ![info exists earliest($port,$rf)] } {
        puts "Error: $port has no $rf arrival in both min and max analysis"
        exit 1
      }
      set shift [expr { $latest($port,$rf) - $earliest($port,$rf) }]
      # Min analysis never arrives later than max; allow rounding only.
      if { $shift < -0.05 } {
        puts "Error: $port $rf earliest arrival $earliest($port,$rf) ps after latest $latest($port,$rf) ps"
        exit 1
      }
      lappend shifts [format %.3f [expr { max(0.0, $shift) }]]
    }
    puts $out "$port [join $shifts { }]"
    incr count
  }
  close $out
  puts "Early output shifts: $count outputs in $filename"
}
