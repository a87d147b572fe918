# Detailed route of an ECO, tried again after DRT-1231.
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that no edit touched, a different net in each try (runs top_strip_h5_eco1,
# eco2 and eco4 at the top, make_signoff_clean2 at the bank). The net of the
# pin that the message names loses its wires and the router runs again, at
# most ECO_ROUTE_TRIES times in all; any other error, or the last try's,
# stops the stage. The post-route ECO stage (eco.tcl) and revision B's
# layout ECO (functional_eco.tcl) both source this file.

# The pin that a DRT-1231 message names, or "" when the output has none
proc access_point_pin {output} {
  if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin] } {
    return $pin
  }
  return ""
}

# The net on INSTANCE/PIN loses its wires, so that the next try routes it
proc reroute_net_of_pin {block pin} {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if { $inst eq "NULL" } {
    utl::error FLW 955 "ECO: no instance for the pin $pin that the router names"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 956 "ECO: no net on the pin $pin that the router names"
  }
  set wire [[$iterm getNet] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts "ECO: net [[$iterm getNet] getName] of $pin routed again after DRT-1231"
}

# detailed_route, tried again on DRT-1231; returns the number of tries
proc detailed_route_with_retry {block drc_report} {
  set route_tries [expr {[info exists ::env(ECO_ROUTE_TRIES)] ? $::env(ECO_ROUTE_TRIES) : 1}]
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $drc_report
    } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pin [access_point_pin $output]
    if { $pin eq "" || $try >= $route_tries } {
      error $message
    }
    puts "ECO: detailed route try $try stopped with DRT-1231 on $pin"
    reroute_net_of_pin $block $pin
  }
  puts "ECO: detailed route ended in try $try"
  return $try
}
