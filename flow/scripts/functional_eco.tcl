# DATABASE
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set new_insts {}
set touched_nets {}

# LOOKUPS
# Every object is found by its RTL name; a missing one stops the ECO.
proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 960 "ECO: no instance $name"
  }
  return $inst
}

proc eco_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 961 "ECO: no net $name"
  }
  return $net
}

proc eco_pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 962 "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# A new cell at the place of `near`, its output on the net `out`, or else
# on a new net of its own name with _y added (Verilog gives cells and nets
# one name space). `inputs` is a list of pin and net pairs.
proc eco_cell { name master inputs output near { out "" } } {
  global new_insts touched_nets
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if { $cell_master eq "NULL" } {
    utl::error FLW 963 "ECO: no cell $master"
  }
  set cell [odb::dbInst_create $block $cell_master $name]
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
    lappend touched_nets $net
  }
  if { $out eq "" } {
    set out [odb::dbNet_create $block ${name}_y]
  }
  [$cell findITerm $output] connect $out
  lappend touched_nets $out
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  lappend new_insts $cell
  return $out
}

# Moves one pin to another net; both nets are routed again.
proc eco_move_pin { iterm net } {
  global touched_nets
  lappend touched_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# The pin that carries the scan chain on from `net`: a scan input, or the
# input of a buffer or delay cell whose output carries it on alone. Hold
# repair puts delay cells on the chain (hold13107 after the coalescer's
# enable, run revb_dry1). Returns one pin, or none when there are none or
# several.
proc eco_chain_next { net depth } {
  set next {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend next $iterm
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $depth > 0 && ([string match BUF* $master] || [string match HB* $master]) } {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" && [llength [$out getITerms]] == 2 \
             && [llength [eco_chain_next $out [expr { $depth - 1 }]]] == 1 } {
        lappend next $iterm
      }
    }
  }
  if { [llength $next] != 1 } {
    return {}
  }
  return $next
}

# A new scan flop on the clock leaf and scan enable of `after`, which it
# follows in that flop's scan chain. Its output net is `output`.
proc eco_flop { name master d output after } {
  global new_insts touched_nets
  set block [ord::get_db_block]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$flop findITerm D] connect $d
  [$flop findITerm CLK] connect [eco_pin_net $after CLK]
  [$flop findITerm SE] connect [eco_pin_net $after SE]
  set out [odb::dbNet_create $block $output]
  [$flop findITerm QN] connect $out

  # The chain runs on from the QN of `after` to one scan input, directly or
  # through buffers and delay cells that carry nothing else. The new flop
  # takes the QN of `after`, and the chain's next pin takes the new flop's
  # QN, so the delay cells stay between the new flop and the next one.
  set chain [eco_pin_net $after QN]
  set next [eco_chain_next $chain 4]
  if { [llength $next] != 1 } {
    utl::error FLW 964 "ECO: [$after getName] feeds no single scan chain pin"
  }
  [$flop findITerm SI] connect $chain
  eco_move_pin [lindex $next 0] $out
  lappend touched_nets $d $chain $out
  $flop setLocation {*}[$after getLocation]
  $flop setPlacementStatus PLACED
  lappend new_insts $flop
  return $flop
}

# Registers whose meaning changes keep their place and clock, and take
# revision B's names, as do the nets named after them.
proc eco_rename { old new } {
  set inst [eco_inst "${old}\$_DFF_P_"]
  $inst rename "${new}\$_DFF_P_"
  set net [[ord::get_db_block] findNet $old]
  if { $net ne "NULL" } {
    $net rename $new
  }
}

# CONTROL REGISTER BIT 1
# CTRL[1] next to CTRL[0], with the same write enable: a write of CTRL,
# the word address 0, in the cycle after the command is taken.
set ctrl0 [eco_inst {cfg_coalesce$_SDFFE_PN1P_}]
set word_low {}
set word_high {}
for { set bit 0 } { $bit < 10 } { incr bit } {
  set word_bit [eco_pin_net [eco_inst "u_regs.command_word\\\[$bit\\\]\$_DFF_P_"] QN]
  if { $bit < 5 } {
    lappend word_low [lindex {A B C D E} $bit] $word_bit
  } else {
    lappend word_high [lindex {A B C D E} [expr { $bit - 5 }]] $word_bit
  }
}
set command_valid_n [eco_pin_net [eco_inst {u_regs.command_valid$_SDFF_PP0_}] QN]
set command_write_n [eco_pin_net [eco_inst {u_regs.command_write$_DFF_P_}] QN]
set write_data [eco_net {u_regs.command_wdata\[1\]}]
set reset_n [eco_pin_net [eco_inst u_bank0] rst_n]

