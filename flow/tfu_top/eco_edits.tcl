# Edits of the top's post-route ECO, sourced by flow/scripts/eco.tcl after
# its own edits and before placement. Arrivals are read at the slow corner
# from the routed database's extracted parasitics.

# CLOCK NETWORK
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDFH* $master] || [string match DFF* $master]}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Register clock pins at or below a net, through buffers only
proc register_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register $inst] } {
      lappend found $iterm
    } elseif { [is_buffer $inst] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend found {*}[register_sinks $output]
      }
    }
  }
  return $found
}

proc core_arrival {iterm} {
  set pin [get_pins [$iterm getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $found core_clk slow] } {
    return ""
  }
  return [expr {[dict get $found core_clk slow] * 1e12}]
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [core_arrival $iterm]
    if { $arrival ne "" } {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr {$sum / $count}]
}

# Buffers of the ungated core_clk network: from the port through buffers
# only. The banks' own chains are left out, since they are balanced to the
# banks' views.
proc ungated_clock_buffers {block} {
  set found {}
  set nets [list [[$block findBTerm core_clk] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_buffer $inst] } {
        continue
      }
      if { [string match u_bank* [$inst getName]] || [string match bank_clock* [$inst getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend found $inst
        lappend nets $output
      }
    }
  }
  return $found
}

