# CLOCKS
set core_period 937
set fabric_period 2500

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# MODE
# The flow sets ::test_ports_free and leaves scan_en and test_mode free, so
# that placement and hold repair also see the shift paths.
if {![info exists ::test_ports_free]} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds the test mode low.
    set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# In shift both clocks come from the tester's edge, and the shift SDC times
# scan_en from hclk's mean arrival as well as from core_clk's. hclk's tree
# is shorter, so the hold paths from scan_en to core_clk registers are
# tightest from hclk. This file treats the two clocks as asynchronous and
# cuts hold between them, so the flow sees those paths only if scan_en's
# core_clk-referenced minimum delay moves to hclk's mean arrival. The
# offset is hclk's mean arrival less core_clk's, at the corner where it is
# lowest, and never above 0. At the other corner it asks for more delay
# than sign-off does; scan_en has no setup path in func mode and 4,000 ps
# of budget in shift. Sign-off's func mode holds scan_en at 0.
proc scan_en_core_min_delay {} {
    if {![info exists ::test_ports_free]} {
        return 0
    }
    lassign [::clock_arrival::measure core_clk] core_name core_pins core_means
    lassign [::clock_arrival::measure hclk] fabric_name fabric_pins fabric_means
    set offset 0.0
    dict for {corner core_mean} $core_means {
        if {[dict exists $fabric_means $corner]} {
            set offset [expr {min($offset, [dict get $fabric_means $corner] - $core_mean)}]
        }
    }
    return [sta::time_sta_ui $offset]
}
# Measured before any input delay is set: a timing update made after an
# input delay with a reference pin was replaced left OpenSTA with a stale
# reference, and the next search stopped on signal 11.
set scan_en_core_min [scan_en_core_min_delay]

# WEST: SAMPLE REQUESTS
set west_inputs [get_ports {req_valid req_slot* req_x* req_y* req_u0* req_v0* req_u1* req_v1* req_mask* req_lod*}]
set_input_delay {*}$core_outside -max 420 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 420 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# EAST: TEXELS
set east_outputs [get_ports {tex_valid tex_data* tex_mask*}]
set_output_delay {*}$core_outside -max 375 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set_input_delay {*}$core_outside -max 375 [get_ports tex_stall]
set_input_delay {*}$core_outside -min 0 [get_ports tex_stall]

