# Edits of the top's third post-route ECO round, sourced by
# flow/scripts/eco.tcl on the second round's routed database (run top_eco2)
# and its extraction. The procedures of the first round come from
# eco_edits.tcl, whose own edits are all switched off in this round.
#
# The round makes only the edits named here and runs no timing repair, so
# that its changes are known one by one. Setup is closed afterwards by
# threshold-voltage swaps on the routed database (flow/scripts/vt_swap.tcl),
# which change no route.
source [file join [file dirname $::env(ECO_EDITS_TCL)] eco_edits.tcl]

set before [instance_masters $block]

# One instance whose name matches a glob pattern; '?' stands for the '$'
# in synthesised register names.
proc eco3_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 990 "ECO3: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# CLOCK PIN MOVES
# Each entry is REGISTER:NET, the register a pattern. The second round moved
# east_taken onto clknet_leaf_60_core_clk_regs, whose buffer stands 80 um
# away: its clock pin's slew was 76.8 ps at TT against 60 ps (run
# signoff_top_reva2). tex_valid and east_stall_q, 2 um from it, are on
# clknet_leaf_65_core_clk_regs with a slew of 45 ps at SS, and their
# arrival lies 27 ps after the port registers' mean at SS, inside the port
# skew limit of 46.85 ps.
foreach entry [expr {[env_var_exists_and_non_empty ECO3_CLOCK_MOVES] ? $::env(ECO3_CLOCK_MOVES) : ""}] {
  lassign [split $entry :] pattern net_name
  set inst [eco3_instance $pattern]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 991 "ECO3: no clock net $net_name"
  }
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  lappend touched_nets $old $net
  puts "ECO3: [$inst getName] clock from [$old getName] to $net_name"
}

# DELAY CHAIN ON AN INPUT
# The buffer of the input tex_stall drives the five east port registers
# that miss hold at FF by up to 30.1 ps from that port (run
# signoff_top_reva2). Their setup slack from it is 157 ps or more at SS. A
# chain of delay cells after that buffer drives all its loads. In a session
# at FF alone, with the extraction read before the constraints, HB4xp67
# gave east_taken +41 ps and HB4xp67 with HB1xp67 +49.6 ps; the clock move
# above makes east_taken about 10 ps later at FF.
if { [env_var_exists_and_non_empty ECO3_DELAY_DRIVER] } {
  lassign [split $::env(ECO3_DELAY_DRIVER) /] driver_name driver_pin
  set driver [eco3_instance $driver_name]
  set net [[$driver findITerm $driver_pin] getNet]
  lassign [$driver getLocation] x y
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  set index 0
  foreach cell $::env(ECO3_DELAY_CELLS) {
    set loads {}
    set load_iterms {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins [$iterm getName]]
        lappend load_iterms $iterm
      }
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads -location $location \
      -buffer_name eco3_delay_$index -net_name eco3_delay_net_$index
    # insert_buffer may append a number to the names it is given, so the
    # new net is found from a load.
    set net [[lindex $load_iterms 0] getNet]
    puts "ECO3: $cell after [$driver getName]/$driver_pin drives [llength $loads] loads"
    incr index
  }
}

# PARASITICS
# As in the second round: every net is estimated from placement and the
# extraction is read over it, so that untouched nets keep their extracted
# parasitics and new nets are estimated.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
puts "ECO3: slew and capacitance before the long-net pass"
report_check_types -max_slew -max_capacitance -violators

