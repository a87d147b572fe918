# Edits of the top's fifth post-route ECO round, sourced by
# flow/scripts/eco.tcl on the threshold-voltage stage's database after the
# third round (FLOW_VARIANT vt) and its extraction. The procedures of the
# first round come from eco_edits.tcl, whose own edits are all switched off.
#
# The round makes three kinds of edit:
# - the fourth round's spacing rule on the nets of sign-off's 8 slew pins,
#   with a faster twin of the same footprint for their drivers;
# - a delay cell ahead of each scan input that missed hold at FF after the
#   fourth round, whose launch clock runs through the spaced clock net;
# - a buffer beside each bank pin of the fill-data nets, chained bank by
#   bank away from the driver.
# Every net is then routed again in detail, as in the fourth round.
source [file join [file dirname $::env(ECO_EDITS_TCL)] eco_edits.tcl]

set before [instance_masters $block]

# One instance whose name matches a glob pattern; '?' stands for the '$'
# in synthesised register names and for the '\\' and bracket around a bit
# index, which the database keeps escaped.
proc eco5_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 994 "ECO5: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# The iterm of INSTANCE/PIN, the instance a pattern.
proc eco5_iterm {entry} {
  set slash [string last / $entry]
  set inst [eco5_instance [string range $entry 0 [expr { $slash - 1 }]]]
  set iterm [$inst findITerm [string range $entry [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    utl::error FLW 995 "ECO5: no pin $entry"
  }
  return $iterm
}

proc eco5_um {dbu_value} {
  return [expr { double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Centre of an iterm's shapes, in um
proc eco5_iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [eco5_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [eco5_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc eco5_faster_twin {master} {
  if { ![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt] } {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if { $next eq "" || [get_lib_cells -quiet ${base}_ASAP7_75t_$next] eq "" } {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# SPACED NETS
# After the third round, sign-off passed every check but the slew limit, at
# 8 pins up to 26 ps over 320 ps (run signoff_top_reva3), each the far pin
# of a net 180 to 200 um long across the banks. The fourth round's rule of
# triple spacing took them all under the limit (run top_vt4).
create_ndr -name eco5_spaced -spacing $::env(ECO5_NDR_SPACING)
set spaced_nets {}
foreach entry $::env(ECO5_NDR_PINS) {
  set net [[eco5_iterm $entry] getNet]
  if { [lsearch -exact $spaced_nets $net] >= 0 } {
    continue
  }
  lappend spaced_nets $net
  assign_ndr -ndr eco5_spaced -net [$net getName]
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set twin [eco5_faster_twin $master]
  set note ""
  if { $twin ne "" } {
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $twin] 0]
    set note ", driver [$driver getName] $master -> $twin"
  }
  puts "ECO5: [$net getName] ($entry) spaced$note"
}
puts "ECO5: [llength $spaced_nets] nets with the spacing rule"

# DELAY CELLS ON SCAN INPUTS
# The spacing rule on net10039 makes the clock below it earlier. In the
# fourth round four scan inputs launched from there missed hold at FF by up
# to 28.8 ps (run top_vt4), on paths that already end in RVT delay cells.
# One delay cell ahead of each such pin gave about 41 ps at FF in the third
# round. Setup on these shift paths has over 600 ps of slack.
set index 0
foreach entry $::env(ECO5_HOLD_PINS) {
  set iterm [eco5_iterm $entry]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell $::env(ECO5_HOLD_CELL) -net [$net getName] \
    -load_pins [list [get_pins [$iterm getName]]] \
    -location [list [eco5_um $x] [eco5_um $y]] \
    -buffer_name eco5_hold_$index -net_name eco5_hold_net_$index
  lappend touched_nets $net
  puts "ECO5: $::env(ECO5_HOLD_CELL) ahead of [$iterm getName]"
  incr index
}

# FILL-DATA CHAINS
# One driver in the west strip takes each fill bit to all four banks, whose
# pins lie 90 um apart on their west edges. At SS about 270 nets reach the
# far banks' pins with 0.46 to 1.42 ns of slew, and flat timing through
# u_bank0 missed setup by 88.2 ps (run flat_vt); the banks' views carry no
# slew limit, so the top's own timing reads them as met.
# A bank pin more than ECO5_NEAR_UM from its net's driver gets a buffer on
# its row; on each side of the driver the buffers chain from bank to bank,
# so that each wire spans about one bank pitch.
#
# Placement of the buffers, from two trials:
# - All ECO5_CHAIN_OFFSET_UM west of their pins, a bank's buffers formed one
#   dense column (its fill pins stand 0.3 um apart), and the incremental
#   global route was still in maze routing after 28 minutes (run
#   top_eco5_trial1).
# - In six columns 1.8 um apart it was still there after 14 minutes (run
#   top_eco5_trial2). A global route of the new nets alone over the routed
#   design overflowed only beside u_bank1, where the descriptor SRAM leaves a
#   band of 15 um between itself and the banks, already filled with the
#   front end's logic and wires (run grtest_eco5).
# The buffers now stand ECO5_CHAIN_OFFSET_UM to ECO5_CHAIN_OFFSET_UM plus
# ECO5_CHAIN_COLUMNS - 1 steps of ECO5_CHAIN_STEP_UM west of their pins, in
# the strip's empty rows, and no buffer stands in the band ECO5_SKIP_Y (y0
# y1, in um). A pin in that band stays on the net that feeds its chain; if
# that is still the driver's own net, a buffer beside the driver takes it and
# the farther pins.
proc eco5_bank_pin {iterm} {
  return [string match u_bank* [[$iterm getInst] getName]]
}

proc eco5_chain_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [eco5_bank_pin $iterm] } {
        set slew [get_property [get_pins [$iterm getName]] slew_max_rise]
        if { $slew ne "" && $slew > $::env(ECO5_BANK_SLEW_PS) } {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# Bank pins of a net on one side of its driver, nearest first, as
# {iterm distance_um} pairs.
proc eco5_side_pins {net side} {
  lassign [eco5_iterm_xy [$net getFirstOutput]] dx dy
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![eco5_bank_pin $iterm] } {
      continue
    }
    lassign [eco5_iterm_xy $iterm] x y
    if { ($side eq "below") == ($y < $dy) } {
      lappend pins [list $iterm [expr { abs($y - $dy) + abs($x - $dx) }]]
    }
  }
  return [lsort -real -index 1 $pins]
}

proc eco5_in_skip_band {y} {
  lassign $::env(ECO5_SKIP_Y) y0 y1
  return [expr { $y >= $y0 && $y <= $y1 }]
}

# The x of the next buffer west of a pin at x, in turn over the columns
proc eco5_chain_x {x} {
  global chained
  set column [expr { $chained % $::env(ECO5_CHAIN_COLUMNS) }]
  return [expr { $x - $::env(ECO5_CHAIN_OFFSET_UM) - $column * $::env(ECO5_CHAIN_STEP_UM) }]
}

set chain_nets [eco5_chain_nets]
set chained 0
set skipped_wide 0
set left_in_band 0
foreach net $chain_nets {
  lassign [eco5_iterm_xy [$net getFirstOutput]] dx dy
  foreach side {below above} {
    set pins [eco5_side_pins $net $side]
    set feed $net
    while { [llength $pins] > 0 } {
      lassign [lindex $pins 0] iterm distance
      if { $distance <= $::env(ECO5_NEAR_UM) } {
        set pins [lrange $pins 1 end]
        continue
      }
      lassign [eco5_iterm_xy $iterm] x y
      if { abs($x - $dx) > $::env(ECO5_NEAR_UM) } {
        # The driver stands across the banks: no row lies on the way.
        incr skipped_wide
        break
      }
      set location [list [eco5_chain_x $x] $y]
      if { [eco5_in_skip_band $y] } {
        if { $feed ne $net } {
          incr left_in_band
          set pins [lrange $pins 1 end]
          continue
        }
        set location [list [eco5_chain_x $x] $dy]
      }
      set loads {}
      foreach pair $pins {
        lappend loads [get_pins [[lindex $pair 0] getName]]
      }
      insert_buffer -buffer_cell $::env(ECO5_CHAIN_CELL) -net [$feed getName] -load_pins $loads \
        -location $location \
        -buffer_name eco5_chain_$chained -net_name eco5_chain_net_$chained
      lappend touched_nets $feed
      set feed [$iterm getNet]
      lappend touched_nets $feed
      incr chained
      set pins [lrange $pins 1 end]
    }
  }
}
puts "ECO5: [llength $chain_nets] nets with a bank pin over $::env(ECO5_BANK_SLEW_PS) ps, $chained chain buffers, $left_in_band pins in the band left on their chain's net, $skipped_wide chains left at a driver across the banks"

lassign [collect_changes $block $before] added resized
puts "ECO5: $added cells added, $resized resized"

# New cells keep two sites clear on each side, as the port buffers do: a
# buffer abutted to a flop took the access point of its D pin (DRT-1231).
# The padding is set on the new instances alone: set on their masters, it
# held every placed cell of those masters to it (DPL-0011, 3,307 cells).
set padded {}
foreach inst [$block getInsts] {
  if { [string match eco5_* [$inst getName]] } {
    lappend padded [$inst getName]
  }
}
set_placement_padding -instances [get_cells $padded] -left 2 -right 2

# DRY RUN
# The new cells are legalised as flow/scripts/eco.tcl would, the wires are
# estimated from placement, and the far bank pins' slew and the bank pins'
# hold are reported; nothing is written.
if { [env_var_exists_and_non_empty ECO5_DRY_RUN] } {
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0 } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  set worst_slew 0
  set over 0
  foreach net $chain_nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [eco5_bank_pin $iterm] } {
        set slew [get_property [get_pins [$iterm getName]] slew_max_rise]
        set worst_slew [expr { max($worst_slew, $slew) }]
      }
    }
  }
  foreach pin [get_pins u_bank*/*] {
    if { [get_property $pin direction] eq "input" } {
      set slew [get_property $pin slew_max_rise]
      if { $slew ne "" && $slew > $::env(ECO5_BANK_SLEW_PS) } {
        incr over
      }
    }
  }
  puts [format "ECO5 dry run: %d bank pins over %s ps, worst chain-net bank pin %.1f ps" $over $::env(ECO5_BANK_SLEW_PS) $worst_slew]
  report_checks -path_delay min -to [get_pins u_bank*/bfill_data*] -corner fast -group_path_count 3 -fields {slew cap} -digits 1
  report_checks -path_delay max -to [get_pins u_bank0/bfill_data*] -corner slow -group_path_count 2 -fields {slew cap} -digits 1
  report_check_types -max_slew -violators
  puts "ECO5: dry run"
  exit
}

# FULL DETAILED ROUTE
# As in the earlier rounds: every net keeps its incremental global route and
# is routed again in detail, the spaced nets under their rule.
set ::detail_only_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    lappend ::detail_only_nets $net
  }
}
puts "ECO5: [llength $::detail_only_nets] routed nets are routed again in detail"
