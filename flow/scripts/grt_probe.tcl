# Global-route probe of a post-route ECO's new nets, without routing in
# detail. It reads a routed database and its extraction as
# flow/scripts/eco.tcl does, makes a level's edits (ECO_EDITS_TCL) when
# GR_EDITS is 1, legalises the new cells with every other cell locked, and
# runs global_route over the design. Nets that keep their detailed wires are
# not routed again and their wires take up capacity, so only the nets
# without wires (the new ones) are routed, on what the routed design leaves.
# The congestion report goes to GR_OUT; an overflow stops the run with
# GRT-0116.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
read_spef -corner slow $::env(ECO_SPEF_SLOW)

# The names that a level's edits expect from flow/scripts/eco.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched_nets {}
set new_insts {}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
remove_fillers
if { $::env(GR_EDITS) } {
  source $::env(ECO_EDITS_TCL)
}

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0 } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set start [clock seconds]
global_route -verbose -congestion_report_file $::env(GR_OUT)/congestion.rpt
puts "GR probe: global route in [expr { [clock seconds] - $start }] s"
