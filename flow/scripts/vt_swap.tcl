# Threshold-voltage swap on a routed database, in a session of one corner.
# A cell and its SLVT, LVT and RVT twins share one footprint and one pin
# layout, so a swap keeps every route, and the extraction stays valid.
#
# VT_SWAP_MODE setup: at the session's corner (the slow one), the cell of
#   the largest stage delay on the worst path takes its next faster twin,
#   until the worst setup slack reaches VT_SWAP_MARGIN_PS or no cell on the
#   path can be swapped. A swap that does not improve its path's slack is
#   undone.
# VT_SWAP_MODE apply: the swaps of VT_SWAP_APPLY are made on VT_SWAP_ODB,
#   untimed, and the database is written to VT_SWAP_OUT.
# VT_SWAP_MODE hold: at the session's corner (the fast one), the swaps of
#   VT_SWAP_APPLY are made and every swapped cell on a path that misses hold
#   by less than VT_SWAP_HOLD_MARGIN_PS is written to VT_SWAP_KEEP_OUT, for
#   the next setup session to leave alone.
#
#   With VT_SWAP_HOLD_FIX_PS set, cells on paths that miss hold take their
#   slower twins (VT_SWAP_HOLD_OUT) and are kept from later setup sessions.
# VT_SWAP_APPLY: swaps to make first, one "instance master" a line.
# VT_SWAP_KEEP: instances never to swap, one a line.
# VT_SWAP_LIST: every swap the session holds at its end is written here.
# VT_SWAP_OUT: if set, the database with the swaps is written here.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 980 "VT swap: one corner a session, not '$::env(CORNERS)'"
}
read_db $::env(VT_SWAP_ODB)
set ::clock_tree_built 1
# The extraction comes before the constraints: the port budgets take as
# reference the register nearest the mean clock arrival when the SDC is
# read, and without wires that was a register 42 ps later at FF than the
# one sign-off takes. The mode apply times nothing.
if { $::env(VT_SWAP_MODE) ne "apply" } {
  if { ![file exists $::env(VT_SWAP_SPEF)] } {
    utl::error FLW 981 "VT swap: no parasitics at $::env(VT_SWAP_SPEF)"
  }
  read_spef $::env(VT_SWAP_SPEF)
  read_sdc $::env(VT_SWAP_SDC)
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]

# The faster twins, slowest first: RVT, LVT, SLVT.
set vt_order {R L SL}

proc read_lines {path} {
  set lines {}
  if { $path eq "" } {
    return $lines
  }
  set f [open $path]
  while { [gets $f line] >= 0 } {
    if { [string trim $line] ne "" } {
      lappend lines [string trim $line]
    }
  }
  close $f
  return $lines
}

proc env_or_empty {name} {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return ""
}

# Master name split into base and flavour: NAND2x1p5_ASAP7_75t_L -> NAND2x1p5 L
proc vt_of {master} {
  if { [regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt] } {
    return [list $base $vt]
  }
  return {}
}

proc faster_twin {master} {
  set split [vt_of $master]
  if { $split eq {} } {
    return ""
  }
  lassign $split base vt
  set index [lsearch -exact $::vt_order $vt]
  if { $index < 0 || $index == [llength $::vt_order] - 1 } {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex $::vt_order [expr { $index + 1 }]]
  if { [get_lib_cells -quiet $twin] eq "" } {
    return ""
  }
  return $twin
}

proc slower_twin {master} {
  set split [vt_of $master]
  if { $split eq {} } {
    return ""
  }
  lassign $split base vt
  set index [lsearch -exact $::vt_order $vt]
  if { $index <= 0 } {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex $::vt_order [expr { $index - 1 }]]
  if { [get_lib_cells -quiet $twin] eq "" } {
    return ""
  }
  return $twin
}

# Swaps held by the session: instance -> {original master, current master}
set swaps [dict create]

proc swap_to {inst_name master} {
  set cell [get_cells $inst_name]
  set before [get_property $cell ref_name]
  replace_cell $cell [lindex [get_lib_cells $master] 0]
  if { ![dict exists $::swaps $inst_name] } {
    dict set ::swaps $inst_name [list $before $master]
  } else {
    dict set ::swaps $inst_name [list [lindex [dict get $::swaps $inst_name] 0] $master]
  }
}

proc undo_swap {inst_name master} {
  set cell [get_cells $inst_name]
  replace_cell $cell [lindex [get_lib_cells $master] 0]
  set original [lindex [dict get $::swaps $inst_name] 0]
  if { $original eq $master } {
    dict unset ::swaps $inst_name
  } else {
    dict set ::swaps $inst_name [list $original $master]
  }
}

