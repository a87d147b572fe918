# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift holds the test mode high. scan_en is left free and timed with
# its port budget, so that the tree from scan_en to every scan flop's SE pin
# and every clock gate's test enable is checked at both corners.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
# As in functional mode
set input_slew 250
if {![info exists ::ideal_port_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
} else {
    set_input_transition $input_slew [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT BUDGETS
# Every port takes 40% of the shift period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
