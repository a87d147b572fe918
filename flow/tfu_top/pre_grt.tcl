# SLEW MARGIN
# The stage's design repair works to GRT_SLEW_MARGIN percent under the
# 320 ps limit, since the routed nets came out slower than their global
# routes (run signoff_top_next_slew). Placement keeps the stock margin.
if {[env_var_exists_and_non_empty GRT_SLEW_MARGIN]} {
    set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}
if {[env_var_exists_and_non_empty GRT_CAP_MARGIN]} {
    set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)
}

# LEGALISATION OVER THE BANK COLUMN
# The stage's design repair can put a wire repeater midway on a net across
# the bank column, where no row lies, and the legaliser's stock window of
# 500 sites by 100 rows does not reach the column's edge (DPL-0036 on
# wire13393 in run make_signoff_clean12). A failed legalisation is run once
# more with a window of 2,500 sites by 500 rows, wider than the column.
if {[info commands tfu_stock_detailed_placement] eq ""} {
    rename detailed_placement tfu_stock_detailed_placement
    proc detailed_placement {args} {
        if {[catch {tfu_stock_detailed_placement {*}$args} message]} {
            puts "Legalisation failed ($message); run again with a window of 2500 sites by 500 rows"
            tfu_stock_detailed_placement -max_displacement {2500 500} {*}$args
        }
    }
}

# NETS ACROSS THE BANKS
# No row lies between or over the banks, so a net from one side of the bank
# column to the other cannot be repeated midway. After routing, such nets
# of 170 to 200 um missed the 320 ps slew limit at their far pins (runs
# signoff_top_reva2 and signoff_top_reva3). Each gets a strong buffer beside
# its driver, and a spacing rule when CROSSING_NDR_SPACING gives one (the
# fifth ECO round's triple spacing took the last of them under the limit,
# run top_vt4).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] crossing.tcl]

set column [bank_column $block]
# The spacing rule is optional: with it, the incremental global route after
# repair stopped on congestion over the banks, where each spaced net counted
# 200 tracks of usage against a capacity of 0 (run top_next_g1_grt).
set spaced [env_var_exists_and_non_empty CROSSING_NDR_SPACING]
if {$spaced} {
    create_ndr -name crossing_spaced -spacing $::env(CROSSING_NDR_SPACING)
}
# A clock net across the column takes triple spacing of its own, so that
# its coupling is set here, before the clock tree is balanced and timed,
# and no later spacing of a signal net beside it moves the clock.
create_ndr -name clock_crossing_spaced -spacing [triple_spacing]

# Nets are picked first and edited after, by name, since a buffer insertion
# can replace the net objects of the design.
set picked {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} {
        continue
    }
    set loads [crossing_loads $net $column]
    if {[llength $loads] == 0} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend picked [list [$net getName] $type [$driver getName] $location [lmap iterm $loads {$iterm getName}]]
}

set crossings 0
foreach entry $picked {
    lassign $entry net_name type driver_name location load_names
    # A clock net keeps the tree's buffers and takes the spacing alone.
    if {$type eq "CLOCK"} {
        if {[[$block findNet $net_name] getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr clock_crossing_spaced -net $net_name
            puts "Crossing: clock net $net_name spaced, [llength $load_names] loads across the banks"
        }
        continue
    }
    set load_pins {}
    foreach name $load_names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 952 "Crossing: no pin $name of net $net_name ([string length $name] characters)"
            continue
        }
        lappend load_pins $pin
    }
    if {[llength $load_pins] == 0} {
        utl::warn FLW 953 "Crossing: net $net_name left as it is"
        continue
    }
    insert_buffer -buffer_cell $::env(CROSSING_BUFFER) -net $net_name -load_pins $load_pins \
        -location $location -buffer_name crossing_buffer_$crossings -net_name crossing_net_$crossings
    # With one load pin the new buffer and net take names of their own, so
    # the net is found from a load.
    set crossing_net [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]
    if {$spaced} {
        assign_ndr -ndr crossing_spaced -net $crossing_net
    }
    puts "Crossing: $net_name from $driver_name, [llength $load_names] loads across the banks, now on $crossing_net"
    incr crossings
}
puts "Crossing: $crossings nets across the bank column"
if {$crossings > 0} {
    detailed_placement
}

# CLOCK BALANCE
# A first global route gives the clock nets' wires. The balanced tree is
# then routed again by the stage's own global route.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

# The port budgets count from the register nearest the registers' mean
# arrival when the SDC is read, so it is read again on the balanced tree.
# The estimate from placement also clears the removed buffers' nets from the
# global-route estimate, which repair_design otherwise stops on (EST-0104).
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC_PATH)
