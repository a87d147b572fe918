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

# PARASITICS
# New nets are estimated from placement, every other net keeps its
# extraction. A net whose pins the ECO changed (a sink handed to a new
# clock branch, a load behind a new hold buffer) is estimated again after
# the extraction is read: the extraction's network of such a net ends at
# pins it no longer has, and reads the new pin at the driver. So timed, the
# clock of the gate that eco_clock_branch_015448 took from
# delaynet_4_core_clk arrived at 386.2 ps at FF, 31 ps before the routed
# 417.3 ps, and hold into l2_req_addr[7] read +22.9 ps in the ECO and
# -8.1 ps after the route (runs make_signoff_clean8, branch_estimate1).
# Estimated again, that clock arrives at 407.2 ps.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc block_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# Nets that flow/scripts/eco.tcl changed before this script, then every
# net's pins as this script starts.
set ::eco_changed_nets {}
foreach net $touched_nets {
  lappend ::eco_changed_nets [$net getName]
}
set ::eco_extracted_pins [block_net_pins $block]

proc changed_nets {block} {
  set names [lsort -unique $::eco_changed_nets]
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $::eco_extracted_pins $name] } {
      continue
    }
    if { [dict get $::eco_extracted_pins $name] ne [net_pins $net] } {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
  set count 0
  set unfound {}
  foreach name [changed_nets [ord::get_db_block]] {
    set net [get_nets -quiet $name]
    if { [llength $net] != 1 } {
      lappend unfound $name
      continue
    }
    est::estimate_parasitic_net $net
    incr count
  }
  # Delays computed from the extraction are stale for those nets.
  sta::delays_invalid
  puts "ECO: $count changed nets estimated from placement"
  if { [llength $unfound] > 0 } {
    utl::error FLW 959 "ECO: changed nets not found by name: [lrange $unfound 0 9]"
  }
}

# SETUP READINGS
# The stage's own setup reading is printed after each group of edits, so
# that the step at which it parts from sign-off's reading can be read off
# the log. One line per step: worst endpoint, its startpoint and slack,
# over both corners.
proc report_eco_setup {step} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    utl::error FLW 963 "ECO: no setup path to report after $step"
  }
  set path [lindex $paths 0]
  # The ASAP7 libraries give time in ps, so the slack reads in ps.
  set slack_ps [get_property $path slack]
  puts [format "ECO setup after %s: %.1f ps, %s to %s" $step $slack_ps \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read. flow/scripts/eco.tcl reads it before the
# extraction, where the register differs from sign-off's and input-port hold
# at SS read 8 ps better than sign-off's -16.2 ps; it is read again here on
# the extraction.
eco_parasitics
read_sdc $::env(FLOW_SDC_PATH)
report_eco_setup "port buffers"

# The per-unit wire capacitance of placement estimates is scaled to the
# extraction before any edit (flow/tfu_top/wire_rc_calibration.tcl).
source [file join [file dirname [info script]] wire_rc_calibration.tcl]
set spef_files {}
foreach corner $::env(CORNERS) {
  lappend spef_files $corner $::env(ECO_SPEF_[string toupper $corner])
}
calibrate_wire_rc $block [lmap net $touched_nets {$net getName}] $spef_files
# The calibration reads the extraction last; the nets that the edits above
# changed are estimated again, now with the scaled capacitance.
eco_parasitics
report_eco_setup "wire calibration"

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

# PORT REGISTERS
# Sign-off keeps every register on a port path within 46.85 ps (5% of the
# period) of the registers' mean arrival at SS. The sixth try left
# fill_data[102] 47.3 ps after the mean (run signoff_top_strip_h5_eco6), in
# the west strip, whose registers run about 50 ps behind the east strip's
# after routing. A port register more than 40 ps from the mean moves to the
# leaf of the same root within ECO_CLOCK_STUB_UM whose arrival is nearest
# the mean.
set port_skew_ps 40.0

# Registers that a core_clk port reaches or feeds through logic. The scan
# and test ports are left out: sign-off's functional mode holds scan_en and
# test_mode, while the flow's SDC leaves them free, and scan_en reaches
# every register.
proc functional_ports {ports} {
  set found {}
  foreach port $ports {
    if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
      lappend found $port
    }
  }
  return $found
}

