# WIRE CAPACITANCE OF PLACEMENT ESTIMATES
# The post-route ECO times new nets, and nets whose pins it changed, from
# placement, with the platform's capacitance per unit length
# (flow/scripts/set_rc.tcl). A routed net also couples to its neighbours,
# which the extraction counts and the estimate does not, so a net timed
# from placement reads faster than the same net once routed.
# Before its first edit, the ECO estimates every net from placement and
# reads the same nets from the extraction. For each kind of net (signal,
# clock) the per-unit capacitance of the estimate is scaled by the ratio of
# the two sums, over routed nets that the ECO has not touched and whose
# estimate is at least WIRE_RC_MIN_FF. Resistance is left as the platform
# gives it: the extraction gives no per-net figure to compare.

# Wire capacitance in fF of an OpenSTA net at the slow scene
proc wire_cap_ff {sta_net scene} {
  return [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
}

# Routed SIGNAL or CLOCK nets that the ECO has not touched, as a dict of
# name -> kind
proc calibration_nets {block skip_names} {
  set skip [dict create]
  foreach name $skip_names {
    dict set skip $name 1
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if { $type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
      continue
    }
    if { [dict exists $skip [$net getName]] } {
      continue
    }
    dict set nets [$net getName] [string tolower $type]
  }
  return $nets
}

# Wire capacitance of each named net under the parasitics now loaded
proc wire_caps {nets scene} {
  set caps [dict create]
  dict for {name kind} $nets {
    set sta_net [sta::find_net $name]
    if { $sta_net eq "NULL" || $sta_net eq "" } {
      continue
    }
    dict set caps $name [wire_cap_ff $sta_net $scene]
  }
  return $caps
}

# Ratio of extracted to estimated wire capacitance for one kind of net,
# with the sums by estimate length printed for the record
proc kind_ratio {kind nets estimated extracted min_ff} {
  set bins {5 10 20 40 1e9}
  set sum_est 0.0
  set sum_ext 0.0
  set count 0
  foreach upper $bins {
    set bin_est($upper) 0.0
    set bin_ext($upper) 0.0
    set bin_count($upper) 0
  }
  dict for {name net_kind} $nets {
    if { $net_kind ne $kind || ![dict exists $estimated $name] || ![dict exists $extracted $name] } {
      continue
    }
    set est [dict get $estimated $name]
    set ext [dict get $extracted $name]
    if { $est < $min_ff } {
      continue
    }
    set sum_est [expr {$sum_est + $est}]
    set sum_ext [expr {$sum_ext + $ext}]
    incr count
    foreach upper $bins {
      if { $est < $upper } {
        set bin_est($upper) [expr {$bin_est($upper) + $est}]
        set bin_ext($upper) [expr {$bin_ext($upper) + $ext}]
        incr bin_count($upper)
        break
      }
    }
  }
  set lower $min_ff
  foreach upper $bins {
    if { $bin_count($upper) > 0 } {
      puts [format "ECO: %s nets with an estimate of %s to %s fF: %d, extracted/estimated %.3f" $kind $lower \
        [expr {$upper >= 1e9 ? "more" : $upper}] $bin_count($upper) [expr {$bin_ext($upper) / $bin_est($upper)}]]
    }
    set lower $upper
  }
  if { $count < $::env(WIRE_RC_MIN_NETS) || $sum_est <= 0.0 } {
    utl::error FLW 961 "ECO: $count $kind nets with an estimate of at least $min_ff fF, fewer than $::env(WIRE_RC_MIN_NETS); no wire capacitance ratio"
  }
  return [expr {$sum_ext / $sum_est}]
}

# Scales the per-unit wire capacitance of placement estimates for signal
# and clock nets. spef_files is a list of corner and file pairs.
proc calibrate_wire_rc {block skip_names spef_files} {
  set scene [sta::find_scene slow]
  set nets [calibration_nets $block $skip_names]
  estimate_parasitics -placement
  set estimated [wire_caps $nets $scene]
  foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  set extracted [wire_caps $nets $scene]
  # est:: reports SI units: F/m and ohm/m; set_wire_rc takes fF/um and kohm/um.
  set signal_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
  set signal_r [expr {[est::wire_signal_resistance $scene] * 1e-9}]
  set clock_c [expr {[est::wire_clk_capacitance $scene] * 1e9}]
  set clock_r [expr {[est::wire_clk_resistance $scene] * 1e-9}]
  set signal_ratio [kind_ratio signal $nets $estimated $extracted $::env(WIRE_RC_MIN_FF)]
  set clock_ratio [kind_ratio clock $nets $estimated $extracted $::env(WIRE_RC_MIN_FF)]
  foreach ratio [list $signal_ratio $clock_ratio] {
    if { $ratio < $::env(WIRE_RC_RATIO_MIN) || $ratio > $::env(WIRE_RC_RATIO_MAX) } {
      utl::error FLW 962 [format "ECO: wire capacitance ratio %.3f outside %s to %s" $ratio \
        $::env(WIRE_RC_RATIO_MIN) $::env(WIRE_RC_RATIO_MAX)]
    }
  }
  set_wire_rc -signal -resistance $signal_r -capacitance [expr {$signal_c * $signal_ratio}]
  set_wire_rc -clock -resistance $clock_r -capacitance [expr {$clock_c * $clock_ratio}]
  puts [format "ECO: placement estimates take %.4f fF/um on signal nets (%.3f times %.4f) and %.4f fF/um on clock nets (%.3f times %.4f)" \
    [expr {$signal_c * $signal_ratio}] $signal_ratio $signal_c [expr {$clock_c * $clock_ratio}] $clock_ratio $clock_c]
}