# The address decoders stand beside the command word's flops. Placed at
# CTRL[0], they lengthened the command word's nets into the read mux, and
# setup fell from -287.7 to -386.5 ps at u_resp_fifo.mem (run
# signoff_top_revb1).
# Their loads stand beside CTRL[0], 73 and 114 um away: as AND5x1 cells
# driving that wire they gave 0.414 ns of slew at SS (run signoff_top_revb4).
# Each is now an AND5x2 with a BUFx4f beside it to drive the wire.
set near_low [eco_inst {u_regs.command_word\[2\]$_DFF_P_}]
set near_high [eco_inst {u_regs.command_word\[7\]$_DFF_P_}]
set word_low_and [eco_cell eco_ctrl_word_low AND5x2_ASAP7_75t_L $word_low Y $near_low]
set word_high_and [eco_cell eco_ctrl_word_high AND5x2_ASAP7_75t_L $word_high Y $near_high]
set is_ctrl_low [eco_cell eco_ctrl_word_low_buf BUFx4f_ASAP7_75t_L [list A $word_low_and] Y $near_low]
set is_ctrl_high [eco_cell eco_ctrl_word_high_buf BUFx4f_ASAP7_75t_L [list A $word_high_and] Y $near_high]
# command_write's flop stands 110 um from CTRL[0]; its QN gave 0.332 ns at
# the NOR2 there (run signoff_top_revb4). A BUFx4f beside the flop drives
# that branch.
set command_write_flop [eco_inst {u_regs.command_write$_DFF_P_}]
set command_write_far [eco_cell eco_ctrl_write_buf BUFx4f_ASAP7_75t_L \
  [list A $command_write_n] Y $command_write_flop]
set write_now [eco_cell eco_ctrl_write_now NOR2x1_ASAP7_75t_L \
  [list A $command_valid_n B $command_write_far] Y $ctrl0]
set write_ctrl [eco_cell eco_ctrl_write AND3x1_ASAP7_75t_L \
  [list A $write_now B $is_ctrl_low C $is_ctrl_high] Y $ctrl0]
set keep_ctrl [eco_cell eco_ctrl_keep INVx1_ASAP7_75t_L [list A $write_ctrl] Y $ctrl0]

