# Setup and hold paths of a placed or routed database at one corner (slow
# unless REPORT_CORNER says fast), in the functional mode of the signed-off
# SDC (scan flops, clock gates, derates and uncertainty in). Writes the worst
# paths in full and a one-line summary of the worst endpoint of each register
# group.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner slow
if { [env_var_exists_and_non_empty REPORT_CORNER] } {
  set corner $::env(REPORT_CORNER)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)

set stage [lindex [split [file tail $::env(REPORT_ODB)] "_"] 0]
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
set spef [file rootname $::env(RESULTS_DIR)/$::env(REPORT_ODB)].spef
if { $stage == 6 && [file exists $spef] } {
  # The final stage's extraction is at the slow corner's RC only.
  read_spef $spef
} elseif { $stage == 5 } {
  # Global routes are not kept in the database, so they are made again.
  source $::env(FASTROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

set out $::env(REPORTS_DIR)/paths_[file rootname [file tail $::env(REPORT_ODB)]]
if { $corner ne "slow" } {
  append out _$corner
}
file mkdir $out

report_wns > $out/summary.txt
report_tns >> $out/summary.txt
report_worst_slack -min >> $out/summary.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Register name with bus indices and flop suffix removed
proc register_group { pin } {
  set name [get_full_name $pin]
  regsub {/[A-Z]+$} $name "" name
  regsub {\$_.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set from [register_group [get_property $path startpoint]]
  set to [register_group [get_property $path endpoint]]
  set key "$from -> $to"
  if { [dict exists $groups $key] } {
    continue
  }
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" && [string first "/" [get_full_name $pin]] >= 0 } {
      incr cells
    }
  }
  dict set groups $key [list [get_property $path slack] $cells]
}

set summary [open $out/groups.txt w]
puts $summary "slack_ps stages path"
dict for {key value} $groups {
  lassign $value slack cells
  puts $summary [format "%8.1f %4d %s" $slack $cells $key]
}
close $summary
puts "Paths: $out"
puts [exec cat $out/summary.txt]
# Through sh, whose status is head's: sort ends on a broken pipe when head
# closes it, which exec takes for a failure.
puts [exec sh -c "sort -n $out/groups.txt | head -40"]
