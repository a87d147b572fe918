# SLEW AFTER TIMING REPAIR
# The stage's timing repair runs after its design repair, so the nets that
# setup repair rebuffered and the hold buffers of the clock-tree stage are
# not checked for slew again. After detailed routing 220 pins stood over the
# 320 ps limit at SS: hold buffers (HB4xp67) driving 20 to 30 um, BUFx3
# repeaters of placement driving 150 to 190 um, and the nets across the bank
# column (run signoff_top_next_slew). The design repair runs again here,
# with the stage's slew margin, and the hold repair after it, since a
# repaired net is faster.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
