# SRAM CLOCKS
# The tree builder would put the two SRAMs on the macro tree with the banks,
# far ahead of the top's flops. Take them off the clock during the build;
# post_cts.tcl hangs each on the nearest leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram7_* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend ::sram_clock_pins $pin
        $pin disconnect
    }
}

# BANK CLOCKS
# With the banks on the tree, the builder puts them on one macro tree with
# the 53 clock gates, balances it to the banks' internal insertion delay and
# then delays the whole register tree to match: the gates came out up to
# 250 ps early (runs/tfu_top.rst). The banks come off the clock during the
# build; post_cts.tcl gives each its own buffer chain from the clock port.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tfu_bank"} {
        set pin [$inst findITerm core_clk]
        lappend ::bank_clock_pins $pin
        $pin disconnect
    }
}

# CLOCK TREE BY STRIP
# With one tree over both strips, the builder put the tree's centre and its
# branch points over the bank column, and legalisation moved them all to the
# column's east edge (x = 224.4 um): a west leaf got its clock from the port
# on the west edge through the east edge and back across the column. At SS
# the west strip's registers came out at 530 to 580 ps and those in the
# east strip's south end at 381 to 405 ps, against a mean of 478 ps (run
# signoff_top_next_slew). With CTS_STRIP_ROOTS set, every clock sink of
# core_clk (ungated registers and clock gates) hangs on a root buffer of its
# strip, placed at the sinks' centroid, so that the builder draws one tree
# within each strip; post_cts.tcl then balances the two roots.
proc strip_bank_column {block} {
    set x0 ""
    set x1 ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tfu_bank"} {
            continue
        }
        set box [$inst getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} {
            set x0 [$box xMin]
        }
        if {$x1 eq "" || [$box xMax] > $x1} {
            set x1 [$box xMax]
        }
    }
    return [list $x0 $x1]
}

proc is_strip_sink {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern {SDFH* DFF* ICG*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Clock sinks on the core_clk port's own net, by strip
proc strip_sinks {block column} {
    lassign $column x0 x1
    set sides {west {} east {}}
    set port_net [[$block findBTerm core_clk] getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_strip_sink $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set side [expr {$x < ($x0 + $x1) / 2 ? "west" : "east"}]
        dict lappend sides $side $iterm
    }
    return $sides
}

proc strip_root {block side iterms} {
    set sum_x 0.0
    set sum_y 0.0
    set gates 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr gates
        }
    }
    set count [llength $iterms]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master strip_clock_$side]
    set net [odb::dbNet_create $block core_clk_$side]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$block findBTerm core_clk] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $buffer setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    puts [format "Strip root: %s, %d sinks (%d clock gates), at (%.1f, %.1f) um" $side $count $gates \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# EAST TRUNK
# With both strip roots on the port's net, the builder drew a two-sink
# H-tree whose centre lay over the banks, so the west root's clock crossed
# the column twice (run top_strip_h2). The east root now hangs on a trunk
# of its own, with a buffer at each edge of the column at the port's
# height, since no row lies over the banks; the port's net then has both of
# its sinks in the west strip.
proc place_buffer {block name x y} {
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc east_trunk {block column} {
    lassign $column x0 x1
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm core_clk] getNet]
    set port_box [[$block findBTerm core_clk] getBBox]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set root [$block findInst strip_clock_east]
    set input [$root findITerm A]
    set west_edge [place_buffer $block strip_trunk_0 [expr {$x0 - 6 * $dbu}] $y]
    set east_edge [place_buffer $block strip_trunk_1 [expr {$x1 + 2 * $dbu}] $y]
    set net_0 [odb::dbNet_create $block core_clk_trunk_0]
    set net_1 [odb::dbNet_create $block core_clk_trunk_1]
    $net_0 setSigType CLOCK
    $net_1 setSigType CLOCK
    [$west_edge findITerm A] connect $port_net
    [$west_edge findITerm Y] connect $net_0
    [$east_edge findITerm A] connect $net_0
    [$east_edge findITerm Y] connect $net_1
    $input disconnect
    $input connect $net_1
    puts "Strip trunk: core_clk to strip_clock_east through strip_trunk_0 and strip_trunk_1"
}

# CLOCK GATES
# A gate drives the root of its subtree, which the builder puts at the
# centre of the gate's registers. ICGx1 took 118 ps and gave 274 ps of slew
# into 17.6 fF there (run top_strip_h2), and the gates' enables then had
# that much less time. Gates with CTS_GATE_MIN_SINKS registers or more take
# CTS_GATE_CELL.
proc size_clock_gates {block} {
    set master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
    set sized 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] - 1 < $::env(CTS_GATE_MIN_SINKS)} {
            continue
        }
        $inst swapMaster $master
        incr sized
    }
    puts "Clock gates: $sized take $::env(CTS_GATE_CELL)"
}

if {[env_var_exists_and_non_empty CTS_STRIP_ROOTS] && $::env(CTS_STRIP_ROOTS)} {
    set strip_block [ord::get_db_block]
    set strip_column [strip_bank_column $strip_block]
    dict for {side iterms} [strip_sinks $strip_block $strip_column] {
        if {[llength $iterms] > 0} {
            strip_root $strip_block $side $iterms
        }
    }
    east_trunk $strip_block $strip_column
    if {[env_var_exists_and_non_empty CTS_GATE_CELL]} {
        size_clock_gates $strip_block
    }
    global_connect
    detailed_placement
}
