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
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" } {
      incr unwired
    }
  }
  puts "ECO: global route of $unwired nets without wires"
  set start [clock seconds]
  eco_stock_global_route -verbose -congestion_report_file $::env(ECO_OUT)/eco_congestion.rpt
  puts "ECO: global route in [expr { [clock seconds] - $start }] s"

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

  # ECO_GLOBAL_ROUTE_ONLY stops after the global route, with nothing written.
  if { [info exists ::env(ECO_GLOBAL_ROUTE_ONLY)] && $::env(ECO_GLOBAL_ROUTE_ONLY) ne "" } {
    puts "ECO: global route only, nothing written"
    exit
  }
}

source [file join [file dirname [info script]] eco.tcl]