# The flop holds CTRL[1] itself (QN is its inverse), as in the netlist
# synthesised from revision B.
set narrow_next_net [odb::dbNet_create $block eco_narrow_next]
set ctrl1 [eco_flop {cfg_coalesce_narrow$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L $narrow_next_net eco_narrow_n $ctrl0]
set narrow [eco_cell eco_narrow_value INVx1_ASAP7_75t_L [list A [eco_pin_net $ctrl1 QN]] Y $ctrl0]

# Cleared by reset, loaded by a write of CTRL, else held
eco_cell eco_narrow_load AO33x2_ASAP7_75t_L \
  [list A1 $reset_n A2 $write_ctrl A3 $write_data B1 $reset_n B2 $keep_ctrl B3 $narrow] Y $ctrl0 \
  $narrow_next_net

# READ-BACK
# Bit 1 of the read data is CTRL[1] when the word address is 0. Every other
# register reads 0 there in revision A's mux, so the bit gains an OR with
# CTRL[1] and the decoders. That OR is folded into the mux's last gate, so
# that the read data's path gains no gate:
# - NAND2(a, b) | c = NAND3(a, b, ~c);
# - AOI21(a1, a2, b) | c = A2O1A1I(a1, a2, b, ~c);
# - ORn(a, ...) | c = ORn+1(a, ..., c), for n from 2 to 4.
# The first two take the decoded CTRL[1] inverted (a NAND3), the OR gates
# take it true (an AND3).
# As an AO31x2 at the read bit the OR added 81 ps (run signoff_top_revb2),
# and as an OR2x2 77 ps (run signoff_top_revb3).
# In the layout of the current RTL this gate is an OR4x1 (run revb_dry1).
# The four response words must take bit 1 from one net.
set response_flop [eco_inst {u_resp_fifo.mem\[0\]\[1\]$_DFF_P_}]
set read_bit [eco_pin_net $response_flop D]
for { set word 1 } { $word < 4 } { incr word } {
  set word_flop [eco_inst "u_resp_fifo.mem\\\[$word\\\]\\\[1\\\]\$_DFF_P_"]
  if { [eco_pin_net $word_flop D] ne $read_bit } {
    utl::error FLW 967 "ECO: response word $word takes bit 1 from another net"
  }
}

# The mux's last gate: the first driver behind the read bit that is not a
# buffer.
set mux_net $read_bit
for { set level 0 } { $level < 8 } { incr level } {
  set mux_gate [[$mux_net getFirstOutput] getInst]
  if { ![string match BUF* [[$mux_gate getMaster] getName]] } {
    break
  }
  set mux_net [eco_pin_net $mux_gate A]
}
set mux_master [[$mux_gate getMaster] getName]
set mux_name [$mux_gate getName]

# The decoded CTRL[1], true or inverted, beside the mux's last gate
proc eco_ctrl_value { polarity mux_gate } {
  global is_ctrl_low is_ctrl_high narrow
  if { $polarity eq "inverted" } {
    return [eco_cell eco_ctrl_value_n NAND3x1_ASAP7_75t_L \
      [list A $is_ctrl_low B $is_ctrl_high C $narrow] Y $mux_gate]
  }
  return [eco_cell eco_ctrl_value AND3x1_ASAP7_75t_L \
    [list A $is_ctrl_low B $is_ctrl_high C $narrow] Y $mux_gate]
}

# The OR gate with one input more: the same drive where the library has it,
# else x2 (OR3 and OR4 have x1, x2 and x4; OR5 has x1 and x2).
proc eco_wider_or { inputs drive vt } {
  set wider [expr { $inputs + 1 }]
  set master OR${wider}x${drive}_ASAP7_75t_$vt
  if { [[ord::get_db] findMaster $master] eq "NULL" } {
    set master OR${wider}x2_ASAP7_75t_$vt
  }
  return $master
}

if { [regexp {^NAND2x[0-9p]+_ASAP7_75t_([A-Z]+)$} $mux_master -> mux_vt] } {
  set ctrl_value_n [eco_ctrl_value inverted $mux_gate]
  set read_master NAND3x1_ASAP7_75t_$mux_vt
  set read_inputs [list A [eco_pin_net $mux_gate A] B [eco_pin_net $mux_gate B] C $ctrl_value_n]
} elseif { [regexp {^AOI21x[0-9p]+_ASAP7_75t_([A-Z]+)$} $mux_master -> mux_vt] } {
  set ctrl_value_n [eco_ctrl_value inverted $mux_gate]
  set read_master A2O1A1Ixp33_ASAP7_75t_$mux_vt
  set read_inputs [list A1 [eco_pin_net $mux_gate A1] A2 [eco_pin_net $mux_gate A2] \
    B [eco_pin_net $mux_gate B] C $ctrl_value_n]
} elseif { [regexp {^OR([2-4])x([0-9p]+)_ASAP7_75t_([A-Z]+)$} $mux_master -> or_inputs or_drive mux_vt] } {
  set ctrl_value [eco_ctrl_value true $mux_gate]
  set read_master [eco_wider_or $or_inputs $or_drive $mux_vt]
  set read_inputs {}
  foreach pin [lrange {A B C D} 0 [expr { $or_inputs - 1 }]] {
    lappend read_inputs $pin [eco_pin_net $mux_gate $pin]
  }
  lappend read_inputs [lindex {A B C D E} $or_inputs] $ctrl_value
} else {
  utl::error FLW 969 "ECO: the read bit's last gate $mux_name is $mux_master, not a NAND2, an AOI21 or an OR2 to OR4"
}
foreach iterm [$mux_gate getITerms] {
  if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
    $iterm disconnect
  }
}
eco_cell eco_ctrl_read $read_master $read_inputs Y $mux_gate $mux_net
odb::dbInst_destroy $mux_gate
puts "ECO: read mux gate $mux_name ($mux_master) became eco_ctrl_read ($read_master) with CTRL\[1\] on its last input"

