# Edits of the top's second post-route ECO round, sourced by
# flow/scripts/eco.tcl on the first round's routed database (run top_eco5)
# and its extraction. The procedures of the first round come from
# eco_edits.tcl, whose own edits are all switched off in this round.
source [file join [file dirname $::env(ECO_EDITS_TCL)] eco_edits.tcl]

set before [instance_masters $block]

# DELAY CELLS AS WIRE BUFFERS
# The first round's slew repair used the delay cell HB1xp67, which the cell
# list allows for hold repair, as a wire buffer 26 times. Those cells drove
# 43 to 50 fF, were the worst slew and capacitance pins, and lay on the
# worst setup paths (run signoff_top_reva). Each delay cell that hold repair
# did not insert (hold buffers are named hold*) becomes a buffer of the same
# threshold voltage. Delay cells are then barred until hold repair. The swap
# comes before the parasitics are set up: after it, repair_design stopped
# with EST-0104.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match HB* $master] || [string match hold* [$inst getName]] } {
    continue
  }
  set flavour [string range $master [expr { [string last _ $master] + 1 }] end]
  set buffer [[ord::get_db] findMaster $::env(ECO2_WIRE_BUFFER)_ASAP7_75t_$flavour]
  if { $buffer eq "NULL" } {
    utl::error FLW 970 "ECO2: no cell $::env(ECO2_WIRE_BUFFER)_ASAP7_75t_$flavour"
  }
  $inst swapMaster $buffer
  incr swapped
}
puts "ECO2: $swapped delay cells used as wire buffers became $::env(ECO2_WIRE_BUFFER)"
set_dont_use [get_lib_cells HB*]

# PARASITICS
# The first round timed the nets that its repairs made with no wire at all,
# since the extraction it read has no entry for them: its slew repair saw a
# wire buffer driving 43 fF as a light load. Here every net is first
# estimated from placement and then the extraction is read over it, so that
# untouched nets keep their extracted parasitics and every net that a repair
# touches is estimated again. On the first round's database this reads
# -287.7 ps setup and -4.5 ps hold at SS and FF, as sign-off did (run
# signoff_top_reva).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
puts "ECO2: before the repairs"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1


# ELECTRICAL AND SETUP REPAIR
repair_design -slew_margin $::env(ECO2_SLEW_CAP_MARGIN) -cap_margin $::env(ECO2_SLEW_CAP_MARGIN)
puts "ECO2: after repair_design"
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -violators

# LONG ROUTED NETS
# Some nets run far longer after routing than their pins' spread: _15384_
# joins two pins 17 um apart with 31 fF of wire (run signoff_top_reva).
# repair_design judges a net by its Steiner estimate and left 23 such pins
# over the slew limit in a trial on the first round's database. The driver
# of each pin still over the slew or capacitance limit takes the next
# stronger cell of its kind, or else a buffer beside it drives the net,
# for up to six rounds.
proc slew_cap_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# Next stronger cell of the same kind and threshold voltage. Fractional
# drives (x1p5) are barred by the cell list.
proc stronger_cell {master} {
  if { ![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive fast vt] } {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells ${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [regexp "^${base}x(\[0-9\]+)${fast}_ASAP7_75t_${vt}\$" $name -> other] \
         && $other > $drive && $other < $best_drive } {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc net_driver {pin} {
  if { [get_property $pin direction] eq "output" } {
    return $pin
  }
  set net [get_nets -of_objects $pin]
  foreach other [get_pins -of_objects $net] {
    if { [get_property $other direction] eq "output" } {
      return $other
    }
  }
  return ""
}

set strengthened 0
set detour_buffers 0
for { set round 1 } { $round <= 6 } { incr round } {
  set drivers {}
  foreach name [slew_cap_violators] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set driver [net_driver $pin]
    if { $driver ne "" } {
      lappend drivers [get_full_name $driver]
    }
  }
  set drivers [lsort -unique $drivers]
  if { [llength $drivers] == 0 } {
    break
  }
  foreach driver_name $drivers {
    set driver [get_pins $driver_name]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match fakeram* $master] || $master eq "tfu_bank" } {
      continue
    }
    # In the clock network a driver may only grow: a buffer beside a trunk
    # buffer delays every group below it (hold fell from +5.0 to -21.5 ps in
    # a trial).
    set is_clock [expr { [llength [get_property $driver clocks]] > 0 }]
    set stronger [stronger_cell $master]
    if { $stronger ne "" } {
      replace_cell $cell [lindex [get_lib_cells $stronger] 0]
      incr strengthened
      puts "ECO2: [get_full_name $cell] $master -> $stronger"
      continue
    }
    if { $is_clock } {
      puts "ECO2: clock driver [get_full_name $cell] ($master) has no stronger cell"
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    set vt [lindex [split $master _] end]
    set net [get_nets -of_objects $driver]
    set loads {}
    foreach other [get_pins -of_objects $net] {
      if { [get_property $other direction] ne "output" } {
        lappend loads $other
      }
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$vt -net [get_full_name $net] -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco2_detour_$detour_buffers -net_name eco2_detour_net_$detour_buffers
    incr detour_buffers
    puts "ECO2: buffer beside [get_full_name $cell] ($master) drives [get_full_name $net]"
  }
}
puts "ECO2: $strengthened drivers of long nets made stronger, $detour_buffers buffers added beside them"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1


# Setup repair keeps the hold buffers (ECO2_SETUP_ARGS -skip_buffer_removal).
# In trials on the first round's database, removing them stopped the
# incremental global route with GRT-0703, and without it 97 were removed,
# hold repair put 129 back with setup violations allowed, and setup fell
# from +5.0 to -99.1 ps.
repair_timing -setup -setup_margin $::env(ECO2_TIMING_MARGIN_PS) -max_passes 20 {*}$::env(ECO2_SETUP_ARGS)
puts "ECO2: after setup repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# HOLD REPAIR
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(ECO2_TIMING_MARGIN_PS) -max_buffer_percent 5 {*}$::env(ECO2_HOLD_ARGS)
puts "ECO2: after hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if { [env_var_exists_and_non_empty ECO2_FINAL_SETUP_ARGS] } {
  set_dont_use [get_lib_cells HB*]
  repair_timing -setup -setup_margin $::env(ECO2_TIMING_MARGIN_PS) -max_passes 20 {*}$::env(ECO2_FINAL_SETUP_ARGS)
  unset_dont_use [get_lib_cells HB*]
  puts "ECO2: after the last setup repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

lassign [collect_changes $block $before] added resized
set removed 0
dict for {name master} $before {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
puts "ECO2: $added cells added, $resized resized, $removed removed"

# FULL DETAILED ROUTE
# As in the first round (eco_edits.tcl): every net keeps its incremental
# global route and is routed again in detail.
set ::detail_only_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    lappend ::detail_only_nets $net
  }
}
puts "ECO2: [llength $::detail_only_nets] routed nets are routed again in detail"

# New cells keep one site clear on each side (DRT-1231 beside flops)
set new_names {}
foreach inst $new_insts {
  if { [lsearch -exact $::grown_insts $inst] < 0 } {
    lappend new_names [$inst getName]
  }
}
if { [llength $new_names] > 0 } {
  set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
}

if { [env_var_exists_and_non_empty ECO2_DRY_RUN] } {
  puts "ECO2: dry run, [llength $new_insts] new or grown cells, [llength [lsort -unique $touched_nets]] nets to route again"
  exit
}