# Distance from a buffer to a pin, at the pin's own shape (an SRAM's clock
# pin lies far from the macro's origin)
proc distance_um {buffer iterm dbu} {
  lassign [$buffer getLocation] ax ay
  set box [$iterm getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set by [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}

# CLOCK BALANCE
# The routed tree's groups came out up to 160 ps apart, where the estimate
# after the tree build had them within 60 ps (run top_final1): some clock
# gates sit behind delay chains and long trunk wires that routed slower than
# estimated. Each group (a clock gate's registers, a leaf buffer's
# registers, an SRAM) whose mean is off the median of all core_clk registers
# by more than ECO_BALANCE_TOLERANCE_PS has its clock input moved to the
# nearby net of the ungated network whose arrival puts the group nearest the
# median. Wire delay to the new net is taken as 0.1 ps/um.
set balance_moves 0
if { [env_var_exists_and_non_empty ECO_BALANCE] } {
  sta::find_timing_cmd 1
  set tolerance $::env(ECO_BALANCE_TOLERANCE_PS)
  set radius $::env(ECO_BALANCE_RADIUS_UM)

  set arrivals {}
  set groups {}
  foreach inst [$block getInsts] {
    if { [is_register $inst] } {
      set arrival [core_arrival [$inst findITerm CLK]]
      if { $arrival ne "" } {
        lappend arrivals $arrival
      }
    } elseif { [is_clock_gate $inst] } {
      set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
      if { [llength $sinks] > 0 && [core_arrival [lindex $sinks 0]] ne "" } {
        lappend groups [list [$inst findITerm CLK] $sinks]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "ECO balance: %d core_clk registers, median %.1f ps, from %.1f to %.1f ps" \
    [llength $arrivals] $target [lindex $arrivals 0] [lindex $arrivals end]]

  set candidates {}
  foreach buffer [ungated_clock_buffers $block] {
    set output [$buffer findITerm Y]
    set arrival [core_arrival $output]
    if { [$output getNet] eq "NULL" } {
      continue
    }
    if { $arrival ne "" } {
      lappend candidates [list $buffer [$output getNet] $arrival]
    }
  }
  puts "ECO balance: [llength $candidates] buffers in the ungated network"

  # Leaf buffers: a candidate whose net drives registers only
  foreach entry $candidates {
    lassign $entry buffer net arrival
    set others 0
    set direct {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_register [$iterm getInst]] } {
        lappend direct $iterm
      } else {
        incr others
      }
    }
    if { $others == 0 && [llength $direct] > 0 } {
      lappend groups [list [$buffer findITerm A] $direct]
    }
  }
  foreach pattern [expr {[env_var_exists_and_non_empty ECO_BALANCE_MACROS] ? $::env(ECO_BALANCE_MACROS) : ""}] {
    set pin_name [string range $pattern [expr {[string last / $pattern] + 1}] end]
    set inst_pattern [string range $pattern 0 [expr {[string last / $pattern] - 1}]]
    foreach inst [$block getInsts] {
      if { [string match $inst_pattern [$inst getName]] } {
        set iterm [$inst findITerm $pin_name]
        lappend groups [list $iterm [list $iterm]]
      }
    }
  }

  # Groups furthest off go first. A buffer whose net took a moved group
  # stays where it is, a moved buffer's net takes no group, and a net takes
  # at most two groups, so that no move is counted twice and no net is
  # loaded much beyond its measured arrival.
  set off {}
  foreach group $groups {
    lassign $group pin sinks
    set mean [mean_arrival $sinks]
    set shift [expr {$mean - $target}]
    if { abs($shift) > $tolerance } {
      lappend off [list $pin $sinks $mean $shift [expr {abs($shift)}]]
    }
  }
  set off [lsort -real -decreasing -index 4 $off]
  set anchored [dict create]
  set moved [dict create]
  set taken [dict create]
  foreach group $off {
    lassign $group pin sinks mean shift
    if { [dict exists $anchored [[$pin getInst] getName]] } {
      continue
    }
    set inst [$pin getInst]
    set before [core_arrival $pin]
    set needed [expr {$before - $shift}]
    set old_net [$pin getNet]
    set best ""
    set best_error [expr {abs($shift)}]
    foreach entry $candidates {
      lassign $entry buffer net arrival
      if { $net eq $old_net || $buffer eq $inst || [dict exists $moved [$buffer getName]] } {
        continue
      }
      if { [dict exists $taken [$buffer getName]] && [dict get $taken [$buffer getName]] >= 2 } {
        continue
      }
      set distance [distance_um $buffer $pin $dbu]
      if { $distance > $radius } {
        continue
      }
      set error [expr {abs($arrival + 0.1 * $distance - $needed)}]
      if { $error < $best_error } {
        set best $entry
        set best_error $error
      }
    }
    if { $best eq "" || $best_error > abs($shift) - 5.0 } {
      puts [format "ECO balance: %s (%d registers at %.1f ps) has no better net within %.0f um" \
        [$pin getName] [llength $sinks] $mean $radius]
      continue
    }
    lassign $best buffer net arrival
    dict set anchored [$buffer getName] 1
    dict set moved [$inst getName] 1
    dict incr taken [$buffer getName]
    $pin disconnect
    $pin connect $net
    lappend touched_nets $old_net $net
    incr balance_moves
    puts [format "ECO balance: %s (%d registers at %.1f ps) from %s (%.1f ps) to %s (%.1f ps), expected mean %.1f ps" \
      [$pin getName] [llength $sinks] $mean [$old_net getName] $before [$net getName] $arrival \
      [expr {$mean - $before + $arrival + 0.1 * [distance_um $buffer $pin $dbu]}]]
  }

  # Buffers left without loads go, back along their chains
  set removed 1
  set removed_count 0
  while { $removed } {
    set removed 0
    foreach buffer [ungated_clock_buffers $block] {
      set output [[$buffer findITerm Y] getNet]
      if { [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0 } {
        continue
      }
      set input [[$buffer findITerm A] getNet]
      set touched_nets [lsearch -all -inline -not -exact $touched_nets $output]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      lappend touched_nets $input
      incr removed_count
      set removed 1
    }
  }
  puts "ECO balance: $balance_moves groups moved, $removed_count unloaded clock buffers removed"
}

proc touch_instance_nets {inst} {
  global touched_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend touched_nets $net
    }
  }
}

# CLOCK NET SPLITS
# A leaf net named in ECO_SPLIT_CLOCK_NETS gets a buffer at the centroid of
# its loads that lie over half its length from the driver, which then drive
# those loads. One gated leaf ran 75 um from its buffer and left a clock pin
# over the slew limit (run signoff_top_base).
foreach name [expr {[env_var_exists_and_non_empty ECO_SPLIT_CLOCK_NETS] ? $::env(ECO_SPLIT_CLOCK_NETS) : ""}] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 955 "ECO: no clock net $name"
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  set loads {}
  set longest 0
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $driver } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    set longest [expr {max($longest, $distance)}]
    lappend loads [list $iterm $x $y $distance]
  }
  set far {}
  set far_iterms {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y distance
    if { $distance > $longest / 2 } {
      lappend far [get_pins [$iterm getName]]
      lappend far_iterms $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  set count [llength $far]
  set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
  set buffer_name eco_split_[regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -net $name -load_pins $far -buffer_cell $::env(ECO_CLOCK_BUFFER) \
    -location $location -buffer_name $buffer_name -net_name ${name}_far
  set buffer [[[[lindex $far_iterms 0] getNet] getFirstOutput] getInst]
  lappend new_insts $buffer
  touch_instance_nets $buffer
  puts "ECO: $name split, $count of [llength $loads] loads behind [$buffer getName] at $location um"
}

# SNAPSHOT
set ::grown_insts {}
# Instances and masters before the repairs, so that new and resized cells
# are placed and their nets routed again.
proc instance_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}


proc collect_changes {block before} {
  global new_insts
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      lappend new_insts $inst
      touch_instance_nets $inst
      incr added
    } elseif { [dict get $before $name] ne [[$inst getMaster] getName] } {
      # A cell that grew can overlap its neighbours, so it is legalised
      # too, without padding (DPL-0033 after routing in run top_eco3). With
      # padding, legalising every resized cell left the router near 2,200
      # violations after six passes (run top_eco4). A Vt swap keeps its
      # width and stays.
      set old_master [[ord::get_db] findMaster [dict get $before $name]]
      if { [[$inst getMaster] getWidth] > [$old_master getWidth] } {
        lappend new_insts $inst
        lappend ::grown_insts $inst
      }
      touch_instance_nets $inst
      incr resized
    }
  }
  return [list $added $resized]
}

