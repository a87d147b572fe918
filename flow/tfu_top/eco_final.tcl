# FINAL REPAIR
# On the slew stage's database sign-off read (run signoff_top_strip_h5):
# - 41 pins over the 320 ps slew limit at SS, on long nets along the east
#   edge of the bank column, where placement repeaters (BUFx3) carry the
#   banks' return data 150 to 180 um to their OR4 merge gates (414 ps at
#   _29813_/A); no same-footprint swap reaches them;
# - setup -14.0 ps from u_bank3/bret_pass into the east unit's clock gates;
# - hold -16.2 ps at SS from the L2 fill inputs;
# - 63.7 ps of clock slew at TT against 60 ps at two registers 70 um from
#   their leaf buffer.
# Far registers move to the nearest leaf of their clock gate, then the
# design repair buffers and sizes on the final extraction, then setup and
# hold are repaired with both corners loaded. New and resized cells are
# placed again and their nets routed again by flow/scripts/eco.tcl.
proc eco_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New nets are estimated from placement, every other net keeps its
# extraction.
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
}

# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read. flow/scripts/eco.tcl reads it before the
# extraction, where the register differs from sign-off's and input-port hold
# at SS read 8 ps better than sign-off's -16.2 ps; it is read again here on
# the extraction.
eco_parasitics
read_sdc $::env(FLOW_SDC_PATH)

# CLOCK STUBS
# A candidate leaf has the same root (clock gate or port), drives
# registers, and arrives within ECO_CLOCK_STUB_PS of the register's own
# clock pin at SS, since the root of every ungated leaf is the port.
proc register_leaves {block} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_leaf_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      dict lappend leaves [clock_root $net] [list $inst $net [slow_clock_arrival [$inst findITerm Y]]]
    }
  }
  return $leaves
}

proc distance_um {a b dbu} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}

sta::find_timing_cmd 1
set leaves [register_leaves $block]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set distance [distance_um $inst [$driver getInst] $dbu]
  if { $distance <= $::env(ECO_CLOCK_STUB_UM) } {
    continue
  }
  set arrival [slow_clock_arrival $clock_pin]
  set best ""
  set best_distance $distance
  set root [clock_root $net]
  foreach entry [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
    lassign $entry leaf leaf_net leaf_arrival
    if { $arrival eq "" || $leaf_arrival eq "" || abs($leaf_arrival - $arrival) > $::env(ECO_CLOCK_STUB_PS) } {
      continue
    }
    set leaf_distance [distance_um $inst $leaf $dbu]
    if { $leaf_distance < $best_distance } {
      set best $leaf_net
      set best_distance $leaf_distance
      set best_arrival $leaf_arrival
    }
  }
  if { $best eq "" } {
    puts [format "ECO: %s is %.1f um from its leaf, with no nearer leaf of the same root and arrival" \
      [$inst getName] $distance]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  lappend touched_nets $net $best
  puts [format "ECO: %s clock from %s (%.1f um, %.1f ps) to %s (%.1f um, %.1f ps)" [$inst getName] [$net getName] \
    $distance $arrival [$best getName] $best_distance $best_arrival]
}

# REPAIRS
# The flow's clocked list of cells that repairs may not use
set_dont_use $::env(DONT_USE_CELLS)
# The nets across the bank column keep their buffers and routes: no row lies
# over the banks, so a repair buffer lands beside one end, and the net routed
# again took crossing_net_2913747 from 373 to 568 ps of slew and east_taken
# to count_ge15 to -79.6 ps (run signoff_top_strip_h5_eco).
set_dont_touch [get_nets -quiet crossing_net_*]
set before [eco_masters $block]
eco_parasitics
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_parasitics
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap -skip_buffer_removal
eco_parasitics
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -skip_pin_swap

# HOLD BY DELAY CELLS
# The hold repair stops short at the L2 fill inputs (RSZ-0064, -2.5 ps in
# this session, -6.9 ps at sign-off in run signoff_top_strip_h5_eco): the
# fill registers' leaves arrive about 110 ps after the port budgets'
# reference register, and the repair may use only the plain buffers. Each
# endpoint still under the hold margin whose setup slack exceeds
# ECO_HOLD_SETUP_FLOOR_PS gets one delay cell ahead of its pin.
# Paths are read before the next search: a search frees the last one's
# paths (a read after it crashed the session), while pins stay valid.
proc hold_endpoints {margin_ps} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 200 -endpoint_path_count 1] {
    lappend found [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $found
}

proc setup_slack_ps {pin} {
  set paths [find_timing_paths -to $pin -path_delay max]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc hold_delay_cells {margin_ps setup_floor_ps cell} {
  set count 0
  foreach entry [hold_endpoints $margin_ps] {
    lassign $entry pin hold
    set name [get_full_name $pin]
    set setup [setup_slack_ps $pin]
    if { $setup eq "" || $setup < $setup_floor_ps } {
      puts "ECO: hold $hold ps at $name left, setup slack '$setup' ps"
      continue
    }
    regsub -all {[^A-Za-z0-9]+} $name _ label
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$label -net_name eco_hold_net_$label
    puts "ECO: $cell ahead of $name (hold $hold ps, setup $setup ps)"
    incr count
  }
  puts "ECO: $count delay cells for hold"
}
eco_parasitics
hold_delay_cells $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_HOLD_SETUP_FLOOR_PS) $::env(ECO_HOLD_CELL)

# The timing repairs drive some nets with smaller cells than the design
# repair chose; design repair runs once more on the result.
eco_parasitics
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] } {
    continue
  }
  if { [dict exists $before $name] } {
    incr resized
  } else {
    incr added
  }
  lappend new_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend touched_nets $net
    }
  }
}
puts "ECO: final repair added $added cells and resized $resized"

# PADDING
# Abutted to a flop, a new cell took the access point of its SE pin, and
# the router stopped with DRT-1231 on that untouched net (run
# top_strip_h5_eco1). Each new or resized cell keeps two sites clear on each
# side while it is legalised.
# The detailed placer's own call takes the instances themselves, since
# set_placement_padding looks them up by names that hold escaped brackets.
foreach inst $new_insts {
  dpl::set_padding_inst $inst 2 2
}