proc core_clock_register {inst} {
  set clocks [get_property [get_pins [[$inst findITerm CLK] getName]] clocks]
  return [expr {"core_clk" in [lmap clock $clocks {get_name $clock}]}]
}

proc port_registers {} {
  set cells [get_fanout -from [functional_ports [all_inputs -no_clocks]] -endpoints_only -only_cells]
  set cells [concat $cells [get_fanin -to [functional_ports [all_outputs]] -startpoints_only -only_cells]]
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && [core_clock_register $inst]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

set register_mean [mean_clock_arrival core_clk slow]
set port_moves 0
set registers [port_registers]
puts [format "ECO: %d port registers, register mean %.1f ps" [llength $registers] $register_mean]
foreach inst $registers {
  set clock_pin [$inst findITerm CLK]
  set arrival [slow_clock_arrival $clock_pin]
  if {$arrival eq "" || abs($arrival - $register_mean) <= $port_skew_ps} {
    continue
  }
  set root [clock_root [$clock_pin getNet]]
  set best ""
  set best_arrival $arrival
  foreach entry [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
    lassign $entry leaf leaf_net leaf_arrival
    if {$leaf_arrival eq "" || [distance_um $inst $leaf $dbu] > $::env(ECO_CLOCK_STUB_UM)} {
      continue
    }
    if {abs($leaf_arrival - $register_mean) < abs($best_arrival - $register_mean)} {
      set best $leaf_net
      set best_arrival $leaf_arrival
    }
  }
  if {$best eq ""} {
    puts [format "ECO: port register %s at %.1f ps, no leaf of its root nearer the mean" [$inst getName] $arrival]
    continue
  }
  lappend touched_nets [$clock_pin getNet] $best
  $clock_pin disconnect
  $clock_pin connect $best
  incr port_moves
  puts [format "ECO: port register %s from %.1f ps to %s at %.1f ps" [$inst getName] $arrival [$best getName] $best_arrival]
}
puts "ECO: $port_moves port registers moved to leaves nearer the mean"

# REPAIRS
# The flow's clocked list of cells that repairs may not use
set_dont_use $::env(DONT_USE_CELLS)
# The nets across the bank column keep their buffers and routes: no row lies
# over the banks, so a repair buffer lands beside one end, and the net routed
# again took crossing_net_2913747 from 373 to 568 ps of slew and east_taken
# to count_ge15 to -79.6 ps (run signoff_top_strip_h5_eco).
# The global-route stage's own repair buffers some crossings again, under
# names of its own; the ECO's repair then put a BUFx12f at the column's edge
# on such a net and its new net across the column routed to 462.8 ps at
# u_east.stamp_due[12][3] SI, from 291.8 ps before (run top_ndr1). So every
# net across the column is kept, found by where its pins lie
# (flow/tfu_top/crossing.tcl).
source [file join [file dirname [info script]] crossing.tcl]
set column [bank_column $block]
set crossing_names [crossing_net_names $block $column]
foreach name $crossing_names {
  set_dont_touch [get_nets $name]
}
puts "ECO: [llength $crossing_names] nets across the bank column kept as they are"

# SPACED CROSSINGS
# Such a net whose far pin is over the repair's target (the kit's 320 ps
# input limit less ECO_SLEW_MARGIN) takes three times each layer's minimum
# spacing and is routed again. The sixth try left one, 372 ps at
# wire12053/A (run signoff_top_strip_h5_eco6); the same rule took the old
# top's last eight under the limit (run top_vt4).
set crossing_limit_ps [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

proc far_slew_ps {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set spaced 0
foreach name $crossing_names {
  set net [get_nets $name]
  set slew [far_slew_ps $net]
  if {$slew <= $crossing_limit_ps} {
    continue
  }
  if {$spaced == 0} {
    create_ndr -name crossing_spaced -spacing [triple_spacing]
  }
  set name [get_full_name $net]
  assign_ndr -ndr crossing_spaced -net $name
  lappend touched_nets [$block findNet $name]
  incr spaced
  puts [format "ECO: %s spaced, far pin at %.1f ps" $name $slew]
}
puts "ECO: $spaced nets across the bank column spaced"

# CLOCK NETS ACROSS THE COLUMN
# Each clock net across the column takes the spacing as well, is routed
# again, and is timed from placement like a changed net, since a signal net
# spaced above changes its coupling. The ECO does not see the router
# lengthen kept crossing nets.
if {$spaced == 0} {
  create_ndr -name crossing_spaced -spacing [triple_spacing]
}
set clock_spaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [crossing_loads $net $column]] == 0} {
    continue
  }
  assign_ndr -ndr crossing_spaced -net [$net getName]
  lappend touched_nets $net
  lappend ::eco_changed_nets [$net getName]
  incr clock_spaced
  puts "ECO: clock net [$net getName] across the bank column spaced"
}
puts "ECO: $clock_spaced clock nets across the bank column spaced"
eco_parasitics
report_eco_setup "clock stubs, port registers and crossing spacing"
set before [eco_masters $block]

