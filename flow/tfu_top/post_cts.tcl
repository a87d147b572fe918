# SRAM CLOCKS
# A leaf qualifies only if its buffers lead back to the core_clk port with no
# clock gate between, since the SRAMs must see every edge.
proc ungated_core_leaf {net} {
    for {set level 0} {$level < 40} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "core_clk"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc nearest_leaf_net {pin} {
    lassign [[$pin getInst] getLocation] x y
    set best NULL
    set best_distance 0
    set checked [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set name [$net getName]
        if {![dict exists $checked $name]} {
            dict set checked $name [ungated_core_leaf $net]
        }
        if {![dict get $checked $name]} {
            continue
        }
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 941 "No ungated core_clk leaf for [[$pin getInst] getName]"
    }
    return $best
}

foreach pin $::sram_clock_pins {
    set net [nearest_leaf_net $pin]
    $pin connect $net
    puts "SRAM clock: [[$pin getInst] getName] on [$net getName], driver [[[$net getFirstOutput] getInst] getName]"
}

# BANK CLOCKS
# One buffer at the clock port drives a trunk to a buffer beside each bank's
# clock pin. Delay stages are then added ahead of each bank until its internal
# registers (pin arrival plus the middle of the view's clock tree path) reach
# the mean latency of the top's registers at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc place_beside {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc pin_centre {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set root [odb::dbInst_create $block $clock_buffer bank_clock_root]
set trunk [odb::dbNet_create $block bank_clock_trunk]
$trunk setSigType CLOCK
[$root findITerm A] connect [$port getNet]
[$root findITerm Y] connect $trunk
place_beside $root [expr {[$port_box xMax] + 2 * $dbu}] [$port_box yMin]

foreach pin $::bank_clock_pins {
    set bank [[$pin getInst] getName]
    set buffer [odb::dbInst_create $block $clock_buffer ${bank}_clock_buffer]
    set net [odb::dbNet_create $block ${bank}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [pin_centre $pin] x y
    place_beside $buffer [expr {$x - 4 * $dbu}] $y
}
global_connect

# The view's clock tree path of the core_clk pin, rise, in ps: {min max}.
proc view_insertion {lib_file} {
    set text [read [open $lib_file]]
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
            utl::error FLW 942 "No $kind in $lib_file"
        }
        lappend found $value
    }
    return $found
}

# Clock arrival at a pin at the slow corner, midway between early and late,
# as the SDC's helper measures the registers.
proc slow_arrival {pin_name} {
    sta::find_timing_cmd 1
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found core_clk slow]} {
        utl::error FLW 943 "No slow-corner clock arrival at $pin_name"
    }
    return [sta::time_sta_ui [dict get $found core_clk slow]]
}

set bank_lib [lsearch -inline $::env(SLOW_LIB_FILES) *tfu_bank_slow.lib]
lassign [view_insertion $bank_lib] view_min view_max
set bank_internal [expr {($view_min + $view_max) / 2.0}]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
estimate_parasitics -placement

# REGISTER TREE DELAY
# The builder balances the clock gates' subtrees against the ungated
# registers with a chain of delay buffers ahead of the register tree's root
# buffer. It balances to the latest gated subtree, so the ungated registers
# came out up to 90 ps after the gated ones (runs/tfu_top.rst). The chain is
# cut from its end until the ungated registers' mean reaches the gated
# registers' mean.
# Where a register's clock comes from: its strip root (strip_clock_west or
# strip_clock_east, or "port" without strip roots) and whether a clock gate
# lies between.
proc clock_origin {net} {
    set gated 0
    for {set level 0} {$level < 80} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list port $gated]
        }
        set inst [$driver getInst]
        if {[string match strip_clock_* [$inst getName]]} {
            return [list [$inst getName] $gated]
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [$inst getName] $gated]
        }
    }
    return [list "" $gated]
}

# Slow-corner mean arrival of the core_clk registers of one origin, gated
# and ungated: {gated_mean ungated_mean gated_count ungated_count}
proc register_means {origin} {
    sta::find_timing_cmd 1
    set sums {gated 0.0 ungated 0.0}
    set counts {gated 0 ungated 0}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        if {![dict exists $corners slow]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [clock_origin [$iterm getNet]] root gated
        if {$root ne $origin} {
            continue
        }
        set kind [expr {$gated ? "gated" : "ungated"}]
        dict set sums $kind [expr {[dict get $sums $kind] + [dict get $corners slow] * 1e12}]
        dict incr counts $kind
    }
    return [list [expr {[dict get $sums gated] / max(1, [dict get $counts gated])}] \
        [expr {[dict get $sums ungated] / max(1, [dict get $counts ungated])}] \
        [dict get $counts gated] [dict get $counts ungated]]
}

proc all_register_mean {origin} {
    lassign [register_means $origin] gated_mean ungated_mean gated_count ungated_count
    set count [expr {$gated_count + $ungated_count}]
    return [expr {($gated_mean * $gated_count + $ungated_mean * $ungated_count) / max(1, $count)}]
}

