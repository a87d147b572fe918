# INPUTS
proc fail { message } {
  if { [info exists ::summary] } {
    puts $::summary "flat_timing: FAIL: $message"
  }
  puts stderr "flat_timing: FAIL: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file { name } {
  set path [setting $name]
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "$name: $path is missing or empty"
  }
  return $path
}

# Reports of an earlier run go first, so that none outlives a failed run.
set out [setting FLAT_OUT]
file mkdir $out
foreach report {summary.txt setup_paths.txt hold_paths.txt setup_levels.txt hold_levels.txt
                clock_latency.txt unannotated.txt spef_warnings.txt liberty} {
  file delete -force $out/$report
}
set summary [open $out/summary.txt w]

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
if { $corner ni {slow fast} } {
  fail "FLAT_CORNER is $corner, not slow or fast"
}
if { $mode ni {func shift} } {
  fail "FLAT_MODE is $mode, not func or shift"
}
set project [file normalize [file dirname [info script]]/../..]
set sdc $project/constraints/tfu_top_$mode.sdc
if { ![file isfile $sdc] } {
  fail "no SDC for mode $mode: $sdc"
}
set top_netlist [input_file FLAT_TOP_NETLIST]
set bank_netlist [input_file FLAT_BANK_NETLIST]

# A run without parasitics is for floorplan and placement work only.
set wires 1
if { [info exists ::env(FLAT_NO_PARASITICS)] && $::env(FLAT_NO_PARASITICS) eq "1" } {
  set wires 0
} else {
  set top_spef [input_file FLAT_TOP_SPEF]
  set bank_spef [input_file FLAT_BANK_SPEF]
}

proc note { line } {
  puts $::summary $line
  puts $line
}

note "Flat timing of tfu_top with every tfu_bank instance as its netlist"
note "mode $mode, corner $corner, SDC $sdc"
note "top netlist $top_netlist"
note "bank netlist $bank_netlist"
if { $wires } {
  note "top parasitics $top_spef"
  note "bank parasitics $bank_spef"
} else {
  note "*** NO PARASITICS (FLAT_NO_PARASITICS=1): every figure below is without wires. ***"
  note "*** Not a sign-off result. ***"
}

# LIBERTY
# The cell libraries that the platform lists for the flow's corners (SS for
# slow, FF for fast) at the three threshold voltages, and the SRAMs' typical
# views.
set lib_dir [setting PLATFORM_DIR]/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {L R SL} {
  foreach name {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_[format $name $vt $process]
  }
}
foreach sram {fakeram7_256x32 fakeram7_64x256} {
  lappend libs $lib_dir/$sram.lib
}

# The kit's SIMPLE libraries put timing groups on output pins (warning 1212).
suppress_msg 1212

# The kit's clock gate gives its falling arc a condition that is true once
# its SE pin is held high. Where a mode holds it high, the timer disables the
# default arc, so no rising edge reaches a gated register. The condition is
# removed in a copy under the output folder.
file mkdir $out/liberty
foreach lib $libs {
  if { ![file isfile $lib] } {
    fail "missing library $lib"
  }
  if { [file extension $lib] eq ".lib" } {
    set file [open $lib]
    set text [read $file]
    close $file
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if { $mended } {
      set lib $out/liberty/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
  }
  if { [catch { read_liberty $lib } message] } {
    fail "read_liberty $lib: $message"
  }
}

# NETLISTS
foreach netlist [list $bank_netlist $top_netlist] {
  if { [catch { read_verilog $netlist } message] } {
    fail "read_verilog $netlist: $message"
  }
}

# A cell or module that neither the libraries nor the netlists define fails
# the link instead of becoming a black box.
if { [catch { link_design -no_black_boxes tfu_top } message] } {
  fail "link_design tfu_top: $message"
}
if { ![sta::network_is_linked] } {
  fail "link of tfu_top left an instance or module unresolved (see the warnings above)"
}
set banks [get_cells -quiet -filter "ref_name == tfu_bank" *]
if { [llength $banks] == 0 } {
  fail "tfu_top holds no instance of tfu_bank"
}
set bank_names [lsort [lmap bank $banks { get_full_name $bank }]]
note "bank instances: $bank_names"

# PARASITICS
# The report output of a command, which fails the run on an error.
proc captured { command } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set output [sta::redirect_string_end]
  if { $failed } {
    puts $output
    fail "$command: $message"
  }
  return $output
}

