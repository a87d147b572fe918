# NETS ACROSS THE BANK COLUMN
# Geometry of the bank column and of the nets that cross it, shared by the
# global-route stage (pre_grt.tcl) and the post-route ECO stage
# (eco_final.tcl). No row lies between or over the banks, so such a net
# cannot be repeated midway.

proc bank_column {block} {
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
    if {$x0 eq ""} {
        utl::error FLW 951 "No tfu_bank instance"
    }
    return [list $x0 $x1]
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# -1 west of the column, 1 east of it, 0 over it
proc column_side {x column} {
    lassign $column x0 x1
    if {$x < $x0} {
        return -1
    }
    if {$x > $x1} {
        return 1
    }
    return 0
}

# Loads of a net on the other side of the column from its driver
proc crossing_loads {net column} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        return {}
    }
    set side [column_side [iterm_x $driver] $column]
    if {$side == 0} {
        return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        if {[column_side [iterm_x $iterm] $column] == -$side} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Signal nets with a load on the other side of the column from the driver,
# by name, so that a later edit may replace the net objects
proc crossing_net_names {block column} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [crossing_loads $net $column]] > 0} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Three times each routing layer's spacing, M2 to M7, as create_ndr takes it.
proc triple_spacing {} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set rule {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
      lappend rule [$layer getName] [format %.3f [expr {3.0 * [$layer getSpacing] / $dbu}]]
    }
  }
  return $rule
}