# CLOCK BRANCHES
# On the clean build's top, 13 clock pins were over sign-off's 60 ps at TT
# after the ECO (run signoff_top_ndr1), on four nets: two leaves that also
# clock an SRAM 45 to 70 um from the leaf buffer (clknet_leaf_63 and
# clknet_leaf_5 of core_clk_west_regs, 79.3 ps at cfg_weights[14]), a delay
# buffer whose two clock gates lie 170 um apart (delaynet_4_core_clk,
# 81.6 ps) and a BUFx8 trunk (clknet_2_1_0_core_clk_west_regs, 60.6 ps).
# At SS those pins read 1.16 times their TT slew. A clock net with a sink
# over ECO_CLOCK_SLEW_PS at SS takes ECO_CLOCK_BUFFER as its driver when the
# driver is a weaker buffer; a net already so driven hands its sinks farther
# than ECO_CLOCK_SPLIT_UM from the driver to a new ECO_CLOCK_BUFFER at their
# centre. The repairs below then see the new clock arrivals.
proc clock_sink_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive strength of a buffer from its name (BUFx12_... gives 12), 0 if none
proc buffer_drive {master_name} {
  if { [regexp {^BUFx([0-9]+)} $master_name -> drive] } {
    return $drive
  }
  return 0
}

proc slow_clock_nets {block limit_ps} {
  set nets [dict create]
  foreach iterm [clock_sink_pins $block] {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if { $slew ne "" && $slew > $limit_ps } {
      dict lappend nets [[$iterm getNet] getName] [list [$iterm getName] $slew]
    }
  }
  return $nets
}

# The sinks that a new branch takes: those beyond the split distance and
# every SRAM clock pin, whose load slows the whole net (u_front.u_desc_cache
# within 30 um of clknet_leaf_63's buffer, run top_ndr2). When that would be
# every sink, the branch takes those beyond the midpoint of the nearest and
# farthest sink: delaynet_4_core_clk's two clock gates both lie far from
# its buffer, and a branch at their centre would lengthen both.
proc far_clock_sinks {sinks split_dbu} {
  set far {}
  foreach sink $sinks {
    lassign $sink iterm x y distance
    if { $distance > $split_dbu || [[[$iterm getInst] getMaster] isBlock] } {
      lappend far $sink
    }
  }
  if { [llength $far] < [llength $sinks] } {
    return $far
  }
  set distances [lmap sink $sinks {lindex $sink 3}]
  set middle [expr {([tcl::mathfunc::min {*}$distances] + [tcl::mathfunc::max {*}$distances]) / 2.0}]
  set far {}
  foreach sink $sinks {
    if { [lindex $sink 3] > $middle } {
      lappend far $sink
    }
  }
  return $far
}

# A branch hangs on the net ahead of the slow net's driver when that
# driver is a buffer, so that the sinks it takes keep about the arrival
# they had: the branch stands in for the driver. Hung on the slow net
# itself, the descriptor SRAM's branch added 50.3 ps to its clock, and its
# read into u_front.s2_offset missed setup by 8.0 ps at SS (run top_fix1).
# The slow net loses those sinks and is routed again.
proc hang_on_parent {branch_inst driver net} {
  set driver_inst [$driver getInst]
  if { ![string match BUF* [[$driver_inst getMaster] getName]] } {
    return
  }
  set parent [[$driver_inst findITerm A] getNet]
  if { $parent eq "NULL" } {
    return
  }
  set input [$branch_inst findITerm A]
  $input disconnect
  $input connect $parent
  lappend ::touched_nets $net
  puts "ECO: [$branch_inst getName] hangs on [$parent getName], ahead of [$driver_inst getName]"
}