# The reader splits names at the SPEF's own divider, which sign-off sets to '|'
# where slashes are part of a flat layout's names. A warning means that the
# SPEF names a net or pin that the netlist lacks, so the two do not match.
proc read_parasitics { spef args } {
  set file [open $spef]
  set header [read $file 4000]
  close $file
  if { ![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider] } {
    fail "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  set output [captured [list read_spef {*}$args $spef]]
  sta::set_path_divider /
  set warnings [lsearch -all -inline -regexp [split $output "\n"] {^(Warning|Error)}]
  if { [llength $warnings] } {
    set listing [open $::out/spef_warnings.txt w]
    puts $listing [join $warnings "\n"]
    close $listing
    fail "[llength $warnings] warnings from read_spef $args $spef, so it does not match the netlist\
      (first: [lindex $warnings 0]; all in $::out/spef_warnings.txt)"
  }
}

# Drivers that the SPEF files leave without parasitics, as {loaded partial
# idle}. A driver with no load (an unused port bit, a dummy load of the tree
# builder) has no wire to extract, so it is listed apart and not counted.
proc unannotated_drivers { file } {
  set text [captured { report_parasitic_annotation -report_unannotated }]
  set listing [open $file w]
  puts $listing $text
  close $listing
  set counts [dict create loaded 0 partial 0 idle 0]
  set section ""
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { [regexp {^Found \d+ unannotated drivers} $name] } {
      set section none
    } elseif { [regexp {^Found \d+ partially unannotated drivers} $name] } {
      set section partial
    } elseif { $name eq "" } {
      continue
    } elseif { $section eq "" } {
      fail "unexpected line in report_parasitic_annotation: $line"
    } else {
      set object [get_pins -quiet $name]
      if { $object eq "" } {
        set object [get_ports -quiet $name]
      }
      if { $object eq "" } {
        fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
      }
      if { $section eq "partial" } {
        dict incr counts partial
      } elseif { [llength [get_fanout -from $object -pin_levels 1]] < 2 } {
        dict incr counts idle
      } else {
        dict incr counts loaded
      }
    }
  }
  if { $section eq "" } {
    fail "report_parasitic_annotation printed no count"
  }
  return [dict values $counts]
}

# The top's SPEF goes first. A bank's SPEF read after it joins each net at a
# bank port to the top's part of that net. Read the other way round, the
# top's part replaced the bank's, and the driver inside the bank lost its
# wire (0 fF instead of 9.6 fF on a bret_data bit).
if { $wires } {
  read_parasitics $top_spef
  foreach bank $bank_names {
    read_parasitics $bank_spef -path $bank
  }
  lassign [unannotated_drivers $out/unannotated.txt] loaded partial idle
  note "nets without parasitics: $loaded, partly annotated: $partial (not counted: $idle drivers with no load)"
  if { $loaded || $partial } {
    fail "$loaded nets have no parasitics and $partial are partly annotated (list: $out/unannotated.txt)"
  }
}

