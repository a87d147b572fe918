read_db $::env(HANDOFF_ODB)

# Taps, fill and decap have only supply pins, so the netlist keeps the
# supplies to connect them.
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
puts "Netlist: $::env(HANDOFF_PHYSICAL_NETLIST), [llength [[ord::get_db_block] getInsts]] cells"

# Every layer that holds a shape is obstructed over the bloated shapes, so
# that the integrator's router keeps clear of the block's own routing and
# its supply mesh on M8 and M9.
if { [info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "Abstract: $::env(HANDOFF_LEF)"
}
