# CLOCKS
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# The flow sets ::test_ports_free and times scan_en and test_mode free, so that repair also sees the shift paths.
if {![info exists ::test_ports_free]} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds the test mode low.
    set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
# The bank is signed off with a BUFx2 driving each input. Its timing views
# for the top are written with ::ideal_port_drivers set, so that the clock
# port's driver is not counted into every arc of the view. The slow and
# typical views take every other input at the largest slew the top may
# deliver at the bank's pins. The views carry that slew as max_transition,
# so the top repairs to it.
# The views' constraints are scalars taken at one input slew. A slow input
# lengthens the bank's own input path, so the fast view, which the top reads
# for hold, is taken at 15 ps, the fastest slew at a bank data pin at FF on
# the rebuilt top; at 250 ps its hold read 21 to 30 ps better than flat
# timing did (runs flat_strip_h5_eco6 and view_hold_h5).
set input_slew 250
set view_slew $input_slew
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "fast"} {
    set view_slew 15
}
if {![info exists ::ideal_port_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
} else {
    set_input_transition $view_slew [all_inputs -no_clocks]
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West requests from the S4 registers, compared against the tags before the B1 register
set request_inputs [get_ports {breq_valid breq_lookup breq_merge breq_tag* breq_set* breq_addr* breq_slot_en* breq_slot_texel* breq_mask* breq_more breq_inval breq_inval_all}]
set_input_delay {*}$outside -max 420 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# West fill beats from the fill register of the bank's pair, beside the bank
set fill_inputs [get_ports bfill_*]
set_input_delay {*}$outside -max 560 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# Pops from the fill arbiter and the east pop logic, which reach the head issue in the same cycle
set pop_inputs [get_ports {bmiss_pop bret_pop}]
set_input_delay {*}$outside -max 400 $pop_inputs
set_input_delay {*}$outside -min 0 $pop_inputs

# Reset from the top's core reset synchroniser
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan and test inputs
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 375 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Registered outputs to the west strip, the north strip, the counters and the release buffer
set bank_outputs [get_ports {breq_hold bmiss_valid bmiss_addr* bmiss_line* bret_data* bret_mask* bret_pass bret_count* bevt_*}]
set_output_delay {*}$outside -max 600 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Scan outputs
set_output_delay {*}$outside -max 375 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