# ELECTRICAL REPAIR
# No repair ran after detailed routing in the base run: 195 pins over the
# slew limit and 3 over capacitance at sign-off. Clock nets are not touched.
if { [env_var_exists_and_non_empty ECO_REPAIR_DESIGN] } {
  set before [instance_masters $block]
  repair_design -slew_margin $::env(ECO_REPAIR_DESIGN) -cap_margin $::env(ECO_REPAIR_DESIGN)
  lassign [collect_changes $block $before] added resized
  puts "ECO repair_design: $added cells added, $resized resized"
}

# TIMING REPAIR
if { [env_var_exists_and_non_empty ECO_REPAIR_TIMING] } {
  set before [instance_masters $block]
  repair_timing -setup -setup_margin $::env(ECO_REPAIR_TIMING) -max_passes 20 -verbose
  repair_timing -hold -hold_margin $::env(ECO_REPAIR_TIMING) -allow_setup_violations -max_buffer_percent 5 -verbose
  lassign [collect_changes $block $before] added resized
  puts "ECO repair_timing: $added cells added, $resized resized"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# FULL DETAILED ROUTE
# With ECO_REROUTE_ALL every signal and clock net loses its wires and is
# routed again on the incremental global routes. Two ECO runs whose router
# kept the untouched wires stopped in the third pass with DRT-1231 on a pin
# that no edit had touched, a different one each time (runs top_eco_clock1
# and top_eco_clock2), although pin access had found an access point for
# every pin.
# Their wires go after the incremental global route (flow/scripts/eco.tcl),
# which stopped with GRT-0232 when every net was marked before it (run
# top_eco2).
set ::detail_only_nets {}
if { [env_var_exists_and_non_empty ECO_REROUTE_ALL] } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      lappend ::detail_only_nets $net
    }
  }
  puts "ECO: [llength $::detail_only_nets] routed nets are routed again in detail"
}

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

# A dry run reports the edits and stops before placement and routing
if { [env_var_exists_and_non_empty ECO_DRY_RUN] } {
  puts "ECO: dry run, [llength $new_insts] new cells, [llength [lsort -unique $touched_nets]] nets to route again"
  exit
}