# LONG NETS
# Each pin over the slew or capacitance limit is on a net across the banks,
# if its far load lies more than ECO3_CROSSING_UM from its driver, or else
# its driver takes the next stronger cell of its kind, for up to four
# rounds. Clock nets are left alone: a stronger trunk buffer moves every
# clock arrival below it.
proc eco3_violators {} {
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

proc eco3_stronger_cell {master} {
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

# Span of a net in um: the largest Manhattan distance from its driver to a
# load.
proc eco3_span_um {dbnet} {
  set driver [$dbnet getFirstOutput]
  if { $driver eq "NULL" } {
    return 0
  }
  lassign [[$driver getInst] getLocation] dx dy
  set span 0
  foreach iterm [$dbnet getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set span [expr { max($span, abs($x - $dx) + abs($y - $dy)) }]
  }
  return [expr { double($span) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

set crossing_nets {}
set strengthened 0
for { set round 1 } { $round <= 4 } { incr round } {
  set drivers {}
  foreach name [eco3_violators] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set dbnet [$block findNet [get_full_name $net]]
    if { $dbnet eq "NULL" || [$dbnet getFirstOutput] eq "NULL" } {
      continue
    }
    set driver_iterm [$dbnet getFirstOutput]
    if { [llength [get_property [get_pins [$driver_iterm getName]] clocks]] > 0 } {
      puts "ECO3: $name is on the clock net [$dbnet getName], left alone"
      continue
    }
    if { [eco3_span_um $dbnet] > $::env(ECO3_CROSSING_UM) } {
      lappend crossing_nets $dbnet
      continue
    }
    lappend drivers [[[$dbnet getFirstOutput] getInst] getName]
  }
  set drivers [lsort -unique $drivers]
  set changed 0
  foreach driver_name $drivers {
    set cell [get_cells $driver_name]
    set master [get_property $cell ref_name]
    set stronger [eco3_stronger_cell $master]
    if { $stronger eq "" } {
      puts "ECO3: driver $driver_name ($master) has no stronger cell"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells $stronger] 0]
    puts "ECO3: $driver_name $master -> $stronger"
    incr strengthened
    incr changed
  }
  if { $changed == 0 } {
    break
  }
}
set crossing_nets [lsort -unique $crossing_nets]
puts "ECO3: $strengthened drivers made stronger, [llength $crossing_nets] nets across the banks"

# NETS ACROSS THE BANKS
# Their slew comes from the wire's resistance: net14644 ran 172 um on M2
# (46 ohm/um) in the channel between u_bank0 and u_bank1, net14639 184 um on
# M4 (20 ohm/um), and their far pins saw 562 and 505 ps (run
# signoff_top_reva2). No row lies between or over the banks, so no buffer
# can stand midway, and a wider wire breaks the deck's width rules (M4.W.3:
# no even multiple of the least width; V3.M4.AUX.2: a V3 as wide as its M4).
# A new buffer beside the driver takes every load, and the incremental
# global route takes the new nets on ECO3_CROSSING_LAYERS. It routes only
# nets that are new or whose pins changed: in a trial on the second round's
# database it kept the routes of nets whose wires alone were removed, and
# took new nets on M6 (12 ohm/um), which gave net14639's far pins 175 ps at
# SS from the global routes.
if { [llength $crossing_nets] > 0 } {
  set index 0
  foreach dbnet $crossing_nets {
    set driver [[$dbnet getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set loads {}
    foreach iterm [$dbnet getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    set span [eco3_span_um $dbnet]
    insert_buffer -buffer_cell $::env(ECO3_CROSSING_BUFFER) -net [$dbnet getName] -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco3_cross_$index -net_name eco3_cross_net_$index
    lappend touched_nets $dbnet
    puts "ECO3: [$dbnet getName] across the banks ([format %.0f $span] um) now driven by a new $::env(ECO3_CROSSING_BUFFER)"
    incr index
  }
  set_routing_layers -signal $::env(ECO3_CROSSING_LAYERS)
  puts "ECO3: new and changed nets are routed on $::env(ECO3_CROSSING_LAYERS)"

  # The detailed router takes the same layer range: with M6-M7 left in
  # force it could route no net on its own layers (DRT-0255, 181 times) and
  # grew to 38 GB in its first pass. flow/scripts/eco.tcl calls the
  # incremental global route next, so global_route is wrapped once to set
  # the whole range again as soon as that route ends.
  rename global_route ::eco3_global_route
  proc global_route {args} {
    ::eco3_global_route {*}$args
    if { [lsearch -exact $args -end_incremental] >= 0 } {
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
      puts "ECO3: signal layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) again for the detailed route"
      rename global_route {}
      rename ::eco3_global_route global_route
    }
  }
}

lassign [collect_changes $block $before] added resized
puts "ECO3: $added cells added, $resized resized"

# FULL DETAILED ROUTE
# As in the first two rounds: every net keeps its incremental global route
# and is routed again in detail.
set ::detail_only_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    lappend ::detail_only_nets $net
  }
}
puts "ECO3: [llength $::detail_only_nets] routed nets are routed again in detail"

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

if { [env_var_exists_and_non_empty ECO3_DRY_RUN] } {
  puts "ECO3: dry run, [llength $new_insts] new or grown cells, [llength [lsort -unique $touched_nets]] nets to route again"
  exit
}