# Data-path stages of a path end: {instance delay} for each cell whose input
# and output both lie on the path. The clock network is not part of the
# points of a path end, so clock buffers are never chosen.
proc path_stages {path_end} {
  set stages {}
  set previous_pin ""
  set previous_arrival 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous_pin ne "" } {
      set out_cell [get_cells -of_objects $pin]
      set in_cell [get_cells -of_objects $previous_pin]
      if { [get_property $pin direction] eq "output" && [get_full_name $out_cell] eq [get_full_name $in_cell] } {
        lappend stages [list [get_full_name $out_cell] [expr { $arrival - $previous_arrival }]]
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  return $stages
}

proc worst_path_end {skip} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if { [lsearch -exact $skip $endpoint] < 0 } {
      return $path_end
    }
  }
  return ""
}

proc endpoint_slack {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1] 0]
  return [get_property $path_end slack]
}

foreach line [read_lines [env_or_empty VT_SWAP_APPLY]] {
  lassign $line inst_name master
  swap_to $inst_name $master
}
puts "VT swap: [dict size $swaps] swaps applied from the list"
set keep [read_lines [env_or_empty VT_SWAP_KEEP]]

if { $::env(VT_SWAP_MODE) eq "setup" } {
  set margin $::env(VT_SWAP_MARGIN_PS)
  set max_swaps $::env(VT_SWAP_MAX)
  set tried [dict create]
  set stuck {}
  report_worst_slack -max -digits 1
  report_tns -digits 1
  set count 0
  while { $count < $max_swaps } {
    set path_end [worst_path_end $stuck]
    if { $path_end eq "" } {
      break
    }
    set slack [get_property $path_end slack]
    if { $slack >= $margin } {
      break
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set best ""
    set best_delay -1
    foreach stage [path_stages $path_end] {
      lassign $stage inst_name delay
      if { [lsearch -exact $keep $inst_name] >= 0 || [dict exists $tried $inst_name] } {
        continue
      }
      set master [get_property [get_cells $inst_name] ref_name]
      if { [faster_twin $master] eq "" } {
        continue
      }
      if { $delay > $best_delay } {
        set best $inst_name
        set best_delay $delay
      }
    }
    if { $best eq "" } {
      puts [format "VT swap: no cell left to swap on the path to %s (%.1f ps)" $endpoint $slack]
      lappend stuck $endpoint
      continue
    }
    set master [get_property [get_cells $best] ref_name]
    swap_to $best [faster_twin $master]
    set after [endpoint_slack $endpoint]
    if { $after <= $slack } {
      undo_swap $best $master
      dict set tried $best 1
      continue
    }
    incr count
    puts [format "VT swap: %s %s -> %s, %s %.1f -> %.1f ps" $best $master [faster_twin $master] $endpoint $slack $after]
  }
  puts "VT swap: $count swaps made in this session, [dict size $swaps] held in all"
  report_worst_slack -max -digits 1
  report_tns -digits 1
} elseif { $::env(VT_SWAP_MODE) eq "hold" } {
  # A sequential cell keeps its flavour in a hold session, but for a
  # flip-flop under VT_SWAP_HOLD_REGISTERS=1.
  proc hold_keeps_flavour {ref_name} {
    if { [regexp {^(DHL|DLL|ICG)} $ref_name] } {
      return 1
    }
    if { [regexp {^(SDF|DFF)} $ref_name] } {
      return [expr {[env_or_empty VT_SWAP_HOLD_REGISTERS] ne "1"}]
    }
    return 0
  }
  # The flip-flop that launches a path, when it has a slower twin and has
  # not been tried; "" otherwise
  proc launching_register {path_end tried} {
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if { $cell eq "" } {
      return ""
    }
    set name [get_full_name $cell]
    set ref_name [get_property $cell ref_name]
    if { [dict exists $tried $name] || ![regexp {^(SDF|DFF)} $ref_name] || [slower_twin $ref_name] eq "" } {
      return ""
    }
    return $name
  }
  # Paths launched inside a hardened block may have a target of their own
  # (VT_SWAP_BLOCK_HOLD_FIX_PS, blocks named in VT_SWAP_BLOCKS): timed flat
  # at FF, hold from the banks' return registers into u_east.pass_data read
  # 6.8 to 7.8 ps worse than the banks' views gave the top (-5.4 ps flat at
  # u_east.pass_data[116], +2.4 ps in sign-off; run make_signoff_clean9).
  proc block_hold_target {target} {
    set block_target [env_or_empty VT_SWAP_BLOCK_HOLD_FIX_PS]
    return [expr {$block_target eq "" ? $target : $block_target}]
  }
  proc launched_by_block {path_end} {
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if { $cell eq "" } {
      return 0
    }
    return [expr {[lsearch -exact [env_or_empty VT_SWAP_BLOCKS] [get_property $cell ref_name]] >= 0}]
  }
  set margin $::env(VT_SWAP_HOLD_MARGIN_PS)
  report_worst_slack -min -digits 1
  set risky {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell eq "" } {
        continue
      }
      set name [get_full_name $cell]
      if { [dict exists $swaps $name] } {
        lappend risky $name
      }
    }
  }
  set risky [lsort -unique $risky]
  puts "VT swap: [llength $risky] swapped cells on paths under $margin ps of hold slack"

  # Hold misses: the cell of the largest stage delay on the worst hold path
  # takes its next slower twin, until every endpoint meets hold by
  # VT_SWAP_HOLD_FIX_PS or its path has no cell left. Registers keep their
  # flavour, unless VT_SWAP_HOLD_REGISTERS is 1: then a flip-flop that
  # launches the path may take its slower twin too (clock gates and latches
  # never). These swaps are written to VT_SWAP_HOLD_OUT, with those of
  # VT_SWAP_HOLD_IN, and their cells are kept from the next setup session.
  set held [read_lines [env_or_empty VT_SWAP_HOLD_IN]]
  set fixed {}
  if { [env_or_empty VT_SWAP_HOLD_FIX_PS] ne "" } {
    set target $::env(VT_SWAP_HOLD_FIX_PS)
    set block_target [block_hold_target $target]
    set search [expr {max($target, $block_target)}]
    set path_count [expr {$block_target > $target ? 1000 : 200}]
    set tried [dict create]
    set stuck {}
    for { set count 0 } { $count < $::env(VT_SWAP_MAX) } { } {
      set path_end ""
      foreach candidate [find_timing_paths -path_delay min -group_path_count $path_count -endpoint_path_count 1 -slack_max $search] {
        if { [lsearch -exact $stuck [get_full_name [get_property $candidate endpoint]]] >= 0 } {
          continue
        }
        set own_target [expr {[launched_by_block $candidate] ? $block_target : $target}]
        if { [get_property $candidate slack] < $own_target } {
          set path_end $candidate
          break
        }
      }
      if { $path_end eq "" } {
        break
      }
      set slack [get_property $path_end slack]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set best ""
      set best_delay -1
      foreach stage [path_stages $path_end] {
        lassign $stage inst_name delay
        if { [dict exists $tried $inst_name] } {
          continue
        }
        set cell [get_cells $inst_name]
        if { [hold_keeps_flavour [get_property $cell ref_name]] } {
          continue
        }
        if { [slower_twin [get_property $cell ref_name]] eq "" } {
          continue
        }
        if { $delay > $best_delay } {
          set best $inst_name
          set best_delay $delay
        }
      }
      # A path's points begin at the launching flip-flop's output, so the
      # flip-flop is taken from the path's start point. Only a path that
      # misses hold takes it: the slower twin's setup time at its own D is
      # not timed here, and u_front.s4_addr[131], slowed for a hold path at
      # +0.9 ps, missed setup at SS by 13.2 ps (run top_fix3).
      if { $best eq "" && $slack < 0 && [env_or_empty VT_SWAP_HOLD_REGISTERS] eq "1" } {
        set best [launching_register $path_end $tried]
      }
      if { $best eq "" } {
        puts [format "VT swap: no cell left to slow on the hold path to %s (%.1f ps)" $endpoint $slack]
        lappend stuck $endpoint
        continue
      }
      set master [get_property [get_cells $best] ref_name]
      swap_to $best [slower_twin $master]
      set path_after [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
      set after [get_property $path_after slack]
      if { $after <= $slack } {
        undo_swap $best $master
        dict set tried $best 1
        continue
      }
      incr count
      lappend fixed $best
      puts [format "VT swap: hold %s %s -> %s, %s %.1f -> %.1f ps" $best $master [slower_twin $master] $endpoint $slack $after]
    }
    puts "VT swap: [llength [lsort -unique $fixed]] cells slowed for hold"
  }
  set f [open $::env(VT_SWAP_HOLD_OUT) w]
  set written {}
  foreach line $held {
    set name [lindex $line 0]
    if { [lsearch -exact $fixed $name] < 0 } {
      puts $f $line
      lappend written $name
    }
  }
  foreach name [lsort -unique $fixed] {
    puts $f "$name [lindex [dict get $swaps $name] 1]"
    lappend written $name
  }
  close $f

  set f [open $::env(VT_SWAP_KEEP_OUT) w]
  foreach name [lsort -unique [concat $keep $risky $written]] {
    puts $f $name
  }
  close $f
} elseif { $::env(VT_SWAP_MODE) ne "apply" } {
  utl::error FLW 982 "VT swap: unknown mode '$::env(VT_SWAP_MODE)'"
}

if { $::env(VT_SWAP_MODE) ne "apply" } {
  report_worst_slack -min -digits 1
}
if { [env_or_empty VT_SWAP_LIST] ne "" } {
  set f [open $::env(VT_SWAP_LIST) w]
  dict for {inst_name masters} $swaps {
    puts $f "$inst_name [lindex $masters 1]"
  }
  close $f
}
if { [env_or_empty VT_SWAP_OUT] ne "" } {
  write_db $::env(VT_SWAP_OUT)
  puts "VT swap: wrote $::env(VT_SWAP_OUT)"
}