# COALESCER
# The copy of CTRL[1] at the coalescer, on the clock leaf of the copy of
# CTRL[0].
set coalesce_en [eco_inst {u_front.u_coalescer.coalesce_en$_DFF_P_}]
set narrow_en [eco_flop {u_front.u_coalescer.narrow_en$_DFF_P_} SDFHx1_ASAP7_75t_L $narrow eco_narrow_en_n $coalesce_en]

# Revision A merges only where s4_coarse_x and s4_coarse_y are both set.
# Those registers now hold the rate classes coarse and narrow, and both
# inputs of that AND take rate_allowed = coarse | narrow_en & narrow. Their
# inverted outputs feed it, so the new gate gives the inverse too.
set coarse_flop [eco_inst {u_front.s4_coarse_x$_DFF_P_}]
set narrow_flop [eco_inst {u_front.s4_coarse_y$_DFF_P_}]
set coarse_n [eco_pin_net $coarse_flop QN]
set narrow_n [eco_pin_net $narrow_flop QN]
# A buffer there could also carry the scan chain, so it stops the ECO.
set rate_loads {}
foreach net [list $coarse_n $narrow_n] {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" } {
      continue
    }
    set load_master [[[$iterm getInst] getMaster] getName]
    if { [string match BUF* $load_master] || [string match HB* $load_master] } {
      utl::error FLW 968 "ECO: [$net getName] drives buffer [[$iterm getInst] getName]"
    }
    lappend rate_loads $iterm
  }
}
set rate_allowed_n [eco_cell eco_rate_allowed_n OA21x2_ASAP7_75t_L \
  [list A1 [eco_pin_net $narrow_en QN] A2 $narrow_n B $coarse_n] Y $coarse_flop]
foreach iterm $rate_loads {
  eco_move_pin $iterm $rate_allowed_n
}

# S1 RATE CLASSES
# s2_coarse_x took hx != 0 and s2_coarse_y hy != 0. They now take
# coarse = (hx != 0) & (hy != 0) and narrow = 1x2 or 2x1. With a field of 3
# read as 2, narrow is (hx != 0) ^ (hy != 0) with code bits 1 and 3 clear,
# and those two bits are picked from the rate word by the tile's byte.
set coarse_s2 [eco_inst {u_front.s2_coarse_x$_DFF_P_}]
set narrow_s2 [eco_inst {u_front.s2_coarse_y$_DFF_P_}]
set h_x [eco_pin_net $coarse_s2 D]
set h_y [eco_pin_net $narrow_s2 D]
set h_x_driver [[$h_x getFirstOutput] getInst]

set coarse [eco_cell eco_rate_coarse AND2x2_ASAP7_75t_L [list A $h_x B $h_y] Y $h_x_driver]
set one_axis [eco_cell eco_rate_one_axis XOR2x1_ASAP7_75t_L [list A $h_x B $h_y] Y $h_x_driver]

set byte_low [eco_inst {u_front.s1_byte\[0\]$_DFF_P_}]
set byte_high [eco_inst {u_front.s1_byte\[1\]$_DFF_P_}]
set byte_low_n [eco_pin_net $byte_low QN]
set byte_high_n [eco_pin_net $byte_high QN]
# The byte's QN nets already run to the gates below, 110 um from the
# byte's flops, so the inverters stand there too: beside the flops they
# drove that wire and gave 0.354 ns at SS (run signoff_top_revb4).
# With the inverters there, the QN net of s1_byte[0] still gave 0.343 ns
# at the three new pins (run signoff_top_revb5). A BUFx4f beside each flop
# drives the new gates' branch; the flop's own net keeps revision A's loads.
set low_n [eco_cell eco_rate_byte_low_buf BUFx4f_ASAP7_75t_L [list A $byte_low_n] Y $byte_low]
set high_n [eco_cell eco_rate_byte_high_buf BUFx4f_ASAP7_75t_L [list A $byte_high_n] Y $byte_high]
set low [eco_cell eco_rate_byte_low INVx1_ASAP7_75t_L [list A $low_n] Y $h_x_driver]
set high [eco_cell eco_rate_byte_high INVx1_ASAP7_75t_L [list A $high_n] Y $h_x_driver]
set fine {}
for { set byte 0 } { $byte < 4 } { incr byte } {
  set bit1 [eco_net "u_front.rate_word\\\[[expr { 8 * $byte + 1 }]\\\]"]
  set bit3 [eco_net "u_front.rate_word\\\[[expr { 8 * $byte + 3 }]\\\]"]
  lappend fine [eco_cell eco_rate_fine_$byte NOR2x1_ASAP7_75t_L [list A $bit1 B $bit3] Y $h_x_driver]
}
set fine_low [eco_cell eco_rate_fine_low AO22x1_ASAP7_75t_L \
  [list A1 $low_n A2 [lindex $fine 0] B1 $low B2 [lindex $fine 1]] Y $h_x_driver]
