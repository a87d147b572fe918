#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

# PLACEMENT GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Every position below is a whole number of sites across and rows up.
# The core margin of 8 rows leaves the pin layers room to reach the first
# cells next to the die edge.
CORE_MARGIN = 8 * ROW_HEIGHT

# Channels between the banks carry no cells, only the top's M7 and the
# M8/M9 mesh above them, plus the few west-to-east signals that cross on
# M4 and M6. 20 rows (5.4 um) give about 110 M4 and 80 M6 tracks, well
# under the specification's 12 um cap. The row halo of half a channel
# removes every row inside it.
CHANNEL = 20 * ROW_HEIGHT
MACRO_HALO = 2.16

# West strip: the descriptor cache (33.25 um wide) stands against the west
# edge with its pins turned east, a 2 um halo, and a band of about 15 um for
# S1 to S4 and the SRAM-input hold buffers between it and the bank column.
# S0 sits between the two SRAMs, next to the request pins.
WEST_LOGIC_BAND = 15.0

# East strip: the four 262-bit returns leave the banks' east edges on M4 and
# run north and south to the middle of the strip, where the return crossbar
# writes them into the 12-beat release buffer. At 25 um the east unit's own
# wiring (12 x 258-bit entries, their 12:1 read and the crossbar) filled the
# vertical tracks, and global route spilled the returns over the banks (run
# top_grt1). At 50 um the east unit sits at about half that density.
EAST_STRIP = 50.0

# North strip: L2 request registers, fill arbiter and the registered fill
# beat (about 330 flops, 150 um2). South strip: AHB-Lite slave and both
# wrapper FIFOs (about 400 flops, 200 um2); the configuration registers
# settle next to the front end, which takes their 256-bit descriptor. 30 rows
# each give about 2,000 um2 across the full width. The first placement with
# 60 rows left both strips nearly empty.
NORTH_STRIP = 30 * ROW_HEIGHT
SOUTH_STRIP = 30 * ROW_HEIGHT

# Registers of the east unit are held to the middle of the east strip while
# the cells are spread. Left free, the placer pulled the stamp FIFO to the
# west strip next to fe_accept, and the due compare crossed the die three
# times in one cycle (-113 ps); fenced over the whole strip, the release
# buffer spread over 330 um and its head select took 400 ps of buffering.
# The region holds the unit's gates as well as its registers: with the
# registers alone, the gates spread into the north and south strips, pulled
# the registers into two clusters at the region's ends, and their vertical
# wiring overflowed global route (run top_grt2).
# The middle 60% of the column holds the east unit's 3,500 um2.
# The placer subtracts the whole die's tap area from a region's room, so the
# region is kept well above twice the cells it holds.
EAST_UNIT = ["u_east.*", "east_*", "tex_*", "bret_pop*"]
EAST_UNIT_HALF = 0.3

# Pin bands, as half-lengths about the middle of their edge (um).
# West: 132 request pins at 0.3 um on M4, the core clock and reset.
WEST_PIN_HALF = 22.0
# East: 260 texel pins at 0.3 um on M4.
EAST_PIN_HALF = 40.0
# Each SRAM keeps this gap to the west pin band, so that S0 fits between them.
SRAM_GAP = 24.0


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def lef_size(path, macro):
    """Width and height of MACRO in the LEF at PATH."""
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)
    if not found:
        sys.exit("floorplan.py: no MACRO %s in %s" % (macro, path))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1))
    return float(size.group(1)), float(size.group(2))