# NORTH: L2 REQUESTS AND FILLS
set north_inputs [get_ports {l2_req_credit l2_fill_valid l2_fill_id* l2_fill_beat l2_fill_data*}]
set north_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id*}]
set_input_delay {*}$core_outside -max 470 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 470 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# SOUTH: AHB-LITE ON HCLK
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# SOUTH: TEST PORTS
set core_test_budget [expr {0.4 * $core_period}]
set fabric_test_budget [expr {0.4 * $fabric_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max $core_test_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $fabric_test_budget [get_ports {scan_in[4]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric_outside -max $fabric_test_budget [get_ports {scan_out[4]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[4]}]

set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_test_budget $test_controls
set_input_delay {*}$core_outside -min $scan_en_core_min [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports test_mode]
set_input_delay {*}$fabric_outside -max $fabric_test_budget -add_delay $test_controls
set_input_delay {*}$fabric_outside -min 0 -add_delay $test_controls

# RESETS
# core_rst_n is asynchronous to both clocks and reaches only the first
# stage of its two reset synchronisers. It keeps its edge's budget as input
# delay, and a bound of one core period replaces the setup check, since one
# of its two synchronisers is on the other clock. Its input delays stay on
# the ideal clock: counted from a register's clock pin, as the data ports
# are, the built tree's latency (670 ps on core_clk) would fall inside a
# bound that ignores clock latency.
set_input_delay -clock core_clk -max 420 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
# Core reset: asynchronous input, bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Core reset: the synchronisers resolve it, no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# hresetn is released synchronously to hclk (ARM AMBA 3 AHB-Lite Protocol
# Specification, section 7.1.2). The AHB-Lite slave takes it from the port
# as a synchronous reset, so it is timed on hclk as the other AHB-Lite
# inputs are. Only its synchroniser into core_clk is asynchronous to it.
set_input_delay {*}$fabric_outside -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]
# Fabric reset into core_clk: asynchronous, bounded to one fabric period.
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports hresetn] -to [get_clocks core_clk]
# Fabric reset into core_clk: the synchroniser resolves it, no hold check.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]

# CROSSINGS
# Both wrapper FIFOs cross between core_clk and hclk. Each Gray pointer is
# bounded to one core period from its register to the far side's first
# synchroniser stage, so that its bits arrive within one sample of each
# other, and hold is not checked where the synchroniser resolves the timing.
set crossing_bound $core_period

if {[info exists ::test_ports_free]} {
    # The flow swaps every flop for its scan twin after reading this file,
    # which would strip the registers from the exceptions below. It bounds
    # the same paths by clock: every path between the two clocks is one of
    # the FIFO crossings. Pointers and words, hclk to core_clk.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks core_clk]
    # Pointers and words, hclk to core_clk: no hold check.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
    # Pointers and words, core_clk to hclk.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks hclk]
    # Pointers and words, core_clk to hclk: no hold check.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

    # Functional mode holds scan_en and test_mode constant, so no setup path
    # through them exists in it; the setup of scan_en is judged in shift mode
    # against the shift period (tfu_top_shift.sdc). Against the functional
    # budgets here (375 ps on core_clk, 1,000 ps on hclk under the bound
    # above) every scan enable failed by up to 930 ps. Only their hold paths
    # are kept.
    set_false_path -setup -through $test_controls
} else {
    # Command FIFO write pointer, hclk to core_clk.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_pins u_cmd_fifo.u_wr_gray_sync.sync_stage1*/D]
    # Command FIFO write pointer: asynchronous, no hold check.
    set_false_path -hold -from [get_clocks hclk] -to [get_pins u_cmd_fifo.u_wr_gray_sync.sync_stage1*/D]
    # Command FIFO read pointer, core_clk to hclk.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_pins u_cmd_fifo.u_rd_gray_sync.sync_stage1*/D]
    # Command FIFO read pointer: asynchronous, no hold check.
    set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_cmd_fifo.u_rd_gray_sync.sync_stage1*/D]
    # Response FIFO write pointer, core_clk to hclk.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_pins u_resp_fifo.u_wr_gray_sync.sync_stage1*/D]
    # Response FIFO write pointer: asynchronous, no hold check.
    set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_resp_fifo.u_wr_gray_sync.sync_stage1*/D]
    # Response FIFO read pointer, hclk to core_clk.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_pins u_resp_fifo.u_rd_gray_sync.sync_stage1*/D]
    # Response FIFO read pointer: asynchronous, no hold check.
    set_false_path -hold -from [get_clocks hclk] -to [get_pins u_resp_fifo.u_rd_gray_sync.sync_stage1*/D]

    # The FIFO words are written one side and read the other only after the write
    # pointer has passed two synchroniser stages, so they are stable for at least
    # two cycles of the reading clock. They get the same one-period bound.
    # Command FIFO words, hclk to core_clk.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells u_cmd_fifo.mem*] -to [get_clocks core_clk]
    # Command FIFO words: held stable while read, no hold check.
    set_false_path -hold -from [get_cells u_cmd_fifo.mem*] -to [get_clocks core_clk]
    # Response FIFO words, core_clk to hclk.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells u_resp_fifo.mem*] -to [get_clocks hclk]
    # Response FIFO words: held stable while read, no hold check.
    set_false_path -hold -from [get_cells u_resp_fifo.mem*] -to [get_clocks hclk]
}

# MULTICYCLE PATHS
# The descriptor SRAM's write data comes from the staging registers. Command
# pops wait while an action is pending, so in every cycle with cfg_desc_we
# high the data equals the previous cycle's, and each write edge captures a
# value launched two edges earlier (k-induction: make proof-desc-write).
# Descriptor SRAM write data: setup over two core cycles.
set_multicycle_path -setup 2 -to [get_pins u_front.u_desc_cache.macro/wd_in*]
# Descriptor SRAM write data: hold stays at the launch edge.
set_multicycle_path -hold 1 -to [get_pins u_front.u_desc_cache.macro/wd_in*]
