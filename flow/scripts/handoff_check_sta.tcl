# The kit's views time a few arcs from output pins, which the timer skips
suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
puts "fact cells [llength [get_cells *]]"

read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  puts "Error: cannot read report_parasitic_annotation"
  exit 1
}
puts "fact unannotated $unannotated"

set_cmd_units -time ps
puts "fact setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "fact hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_checks -path_delay max -group_path_count 1 -digits 2 > $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 1 -digits 2 >> $::env(CHECK_REPORT)
puts "fact end"