def fmt(value):
    return "%.3f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--platform-lef", required=True, help="folder of the fakeram LEFs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bank_w, bank_h = lef_size(args.bank_lef, "tfu_bank")
    rate_w, rate_h = lef_size(os.path.join(args.platform_lef, "fakeram7_256x32.lef"), "fakeram7_256x32")
    desc_w, desc_h = lef_size(os.path.join(args.platform_lef, "fakeram7_64x256.lef"), "fakeram7_64x256")

    # STRIPS AND COLUMN
    west_strip = snap_up(desc_w + MACRO_HALO + WEST_LOGIC_BAND, SITE_WIDTH)
    east_strip = snap_up(EAST_STRIP, SITE_WIDTH)
    column_h = 4 * snap_up(bank_h, ROW_HEIGHT) + 3 * CHANNEL

    core_x0 = CORE_MARGIN
    core_y0 = CORE_MARGIN
    bank_x = core_x0 + west_strip
    core_x1 = snap_up(bank_x + bank_w + MACRO_HALO, SITE_WIDTH) + east_strip
    column_y0 = core_y0 + SOUTH_STRIP
    core_y1 = column_y0 + column_h + NORTH_STRIP
    die_x1 = core_x1 + CORE_MARGIN
    die_y1 = core_y1 + CORE_MARGIN

    bank_pitch = snap_up(bank_h, ROW_HEIGHT) + CHANNEL
    bank_ys = [column_y0 + k * bank_pitch for k in range(4)]
    middle_y = snap_down(column_y0 + column_h / 2, ROW_HEIGHT)

    # SRAMS
    # Both sit against the west core edge, mirrored so that their pins face
    # east: the descriptor cache below the request pins, the rate image above.
    desc_y = snap_down(middle_y - SRAM_GAP - desc_h, ROW_HEIGHT)
    rate_y = snap_up(middle_y + SRAM_GAP, ROW_HEIGHT)

    os.makedirs(args.out, exist_ok=True)

    # DIE AND CORE
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write("export DIE_AREA = 0 0 %s %s\n" % (fmt(die_x1), fmt(die_y1)))
        out.write("export CORE_AREA = %s %s %s %s\n" % (fmt(core_x0), fmt(core_y0), fmt(core_x1), fmt(core_y1)))

    # MACROS
    with open(os.path.join(args.out, "macro_place.tcl"), "w") as out:
        out.write("# Bank %s x %s um, column %s um tall, channels %s um\n\n" % (fmt(bank_w), fmt(bank_h), fmt(column_h), fmt(CHANNEL)))
        out.write(MACRO_TCL_PROCS)
        out.write("\n# BANKS\n")
        out.write("set banks [instances_of tfu_bank 4]\n")
        for index, y in enumerate(bank_ys):
            out.write("place_fixed [lindex $banks %d] %s %s R0\n" % (index, fmt(bank_x), fmt(y)))
        out.write("\n# SRAMS\n")
        out.write("place_fixed [instances_of fakeram7_64x256 1] %s %s MY\n" % (fmt(core_x0), fmt(desc_y)))
        out.write("place_fixed [instances_of fakeram7_256x32 1] %s %s MY\n" % (fmt(core_x0), fmt(rate_y)))
        out.write("\n# CHANNELS\n")
        for k in range(3):
            y0 = bank_ys[k] + snap_up(bank_h, ROW_HEIGHT)
            out.write("hard_blockage %s %s %s %s\n" % (fmt(bank_x - MACRO_HALO), fmt(y0), fmt(bank_x + bank_w + MACRO_HALO), fmt(y0 + CHANNEL)))

    # UNIT REGIONS
    with open(os.path.join(args.out, "macro_place.tcl"), "a") as out:
        out.write("\n# EAST UNIT\n")
        east_half = EAST_UNIT_HALF * column_h
        out.write("unit_region east_unit {%s} %s %s %s %s\n" % (" ".join(EAST_UNIT), fmt(bank_x + bank_w + MACRO_HALO), fmt(middle_y - east_half), fmt(core_x1), fmt(middle_y + east_half)))

    # PINS
    west_band = (middle_y - WEST_PIN_HALF, middle_y + WEST_PIN_HALF)
    east_band = (middle_y - EAST_PIN_HALF, middle_y + EAST_PIN_HALF)
    north_band = (core_x0, bank_x + bank_w / 2)
    south_band = (bank_x, bank_x + bank_w / 2)
    with open(os.path.join(args.out, "io_pins.tcl"), "w") as out:
        out.write(PIN_TCL_PROCS)
        out.write("\n# WEST: requests, core clock and reset\n")
        out.write("pins_on left %s %s {req_* core_clk core_rst_n}\n" % (fmt(west_band[0]), fmt(west_band[1])))
        out.write("\n# EAST: texels\n")
        out.write("pins_on right %s %s {tex_*}\n" % (fmt(east_band[0]), fmt(east_band[1])))
        out.write("\n# NORTH: L2 above the west strip, where the fill bus turns south\n")
        out.write("pins_on top %s %s {l2_*}\n" % (fmt(north_band[0]), fmt(north_band[1])))
        out.write("\n# SOUTH: AHB-Lite and test\n")
        out.write("pins_on bottom %s %s {h* scan_* test_mode}\n" % (fmt(south_band[0]), fmt(south_band[1])))

    print("die %s x %s um, core %s x %s um, bank column at x %s" % (fmt(die_x1), fmt(die_y1), fmt(core_x1 - core_x0), fmt(core_y1 - core_y0), fmt(bank_x)))
    print("macro area %s um2 of %s um2 core" % (fmt(4 * bank_w * bank_h + rate_w * rate_h + desc_w * desc_h), fmt((core_x1 - core_x0) * (core_y1 - core_y0))))


MACRO_TCL_PROCS = """\
proc instances_of {master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc hard_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# A fence that the named registers must stay in. The global placer also keeps
# every other cell out of it (runs top_next_place2 and top_next_e1).
# Flat synthesis names only registers after their module, so the unit's
# gates join it by their fanout: a gate whose outputs reach, through other
# gates, only the unit's registers and the ports named like them.
proc is_sink_cell {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    return [expr {[$master isBlock] || [string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name]}]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# 1 when every endpoint behind INST is in the unit
proc unit_only {inst members patterns} {
    upvar #0 ::unit_memo memo
    set key [$inst getName]
    if {[dict exists $memo $key]} {
        return [dict get $memo $key]
    }
    dict set memo $key 0
    set result 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {![matches_any [$bterm getName] $patterns]} {
                set result 0
            }
        }
        foreach load [$net getITerms] {
            set other [$load getInst]
            if {$other eq $inst || ![$load isInputSignal]} {
                continue
            }
            if {[is_sink_cell $other]} {
                if {![dict exists $members [$other getName]]} {
                    set result 0
                }
            } elseif {![unit_only $other $members $patterns]} {
                set result 0
            }
            if {!$result} {
                break
            }
        }
        if {!$result} {
            break
        }
    }
    dict set memo $key $result
    return $result
}

proc unit_region {name patterns x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[matches_any [$inst getName] $patterns]} {
            $group addInst $inst
            dict set members [$inst getName] 1
        }
    }
    set ::unit_memo [dict create]
    set gates 0
    foreach inst [$block getInsts] {
        if {[dict exists $members [$inst getName]] || [is_sink_cell $inst] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        if {[unit_only $inst $members $patterns]} {
            $group addInst $inst
            incr gates
        }
    }
    puts "Region $name: [dict size $members] named instances, $gates gates by fanout"
}
"""

PIN_TCL_PROCS = """\
proc pins_on {edge low high patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}
"""

if __name__ == "__main__":
    main()