# CONSTRAINTS
# Clocks are propagated before the SDC asks for the mean register arrival, so
# that its port budgets count from the built tree, as at each level alone.
# The top's SDC takes as reference the register nearest the mean arrival of
# the registers it can see, which in a flat session would take in the banks'
# registers too. The SDC is read here from a copy in which each clock's
# reference is the register that the top's sign-off chose (its effective
# SDC), so that the port budgets count from the same register as the top's
# own timing. Without a sign-off run, the mean leaves out every register
# inside a bank instance.
set flat_sdc $out/[file rootname [file tail $sdc]]_flat.sdc
set anchor "source /opt/signoff/sdc.tcl"
set text [read [open $sdc]]
if { [string first $anchor $text] < 0 } {
  fail "$sdc has no line '$anchor' to count port budgets from"
}
if { [info exists ::env(FLAT_TOP_SDC_REFERENCE)] && $::env(FLAT_TOP_SDC_REFERENCE) ne "" } {
  set reference_sdc [input_file FLAT_TOP_SDC_REFERENCE]
  set references [dict create]
  foreach line [split [read [open $reference_sdc]] "\n"] {
    if { [regexp -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin] } {
      if { [dict exists $references $clock] && [dict get $references $clock] ne $pin } {
        fail "$reference_sdc gives $clock two reference registers"
      }
      dict set references $clock $pin
    }
  }
  if { [dict size $references] == 0 } {
    fail "$reference_sdc has no port delay with a reference register"
  }
  set counting "proc at_mean_arrival {clock} {
    set references [list $references]
    if {!\[dict exists \$references \$clock\]} { error \"no reference register for \$clock in $reference_sdc\" }
    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$references \$clock\]\]\]
}"
  note "port budgets count from the top's sign-off registers ($reference_sdc): [join [dict values $references] {, }]"
} else {
  set counting {
rename ::clock_arrival::latencies ::clock_arrival::latencies_all
proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies_all $skip] {
        dict for {pin corners} $pins {
            if {![string match u_bank*/* [sta::get_full_name $pin]]} {
                dict set found $clock $pin $corners
            }
        }
    }
    return $found
}
}
  note "port budgets count from the top-level registers' mean: FLAT_TOP_SDC_REFERENCE is not set"
}
set copy [open $flat_sdc w]
puts $copy [string map [list $anchor "$anchor\n$counting"] $text]
close $copy

set ::clock_tree_built 1
if { [catch { read_sdc $flat_sdc } message] } {
  fail "read_sdc $flat_sdc: $message"
}
if { [info commands ::clock_arrival::latencies_all] ne "" } {
  rename ::clock_arrival::latencies {}
  rename ::clock_arrival::latencies_all ::clock_arrival::latencies
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# On-chip variation, with recovery, removal and clock gating checks
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SLACK
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
# With no constrained path the timer reports an infinite slack.
if { abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6 } {
  fail "no constrained path: worst setup slack $setup_slack ps, worst hold slack $hold_slack ps"
}
note [format "setup: worst slack %.1f ps, TNS %.1f ps" $setup_slack $setup_tns]
note [format "hold: worst slack %.1f ps, TNS %.1f ps" $hold_slack $hold_tns]

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt

# SUMMARY BY LEVEL
# The worst path to every endpoint, grouped by the level of its start and end
# (a port, the top's own logic, or one bank) and by the capturing clock.
proc level { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  if { [regexp {^(u_bank[0-9]+)/} [get_full_name $pin] -> bank] } {
    return $bank
  }
  return top
}

proc level_summary { side file } {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    fail "no $side path found"
  }
  set groups [dict create]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr { $clock eq "" ? "none" : [get_name $clock] }]
    set key "[level [get_property $path startpoint]] -> [level [get_property $path endpoint]] $clock_name"
    set slack [get_property $path slack]
    if { ![dict exists $groups $key] } {
      dict set groups $key [list $slack 0 0.0 0]
    }
    lassign [dict get $groups $key] worst failing tns endpoints
    if { $slack < 0 } {
      incr failing
      set tns [expr { $tns + $slack }]
    }
    dict set groups $key [list [expr { min($worst, $slack) }] $failing $tns [incr endpoints]]
  }
  set report [open $file w]
  puts $report [format "%-26s %-9s %10s %9s %9s %11s" path clock worst_ps endpoints failing tns_ps]
  foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] worst failing tns endpoints
    lassign $key from arrow to clock_name
    puts $report [format "%-26s %-9s %10.1f %9d %9d %11.1f" "$from -> $to" $clock_name $worst $endpoints $failing $tns]
  }
  close $report
  return [llength $paths]
}

set setup_endpoints [level_summary max $out/setup_levels.txt]
set hold_endpoints [level_summary min $out/hold_levels.txt]
note "endpoints timed: $setup_endpoints setup, $hold_endpoints hold"

# CLOCK ARRIVAL AT REGISTERS
# For each register clock pin, the early and late arrival of its active edge
# from the clock's source, and their midpoint, which is the latency figure.
proc active_edge { vertex } {
  set edge ""
  set edges [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    set timing_edge [$edges next]
    if { [$timing_edge role] eq "Reg Clk to Q" } {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# Early (min) or late (max) arrival in ps of one clock at a vertex, or "".
proc clock_arrival { vertex edge side clock_name } {
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark] || $name ne $clock_name } {
      continue
    }
    set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
    set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $name] time $source_edge] }]]
    if { $found eq "" } {
      set found $time
    } else {
      set found [expr { $side eq "max" ? max($found, $time) : min($found, $time) }]
    }
  }
  $paths finish
  return $found
}

set latency [open $out/clock_latency.txt w]
puts $latency "Clock arrival at register clock pins (ps): midpoint of early and late arrival of the active edge"
puts $latency "spread = max - min of the midpoints; early_min and late_max are the extremes with derates"
puts $latency "SRAM clock pins are listed apart and left out of the groups"
puts $latency ""
puts $latency [format "%-9s %-8s %9s %8s %8s %8s %8s %10s %9s" clock group registers min max mean spread early_min late_max]
set srams {}
set unclocked 0
foreach clock_name {core_clk hclk} {
  set times [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set early ""
    set late ""
    if { $edge ne "" } {
      set early [clock_arrival $vertex $edge min $clock_name]
      set late [clock_arrival $vertex $edge max $clock_name]
    }
    if { $early eq "" || $late eq "" } {
      incr unclocked
      continue
    }
    if { [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] } {
      lappend srams [list [get_full_name $pin] $clock_name $early $late]
      continue
    }
    set group [level $pin]
    foreach key [list all $group] {
      dict lappend times $key [list [expr { ($early + $late) / 2.0 }] $early $late]
    }
  }
  foreach group [lsort [dict keys $times]] {
    set entries [dict get $times $group]
    set middle [lmap entry $entries { lindex $entry 0 }]
    set low [tcl::mathfunc::min {*}$middle]
    set high [tcl::mathfunc::max {*}$middle]
    set mean [expr { [tcl::mathop::+ {*}$middle] / [llength $middle] }]
    set early_min [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
    set late_max [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
    set line [format "%-9s %-8s %9d %8.1f %8.1f %8.1f %8.1f %10.1f %9.1f" $clock_name $group [llength $middle] \
      $low $high $mean [expr { $high - $low }] $early_min $late_max]
    puts $latency $line
    if { $group eq "all" } {
      note "clock arrival $clock_name: [format {%.1f to %.1f ps, mean %.1f ps, spread %.1f ps} $low $high $mean [expr { $high - $low }]]"
    }
  }
}
puts $latency ""
puts $latency [format "%-44s %-9s %8s %8s" "SRAM clock pin" clock early late]
foreach sram [lsort -index 0 $srams] {
  lassign $sram name clock_name early late
  puts $latency [format "%-44s %-9s %8.1f %8.1f" $name $clock_name $early $late]
}
close $latency
if { $unclocked } {
  fail "$unclocked register clock pins get no arrival of their active edge"
}

# VERDICT
if { !$wires } {
  note "flat timing: NOT JUDGED, no parasitics (reports in $out)"
  close $summary
  exit 3
}
if { $setup_slack < 0 || $hold_slack < 0 } {
  note "flat timing: VIOLATED (reports in $out)"
  close $summary
  exit 2
}
note "flat timing: MET (reports in $out)"
close $summary
