# Post-route ECO (flow/scripts/eco.tcl) whose global route is not
# incremental.
# With the fill-data chains of flow/tfu_top/eco5_edits.tcl, the incremental
# global route did not end in three trials of 14 to 28 minutes (runs
# top_eco5_trial1 to 3). A global route of the nets without wires over the
# routed design took 232 s with no overflow (run grt_probe_eco5).
# This script takes over eco.tcl's two incremental calls:
# - the call that starts an incremental route does nothing;
# - the call that ends it routes every net without wires (the new nets and
#   the nets that the edits touched) on the capacity that the routed nets
#   leave. Nets with wires are not routed again.
# Every other net keeps the global route stored in the database; eco.tcl
# then removes the wires that its edits name and the detailed router routes
# those nets along the stored routes.
#
# With ECO_NEW_NET_LAYERS (a range such as M6-M7) the global route takes the
# nets without wires on that range alone, and the whole signal range is set
# again for the detailed router. In the first run of the sixth round, with
# the whole range, the chain hops past u_bank1 ran about 180 um on the lower
# layers, and 95 standard-cell pins read over 310 ps at SS, chain inputs up
# to 542.5 ps (run top_eco6_first). The third round took its nets across the banks on M6-M7
# (12 ohm/um against 36 to 46 on M2-M3) the same way.
rename global_route eco_stock_global_route

proc global_route { args } {
  if { "-start_incremental" in $args } {
    return
  }
  if { "-end_incremental" in $args } {
    eco_route_unwired_nets
    return
  }
  eco_stock_global_route {*}$args
}

# Signal nets with two or more pins and no stored global route. The
# detailed router needs one for each net that it routes.
proc eco_nets_without_guides {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [llength [$net getGuides]] == 0 } {
      lappend missing $net
    }
  }
  return $missing
}

proc eco_route_unwired_nets {} {
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" } {
      lappend routed $net
    }
  }
  puts "ECO: global route of [llength $routed] nets without wires"
  set layers [eco_new_net_layers]
  if { $layers ne "" } {
    set_routing_layers -signal $layers
    puts "ECO: nets without wires are routed on $layers"
  }
  set start [clock seconds]
  eco_stock_global_route -verbose -congestion_report_file $::env(ECO_OUT)/eco_congestion.rpt
  puts "ECO: global route in [expr { [clock seconds] - $start }] s"
  if { $layers ne "" } {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    puts "ECO: signal layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) again for the detailed route"
  }

  # A net left without a stored route would stop the detailed router after
  # the long part of the run, so it stops the ECO here.
  set missing [eco_nets_without_guides]
  if { [llength $missing] > 0 } {
    foreach net [lrange $missing 0 9] {
      puts "ECO: no global route for [$net getName]"
    }
    utl::error FLW 996 "ECO: [llength $missing] nets have no global route"
  }
  puts "ECO: every signal net has a global route"

  # ECO_GLOBAL_ROUTE_ONLY stops after the global route, with nothing
  # written, and reports the slow-corner slew at the loads of the nets it
  # routed, with their parasitics estimated from the global routes.
  if { [info exists ::env(ECO_GLOBAL_ROUTE_ONLY)] && $::env(ECO_GLOBAL_ROUTE_ONLY) ne "" } {
    eco_report_new_net_slews $routed
    puts "ECO: global route only, nothing written"
    exit
  }
}

proc eco_new_net_layers {} {
  if { [info exists ::env(ECO_NEW_NET_LAYERS)] } {
    return $::env(ECO_NEW_NET_LAYERS)
  }
  return ""
}

# Worst slew at the input pins of each net in `nets`, from parasitics
# estimated on the global routes, at the corner `slow`.
proc eco_report_new_net_slews { nets } {
  estimate_parasitics -global_routing
  set worst {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set slew [get_property [get_pins [$iterm getName]] slew_max_rise]
      if { $slew eq "" } {
        utl::error FLW 997 "ECO: no slew at [$iterm getName]"
      }
      lappend worst [list [$iterm getName] $slew]
    }
  }
  set worst [lsort -real -decreasing -index 1 $worst]
  set over 0
  foreach pair $worst {
    if { [lindex $pair 1] > 320 } {
      incr over
    }
  }
  puts "ECO: [llength $worst] load pins on the routed nets, $over over 320 ps at SS (global-route estimate)"
  foreach pair [lrange $worst 0 9] {
    puts [format "ECO: slew %.1f ps at %s" [lindex $pair 1] [lindex $pair 0]]
  }
}

source [file join [file dirname [info script]] eco.tcl]
