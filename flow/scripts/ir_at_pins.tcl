# SETTINGS
set odb_file $::env(IR_ODB)
set power_file $::env(IR_POWER)
set supply_volts $::env(IR_SUPPLY_V)
set block_master $::env(IR_BLOCK_MASTER)
set out_dir $::env(IR_OUT)

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# Sign-off solves with the kit's resistances, not with what the database
# holds from the flow's own set_layer_rc (M8 and M9 in upper_layer_rc.tcl).
# The platform's set_layer_rc file is sourced here with a local
# set_layer_rc that only records its values. A Liberty would give the real
# command its units, but reading one changes the solve several-fold.
namespace eval kit_rc {
  variable values [dict create]

  proc set_layer_rc {args} {
    variable values
    array set option $args
    if {![info exists option(-resistance)]} {
      return
    }
    if {[info exists option(-layer)]} {
      dict set values $option(-layer) $option(-resistance)
    } elseif {[info exists option(-via)]} {
      dict set values $option(-via) $option(-resistance)
    }
  }

  proc set_wire_rc {args} {}
}

if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the kit's layer resistance cannot be read"
}
set kit_rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {![file readable $kit_rc_file]} {
  error "no kit layer resistance file $kit_rc_file"
}
namespace eval kit_rc [list source $kit_rc_file]
if {[dict size $kit_rc::values] == 0} {
  error "$kit_rc_file: no set_layer_rc resistance"
}

# The kit's values are in its Liberty units, kohm per um of a wire and kohm
# a cut. The kit stops at M7 and V8, so M8, M9 and V9 take the value of the
# nearest layer of their kind below, as sign-off's solve does.
set dbu [$block getDbUnitsPerMicron]
set value_below [dict create]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} {
    continue
  }
  set name [$layer getName]
  set ohms 0.0
  if {[dict exists $kit_rc::values $name]} {
    set kohms [dict get $kit_rc::values $name]
    if {$type eq "ROUTING"} {
      set ohms [expr {1000.0 * $kohms * [$layer getWidth] / $dbu}]
    } else {
      set ohms [expr {1000.0 * $kohms}]
    }
  } elseif {[dict exists $value_below $type]} {
    set ohms [dict get $value_below $type]
  }
  puts [format "resistance %-4s database %8.4f solve %8.4f ohm" $name [$layer getResistance] $ohms]
  $layer setResistance $ohms
  if {$ohms > 0.0} {
    dict set value_below $type $ohms
  }
}

# INSTANCE POWER
# No Liberty is read, so the solver takes each instance's power from the
# power file alone.
set power_by_instance [dict create]
set stream [open $power_file r]
gets $stream header
if {$header ne "instance\tpower_w"} {
  error "$power_file: header '$header' is not 'instance<TAB>power_w'"
}
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name power_w
  # Sign-off writes bus indices plain; the database keeps them escaped.
  if {[$block findInst $name] eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  if {[$block findInst $name] eq "NULL"} {
    error "$power_file: no instance $name in $odb_file"
  }
  if {![string is double -strict $power_w]} {
    error "$power_file: power '$power_w' of $name is not a number"
  }
  dict set power_by_instance $name $power_w
  set_pdnsim_inst_power -inst $name -power $power_w
}
close $stream
if {[dict size $power_by_instance] == 0} {
  error "$power_file: no instance power"
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts

# SOURCES
# The solver feeds a net at all of its block pins. Sign-off feeds it at
# those on their highest layer, so both agree only with one pin layer.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in $odb_file"
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {[llength $pin_layers] != 1} {
    error "$net_name has block pins on layers '$pin_layers', not on one layer"
  }
}

# SOLVE AND PIN SHAPES
# The IR heatmap is filled only in GUI mode, so this script runs under
# openroad -gui with an offscreen display. A bin holds the worst drop of
# the grid nodes inside it.
proc read_heatmap {path} {
  set stream [open $path r]
  gets $stream header
  if {$header ne "x0,y0,x1,y1,value (mV)"} {
    error "$path: header '$header' is not 'x0,y0,x1,y1,value (mV)'"
  }
  set bins {}
  while {[gets $stream line] >= 0} {
    lappend bins [split $line ","]
  }
  close $stream
  return $bins
}

proc worst_in_box {bins x0 y0 x1 y1} {
  set worst ""
  set count 0
  foreach bin $bins {
    lassign $bin bx0 by0 bx1 by1 drop
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    incr count
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
  }
  return [list $count $worst]
}

set grid_um 0.5
set pins [open $out_dir/pin_voltage.csv w]
puts $pins "instance,pin,net,type,shape,layer,x0_um,y0_um,x1_um,y1_um,bins,worst_drop_mv,voltage_v"
set solve [open $out_dir/solve.csv w]
puts $solve "net,type,supply_v,power_w,unconnected_instances,unconnected_power_w"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set type [$net getSigType]
  set net_volts [expr {$type eq "POWER" ? $supply_volts : 0.0}]

  # Power that the solver cannot place on this net
  set total_w 0.0
  set unconnected 0
  set unconnected_w 0.0
  dict for {name power_w} $power_by_instance {
    set total_w [expr {$total_w + $power_w}]
    set connected 0
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] eq $net} {
        set connected 1
      }
    }
    if {!$connected} {
      incr unconnected
      set unconnected_w [expr {$unconnected_w + $power_w}]
    }
  }
  puts $solve [format "%s,%s,%.4f,%.6e,%d,%.6e" $net_name $type $net_volts $total_w $unconnected $unconnected_w]

  analyze_power_grid -net $net_name

  # Pin shapes of every hardened block on this net, by layer
  set shapes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      set index 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list [$inst getName] [[$iterm getMTerm] getName] $index [$layer getName] \
          [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
          [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
        incr index
      }
    }
  }
  if {[llength $shapes] == 0} {
    error "no pin shape of a $block_master instance on $net_name"
  }

  set layers [lsort -unique [lmap shape $shapes {lindex $shape 3}]]
  foreach layer_name $layers {
    set heatmap $out_dir/heatmap_${net_name}_${layer_name}.csv
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer $layer_name
    gui::set_heatmap IRDrop GridX $grid_um
    gui::set_heatmap IRDrop GridY $grid_um
    gui::dump_heatmap IRDrop $heatmap
    set bins [read_heatmap $heatmap]

    foreach shape $shapes {
      lassign $shape instance pin index shape_layer x0 y0 x1 y1
      if {$shape_layer ne $layer_name} {
        continue
      }
      lassign [worst_in_box $bins $x0 $y0 $x1 $y1] count worst
      if {$count == 0} {
        set volts ""
      } elseif {$type eq "POWER"} {
        set volts [format "%.6f" [expr {$supply_volts - $worst / 1000.0}]]
      } else {
        set volts [format "%.6f" [expr {$worst / 1000.0}]]
      }
      puts $pins [format "%s,%s,%s,%s,%d,%s,%.3f,%.3f,%.3f,%.3f,%d,%s,%s" \
        $instance $pin $net_name $type $index $layer_name $x0 $y0 $x1 $y1 $count $worst $volts]
    }
  }
}

close $pins
close $solve