# The builder's delay buffers ahead of a register tree's root, nearest first
proc delay_chain {root} {
    set chain {}
    set net [[$root findITerm A] getNet]
    while {true} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
            break
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

proc remove_buffer {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach load [$output_net getITerms] {
        if {[$load getInst] ne $buffer} {
            $load disconnect
            $load connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

# Register trees: the builder names each root clkbuf_regs_0_<clock>, with a
# suffix where a clock has several; each is cut against the gated registers
# of its own origin (the port, or its strip root).
set register_trees {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_regs_* [$inst getName]]} {
        continue
    }
    set origin [lindex [clock_origin [[$inst findITerm Y] getNet]] 0]
    if {$origin eq "port" || [string match strip_clock_* $origin]} {
        lappend register_trees [list $origin $inst]
    }
}
foreach entry $register_trees {
    lassign $entry origin register_root
    set chain [delay_chain $register_root]
    lassign [register_means $origin] gated_mean ungated_mean gated_count ungated_count
    puts [format "Register tree %s: %d delay buffers ahead of its root; gated registers %d at %.1f ps, ungated %d at %.1f ps" \
        [$register_root getName] [llength $chain] $gated_count $gated_mean $ungated_count $ungated_mean]
    set removed 0
    foreach buffer $chain {
        if {$gated_count == 0 || $ungated_mean <= $gated_mean} {
            break
        }
        remove_buffer $buffer
        incr removed
        estimate_parasitics -placement
        lassign [register_means $origin] gated_mean ungated_mean
    }
    puts [format "Register tree %s: %d delay buffers removed; gated at %.1f ps, ungated at %.1f ps" \
        [$register_root getName] $removed $gated_mean $ungated_mean]
}

# STRIP BALANCE
# The earlier strip root gets delay stages on its input, beside it, while
# the gap between the strips' register means is over half a stage.
proc strip_balance {block} {
    set west [$block findInst strip_clock_west]
    set east [$block findInst strip_clock_east]
    if {$west eq "NULL" || $east eq "NULL"} {
        return
    }
    set means [dict create west [all_register_mean strip_clock_west] east [all_register_mean strip_clock_east]]
    puts [format "Strip balance: west registers at %.1f ps, east at %.1f ps" [dict get $means west] [dict get $means east]]
    set stage_delay 22.0
    set dbu [$block getDbUnitsPerMicron]
    for {set stage 0} {$stage < 16} {incr stage} {
        set early [expr {[dict get $means west] < [dict get $means east] ? "west" : "east"}]
        set late [expr {$early eq "west" ? "east" : "west"}]
        set gap [expr {[dict get $means $late] - [dict get $means $early]}]
        if {$gap < $stage_delay / 2.0} {
            break
        }
        set root [$block findInst strip_clock_$early]
        lassign [$root getLocation] x y
        set input [[$root findITerm A] getNet]
        insert_buffer -net [$input getName] -load_pins [get_pins strip_clock_$early/A] \
            -buffer_cell BUFx12_ASAP7_75t_L \
            -location [list [expr {double($x) / $dbu - 2}] [expr {double($y) / $dbu}]] \
            -buffer_name strip_delay_${early}_$stage -net_name core_clk_${early}_delay_$stage
        estimate_parasitics -placement
        set before [dict get $means $early]
        dict set means $early [all_register_mean strip_clock_$early]
        set stage_delay [expr {max(5.0, [dict get $means $early] - $before)}]
        puts [format "Strip balance: stage %d ahead of the %s root, %s registers now at %.1f ps" \
            $stage $early $early [dict get $means $early]]
    }
}
strip_balance $block

set register_mean [mean_clock_arrival core_clk slow]
puts [format "Bank clocks: top register mean %.1f ps, bank internal %.1f ps (view %.1f to %.1f)" \
    $register_mean $bank_internal $view_min $view_max]

# With one tree per strip the registers sit near 800 ps at SS, and 12
# stages left the banks about 50 ps short (run top_strip_h2).
set max_delay_stages 16
foreach pin $::bank_clock_pins {
    set bank [[$pin getInst] getName]
    lassign [pin_centre $pin] x y
    set location [list [expr {double($x) / $dbu - 6}] [expr {double($y) / $dbu}]]
    set stages 0
    set arrival [slow_arrival $bank/core_clk]
    # A stage is added while the gap to the mean is over half a stage.
    set stage_delay 22.0
    while {$stages < $max_delay_stages} {
        if {$register_mean - ($arrival + $bank_internal) < $stage_delay / 2.0} {
            break
        }
        insert_buffer -net [[$pin getNet] getName] -load_pins [get_pins $bank/core_clk] \
            -buffer_cell BUFx12_ASAP7_75t_L -location $location \
            -buffer_name ${bank}_clock_delay_$stages -net_name ${bank}_clock
        estimate_parasitics -placement
        set later [slow_arrival $bank/core_clk]
        set stage_delay [expr {$later - $arrival}]
        set arrival $later
        incr stages
    }
    puts [format "Bank clock: %s/core_clk at %.1f ps behind %d delay stages, internal registers at %.1f ps" \
        $bank $arrival $stages [expr {$arrival + $bank_internal}]]
}

# TIMING REPAIR
# The steps of flow/scripts/post_cts.tcl, with a larger buffer allowance.
# At the default of 20% of the instances hold repair stopped (RSZ-0060)
# after 7,965 buffers. The SDC was read above, once, since its port budgets
# reference register pins.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