proc split_clock_net {block net buffer_name dbu index} {
  set driver [$net getFirstOutput]
  lassign [iterm_centre $driver] dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [iterm_centre $iterm] x y
      lappend sinks [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  set far [far_clock_sinks $sinks [expr {$::env(ECO_CLOCK_SPLIT_UM) * $dbu}]]
  if { [llength $far] == 0 } {
    return 0
  }
  set pins {}
  set sx 0
  set sy 0
  foreach sink $far {
    lassign $sink iterm x y
    lappend pins [get_pins [$iterm getName]]
    incr sx $x
    incr sy $y
  }
  set location [list [expr {double($sx) / [llength $pins] / $dbu}] [expr {double($sy) / [llength $pins] / $dbu}]]
  # insert_buffer wants the parasitics that eco_parasitics leaves
  # (EST-0104 after a replace_cell).
  eco_parasitics
  insert_buffer -buffer_cell $buffer_name -net [$net getName] -load_pins $pins -location $location \
    -buffer_name eco_clock_branch_$index -net_name eco_clock_branch_net_$index
  # With one load pin the new buffer and net take names of their own, so
  # the net is found from a load.
  set branch [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
  $branch setSigType CLOCK
  set branch_inst [[$branch getFirstOutput] getInst]
  hang_on_parent $branch_inst $driver $net
  return [list [llength $pins] [$branch_inst getName]]
}

set branches 0
set branch_buffers {}
dict for {net_name pins} [slow_clock_nets $block $::env(ECO_CLOCK_SLEW_PS)] {
  set net [$block findNet $net_name]
  set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
  set driver [$net getFirstOutput]
  set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  set drive [buffer_drive $driver_master]
  if { $drive == 0 } {
    puts [format "ECO: clock net %s at %.1f ps (%s), its driver %s is no buffer; left" \
      $net_name [lindex $worst 1] [lindex $worst 0] $driver_master]
    continue
  }
  if { $drive < [buffer_drive $::env(ECO_CLOCK_BUFFER)] } {
    replace_cell [get_cells [[$driver getInst] getName]] [lindex [get_lib_cells $::env(ECO_CLOCK_BUFFER)] 0]
    puts [format "ECO: clock net %s at %.1f ps (%s): driver %s from %s to %s" $net_name [lindex $worst 1] \
      [lindex $worst 0] [[$driver getInst] getName] $driver_master $::env(ECO_CLOCK_BUFFER)]
    continue
  }
  lassign [split_clock_net $block $net $::env(ECO_CLOCK_BUFFER) $dbu $branches] moved branch_buffer
  if { $moved == 0 } {
    puts [format "ECO: clock net %s at %.1f ps (%s), no sink beyond %s um; left" $net_name \
      [lindex $worst 1] [lindex $worst 0] $::env(ECO_CLOCK_SPLIT_UM)]
    continue
  }
  puts [format "ECO: clock net %s at %.1f ps (%s): %d sinks beyond %s um to %s" \
    $net_name [lindex $worst 1] [lindex $worst 0] $moved $::env(ECO_CLOCK_SPLIT_UM) $branch_buffer]
  lappend branch_buffers $branch_buffer
  incr branches
}
puts "ECO: $branches clock branches"
eco_parasitics
report_eco_setup "clock branches"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_parasitics
report_eco_setup "design repair"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {capacitance slew fanout} -digits 4
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap -skip_buffer_removal
eco_parasitics
report_eco_setup "setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -skip_pin_swap

# HOLD BY DELAY CELLS
# The hold repair stops short at the L2 fill inputs (RSZ-0064; -2.5 ps in
# the stage's own timing, -6.9 ps at sign-off in run
# signoff_top_strip_h5_eco). The fill registers' leaves arrive about 110 ps
# after the port budgets' reference register. Each endpoint still under the
# hold margin whose setup slack exceeds ECO_HOLD_SETUP_FLOOR_PS gets one
# delay cell ahead of its pin.
# Paths are read before the next search: a search frees the last one's
# paths (a read after it crashed the session), while pins stay valid.
proc hold_endpoints {margin_ps {pins {}}} {
  set to [expr {[llength $pins] > 0 ? [list -to $pins] : {}}]
  set found {}
  foreach path [find_timing_paths {*}$to -path_delay min -slack_max $margin_ps \
      -group_path_count 500 -endpoint_path_count 1] {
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

proc hold_delay_cells {prefix margin_ps setup_floor_ps cell {pins {}}} {
  set count 0
  foreach entry [hold_endpoints $margin_ps $pins] {
    lassign $entry pin hold
    set name [get_full_name $pin]
    set setup [setup_slack_ps $pin]
    if { $setup eq "" || $setup < $setup_floor_ps } {
      puts "ECO: hold $hold ps at $name left, setup slack '$setup' ps"
      continue
    }
    regsub -all {[^A-Za-z0-9]+} $name _ label
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name ${prefix}_$label -net_name ${prefix}_net_$label
    puts "ECO: $cell ahead of $name (hold $hold ps, setup $setup ps)"
    incr count
  }
  puts "ECO: $count delay cells for hold"
}
eco_parasitics
hold_delay_cells eco_hold $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_HOLD_SETUP_FLOOR_PS) $::env(ECO_HOLD_CELL)

# BANK INPUTS
# Timed flat at FF, hold into the banks read up to 11 ps worse than the
# banks' views gave the top: scan_in[2] and scan_in[3] into u_bank0's scan
# inputs at -5.7 ps, bfill_valid[3] into u_bank3 at -0.7 ps (run
# flat_strip_h5_eco6). Bank input pins keep 15 ps of hold in the top's view.
set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name==tfu_bank" *] -filter "direction==input"]
eco_parasitics
hold_delay_cells eco_bank_hold 15.0 $::env(ECO_HOLD_SETUP_FLOOR_PS) $::env(ECO_HOLD_CELL) $bank_inputs

# REGISTERS BEHIND NEW CLOCK BRANCHES
# A new branch's nets are timed from placement, and the route lays them
# slower than estimated: the clock of l2_req_addr's gate behind
# eco_clock_branch_015448 read 407.2 ps at FF from placement and 417.3 ps
# once routed (run branch_estimate1). Registers behind a new branch keep
# 15 ps of hold at their D pins: the stage's 5 ps and those 10.1 ps.
proc registers_behind {buffer_name} {
  set d_pins {}
  set drivers [get_pins $buffer_name/Y]
  while { [llength $drivers] > 0 } {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set ref [get_property $cell ref_name]
        if { [string match SDFH* $ref] || [string match DFF* $ref] } {
          foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if { [get_property $pin lib_pin_name] eq "D" } {
              lappend d_pins $pin
            }
          }
        } elseif { [regexp {^(BUF|INV|ICG)} $ref] } {
          lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
        }
      }
    }
    set drivers $next
  }
  return $d_pins
}

set branch_pins {}
foreach buffer_name $branch_buffers {
  set pins [registers_behind $buffer_name]
  puts "ECO: [llength $pins] registers behind $buffer_name"
  lappend branch_pins {*}$pins
}
if { [llength $branch_pins] > 0 } {
  eco_parasitics
  hold_delay_cells eco_branch_hold 15.0 $::env(ECO_HOLD_SETUP_FLOOR_PS) \
    $::env(ECO_HOLD_CELL) $branch_pins
}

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

# PINS THAT LOST THEIR ACCESS POINT
# With the branches hung on their parent nets, the first detailed route
# stopped with DRT-1231 on u_resp_fifo.mem[2][9] SI, a net that no edit
# touched, and the full route after it left 125 violations beside the
# spaced crossings (run top_fix2). That net is routed again with the
# touched ones, as ECO_REROUTE_PINS does for the pins of earlier tries.
foreach {inst_name pin_name} [list {u_resp_fifo.mem\[2\]\[9\]$_DFF_P_} SI] {
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 955 "ECO: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  lappend touched_nets $net
  puts "ECO: net [$net getName] of $inst_name/$pin_name routed again"
}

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
