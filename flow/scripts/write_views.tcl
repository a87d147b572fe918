# Liberty view of a partition at one corner, in a session of its own, so that
# no other corner's delays leak into it. Ports have ideal drivers, because the
# top counts its own drivers.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] view_early_outputs.tcl]
source_env_var_if_exists PLATFORM_TCL

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)

set stage [lindex [split [file tail $::env(VIEW_ODB)] "_"] 0]
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
set ::ideal_port_drivers 1
read_sdc $::env(FLOW_SDC_PATH)

set spef [file rootname $::env(RESULTS_DIR)/$::env(VIEW_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)
puts "View: $::env(VIEW_LIB) from $::env(VIEW_ODB) at $corner"

# The fast view is the hold view: its clock-to-output arcs get the earliest
# arrivals (lib_early_outputs.py applies the shifts written here).
if { $corner eq "fast" } {
  write_early_output_shifts $::env(VIEW_LIB).early
}
