# CLOCK BALANCE ON GLOBAL ROUTES
# After detailed routing the tree's groups came out up to 160 ps apart, where
# the estimate after the tree build had them within 60 ps (run top_final1):
# gates behind delay chains and long trunk wires routed slower than the
# placement estimate. Their arrivals are read here from a global route of the
# whole design. Each group whose mean is off the mean of all core_clk
# registers by more than CLOCK_BALANCE_TOLERANCE_PS has its clock input moved
# to the nearby net of the ungated network whose arrival puts it nearest the
# mean: clock gates, leaf buffers that drive registers only, each SRAM's
# clock pin, and each port register, whose arrival the sign-off holds near
# the registers' mean. Buffers left without loads are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE_PS)
set port_tolerance $::env(CLOCK_BALANCE_PORT_TOLERANCE_PS)
set radius $::env(CLOCK_BALANCE_RADIUS_UM)
# A port register moved alone hangs at the end of a stub from its new net;
# at 60 um such a stub gave 97.8 ps of clock slew at TT against the 60 ps
# limit (breq_addr[25], run signoff_top_next_slew).
set port_radius $radius
if {[env_var_exists_and_non_empty CLOCK_BALANCE_PORT_RADIUS_UM]} {
    set port_radius $::env(CLOCK_BALANCE_PORT_RADIUS_UM)
}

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
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $iterm
        } elseif {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[register_sinks $output]
            }
        }
    }
    return $found
}

# Slow-corner clock arrival in ps, midway between early and late
proc core_arrival {iterm} {
    set pin [get_pins [$iterm getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found core_clk slow]} {
        return ""
    }
    return [expr {[dict get $found core_clk slow] * 1e12}]
}

proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [core_arrival $iterm]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

# Buffers of the ungated core_clk network, from the port through buffers
# only. The banks' own chains are left out, since post_cts.tcl balances them
# to the banks' views.
proc ungated_clock_buffers {block} {
    set found {}
    set nets [list [[$block findBTerm core_clk] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst]} {
                continue
            }
            if {[string match u_bank* [$inst getName]] || [string match bank_clock* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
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

# Registers whose D pin is fed from a core_clk input port, or whose output
# reaches a core_clk output port, through at most one buffer
proc port_registers {block} {
    set found [dict create]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {[string match h* $name] || [string match scan_* $name] || $name eq "test_mode"} {
            continue
        }
        set bterm [$block findBTerm $name]
        set nets [list [$bterm getNet]]
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            lappend nets [[[$driver getInst] findITerm A] getNet]
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[is_register $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
                    dict set found [$inst getName] [$inst findITerm CLK]
                }
            }
        }
    }
    return $found
}

proc clock_groups {block candidates} {
    set groups {}
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
            if {[llength $sinks] > 0 && [core_arrival [lindex $sinks 0]] ne ""} {
                lappend groups [list [$inst findITerm CLK] $sinks gate]
            }
        } elseif {[string match fakeram7_* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm clk]
            lappend groups [list $iterm [list $iterm] sram]
        }
    }
    foreach entry $candidates {
        lassign $entry buffer net arrival
        set others 0
        set direct {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_register [$iterm getInst]]} {
                lappend direct $iterm
            } else {
                incr others
            }
        }
        if {$others == 0 && [llength $direct] > 0} {
            lappend groups [list [$buffer findITerm A] $direct leaf]
        }
    }
    return $groups
}

sta::find_timing_cmd 1
set arrivals {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        set arrival [core_arrival [$inst findITerm CLK]]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
}
# The target is the registers' mean, which the sign-off holds the port
# registers to.
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
}
set target [expr {$total / [llength $arrivals]}]
puts [format "Clock balance: %d core_clk registers, mean %.1f ps, from %.1f to %.1f ps" \
    [llength $arrivals] $target [lindex $arrivals 0] [lindex $arrivals end]]

set candidates {}
foreach buffer [ungated_clock_buffers $block] {
    set output [$buffer findITerm Y]
    set arrival [core_arrival $output]
    if {[$output getNet] ne "NULL" && $arrival ne ""} {
        lappend candidates [list $buffer [$output getNet] $arrival]
    }
}
puts "Clock balance: [llength $candidates] buffers in the ungated network"

# Port registers on their own, after the groups, with their own tolerance
set off {}
foreach group [clock_groups $block $candidates] {
    lassign $group pin sinks kind
    set mean [mean_arrival $sinks]
    set shift [expr {$mean - $target}]
    if {abs($shift) > $tolerance} {
        lappend off [list $pin $sinks $mean $shift [expr {abs($shift)}] $radius]
    }
}
dict for {name pin} [port_registers $block] {
    set mean [core_arrival $pin]
    if {$mean eq ""} {
        continue
    }
    set shift [expr {$mean - $target}]
    if {abs($shift) > $port_tolerance} {
        lappend off [list $pin [list $pin] $mean $shift [expr {abs($shift)}] $port_radius]
    }
}

# Groups furthest off go first. A buffer whose net took a moved group stays
# where it is, a moved buffer's net takes no group, and a net takes at most
# two groups, so that no move is counted twice and no net is loaded much
# beyond its measured arrival. Wire to the new net is taken as 0.1 ps/um.
set off [lsort -real -decreasing -index 4 $off]
set anchored [dict create]
set moved [dict create]
set taken [dict create]
set balance_moves 0
foreach group $off {
    lassign $group pin sinks mean shift size group_radius
    set inst [$pin getInst]
    if {[dict exists $anchored [$inst getName]]} {
        continue
    }
    set before [core_arrival $pin]
    set needed [expr {$before - $shift}]
    set old_net [$pin getNet]
    set best ""
    set best_error [expr {abs($shift)}]
    foreach entry $candidates {
        lassign $entry buffer net arrival
        if {$net eq $old_net || $buffer eq $inst || [dict exists $moved [$buffer getName]]} {
            continue
        }
        if {[dict exists $taken [$buffer getName]] && [dict get $taken [$buffer getName]] >= 2} {
            continue
        }
        set distance [distance_um $buffer $pin $dbu]
        if {$distance > $group_radius} {
            continue
        }
        set error [expr {abs($arrival + 0.1 * $distance - $needed)}]
        if {$error < $best_error} {
            set best $entry
            set best_error $error
        }
    }
    if {$best eq "" || $best_error > abs($shift) - 5.0} {
        puts [format "Clock balance: %s (%d registers at %.1f ps) has no better net within %.0f um" \
            [$pin getName] [llength $sinks] $mean $group_radius]
        continue
    }
    lassign $best buffer net arrival
    dict set anchored [$buffer getName] 1
    dict set moved [$inst getName] 1
    dict incr taken [$buffer getName]
    $pin disconnect
    $pin connect $net
    incr balance_moves
    puts [format "Clock balance: %s (%d registers at %.1f ps) from %s (%.1f ps) to %s (%.1f ps)" \
        [$pin getName] [llength $sinks] $mean [$old_net getName] $before [$net getName] $arrival]
}

set removed 1
set removed_count 0
while {$removed} {
    set removed 0
    foreach buffer [ungated_clock_buffers $block] {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
            continue
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed_count
        set removed 1
    }
}
puts "Clock balance: $balance_moves groups moved, $removed_count unloaded clock buffers removed"
