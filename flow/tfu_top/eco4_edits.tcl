# Edits of the top's fourth post-route ECO round, sourced by
# flow/scripts/eco.tcl on the threshold-voltage stage's database after the
# third round (FLOW_VARIANT vt) and its extraction. The procedures of the
# first round come from eco_edits.tcl, whose own edits are all switched off.
#
# After the third round, sign-off passes every check but the slew limit, at
# 8 pins up to 26 ps over 320 ps (run signoff_top_reva3). Each is the far pin
# of a net across the banks, 180 to 200 um long, whose driver is already a
# BUFx16f: the wire alone sets its slew. net10039 runs 188 um on M6 and still
# gives 332 ps. A wider wire breaks the deck's width rules (M4.W.3,
# V3.M4.AUX.2), so these nets get a rule of triple spacing, which takes the
# neighbours' coupling off their capacitance. Drivers take faster twins of
# the same footprint. No cell is added or moved.
source [file join [file dirname $::env(ECO_EDITS_TCL)] eco_edits.tcl]

set before [instance_masters $block]

# Pins over the slew limit, each with its slew in ps: {pin slew pin slew ...}
proc eco4_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set found [dict create]
  foreach line [split $text "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      dict set found [lindex $line 0] [lindex $line 2]
    }
  }
  return $found
}

proc eco4_faster_twin {master} {
  if { ![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt] } {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if { $next eq "" || [get_lib_cells -quiet ${base}_ASAP7_75t_$next] eq "" } {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# A pin over the limit in this session, or named in ECO4_NDR_PINS (sign-off's
# pins over the limit in run signoff_top_reva3), gets the spacing rule on
# its net and a faster twin of its driver. Pins of the banks have no slew
# limit in their views, and are not counted.
create_ndr -name eco4_spaced -spacing $::env(ECO4_NDR_SPACING)
set spaced 0
set faster 0
set seen {}

proc eco4_space_net {dbnet label} {
  global spaced faster seen
  if { [lsearch -exact $seen $dbnet] >= 0 } {
    return
  }
  lappend seen $dbnet
  assign_ndr -ndr eco4_spaced -net [$dbnet getName]
  incr spaced
  set driver [[$dbnet getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set twin [eco4_faster_twin $master]
  set note ""
  if { $twin ne "" } {
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $twin] 0]
    incr faster
    set note " driver [$driver getName] $master -> $twin"
  }
  puts "ECO4: [$dbnet getName] ($label) spaced$note"
}

foreach name $::env(ECO4_NDR_PINS) {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    utl::error FLW 992 "ECO4: no pin $name"
  }
  set full [get_full_name $pin]
  set slash [string last / $full]
  set inst [$block findInst [string range $full 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    utl::error FLW 993 "ECO4: no instance for $full"
  }
  eco4_space_net [[$inst findITerm [string range $full [expr { $slash + 1 }] end]] getNet] $full
}
foreach {name slew} [eco4_violators] {
  set dbnet [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
  if { $dbnet ne "NULL" } {
    eco4_space_net $dbnet "$name, $slew ps"
  }
}
puts "ECO4: $spaced nets with triple spacing, $faster drivers with a faster twin"

lassign [collect_changes $block $before] added resized
puts "ECO4: $added cells added, $resized resized"

# FULL DETAILED ROUTE
# As in the earlier rounds: every net keeps its incremental global route and
# is routed again in detail, these nets under their rule.
set ::detail_only_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    lappend ::detail_only_nets $net
  }
}
puts "ECO4: [llength $::detail_only_nets] routed nets are routed again in detail"

if { [env_var_exists_and_non_empty ECO4_DRY_RUN] } {
  puts "ECO4: dry run"
  exit
}