set fine_high [eco_cell eco_rate_fine_high AO22x1_ASAP7_75t_L \
  [list A1 $low_n A2 [lindex $fine 2] B1 $low B2 [lindex $fine 3]] Y $h_x_driver]
set fine_code [eco_cell eco_rate_fine AO22x1_ASAP7_75t_L \
  [list A1 $high_n A2 $fine_low B1 $high B2 $fine_high] Y $h_x_driver]
set narrow_s1 [eco_cell eco_rate_narrow AND2x2_ASAP7_75t_L [list A $one_axis B $fine_code] Y $h_x_driver]

eco_move_pin [$coarse_s2 findITerm D] $coarse

# The path from s1_byte[1] through the new gates to s2_rate_narrow missed
# hold by 13.1 ps at FF and 2.6 ps at SS (run revb_eco_draft1, own
# extraction), with 369 ps of setup slack at SS. A delay cell of about
# 100 ps at SS sits ahead of its D pin.
set narrow_delayed [eco_cell eco_rate_narrow_hold HB4xp67_ASAP7_75t_L [list A $narrow_s1] Y $h_x_driver]
eco_move_pin [$narrow_s2 findITerm D] $narrow_delayed

# REGISTER NAMES
foreach stage {2 3 4} {
  eco_rename u_front.s${stage}_coarse_x u_front.s${stage}_rate_coarse
  eco_rename u_front.s${stage}_coarse_y u_front.s${stage}_rate_narrow
}

puts "ECO: [llength $new_insts] new cells"
foreach inst $new_insts {
  puts "ECO: new [$inst getName] [[$inst getMaster] getName]"
}

# PLACEMENT
# Fill and decap cells within 3 um of each new cell, in its row and the
# rows beside it, make room for it. Every other cell is locked, so only new cells move.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr { int(3 * $dbu) }]
set reach_y [expr { int(0.3 * $dbu) }]
set cleared 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach other [$block getInsts] {
    if { [[$other getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    lassign [$other getLocation] ox oy
    if { abs($ox - $x) <= $reach_x && abs($oy - $y) <= $reach_y } {
      odb::dbInst_destroy $other
      incr cleared
    }
  }
}
puts "ECO: $cleared fill and decap cells removed"

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 5}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO: placed %s at %.3f %.3f" [$inst getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# A dry run stops before routing, with the edits placed.
if { [info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) ne "" } {
  puts "ECO: dry run, [llength $new_insts] new cells, [llength [lsort -unique $touched_nets]] nets to route again"
  exit
}

# ROUTING
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# With ECO_REROUTE_ALL every signal and clock net loses its wires once the
# incremental global route is done, so it keeps its global route and only
# the detailed router routes it again. Without it, only the touched nets are
# routed, and every net again after DRT-1231 (route_retry.tcl).
source [file join [file dirname [info script]] route_retry.tcl]
if { [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) ne "" } {
  remove_signal_wires $block
} else {
  puts "ECO: [llength [lsort -unique $touched_nets]] touched nets are routed again in detail"
}
detailed_route_with_retry $block $::env(ECO_OUT)/functional_eco_drc.rpt
check_antennas -report_file $::env(ECO_OUT)/functional_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 965 "ECO: the design has unrouted nets"
}

write_db $::env(ECO_OUT)/5_route.odb
write_verilog $::env(ECO_OUT)/5_route.v
puts "ECO: wrote $::env(ECO_OUT)/5_route.odb"
