# CLOCKS
set shift_period 10000
set core_period 937

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# MODE
# Scan shift: test mode on. scan_en is left free and timed with its port
# budget, so that the tree from scan_en to every scan flop's SE pin and
# every clock gate's test enable is checked at both corners.
set_case_analysis 1 [get_ports test_mode]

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

# Every timed port gets 40% of the shift period, on the clock of its side.
set shift_budget [expr {0.4 * $shift_period}]

# CORE CLOCK PORTS
set core_inputs [get_ports {req_valid req_slot* req_x* req_y* req_u0* req_v0* req_u1* req_v1* req_mask* req_lod* tex_stall l2_req_credit l2_fill_valid l2_fill_id* l2_fill_beat l2_fill_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode}]
set core_outputs [get_ports {req_ready tex_valid tex_data* tex_mask* l2_req_valid l2_req_addr* l2_req_id* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FABRIC CLOCK PORTS
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[4]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* scan_out[4]}]
set_input_delay {*}$fabric_outside -max $shift_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $shift_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
set_input_delay {*}$fabric_outside -max $shift_budget -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports {scan_en test_mode}]

# RESETS
# core_rst_n is asynchronous to both clocks and reaches only the first
# stage of its two reset synchronisers. It keeps the shift budget as input
# delay, and a bound of one shift period replaces the setup check, since
# one of its two synchronisers is on the other clock.
set_input_delay {*}$core_outside -max $shift_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
# Core reset: asynchronous input, bounded to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports core_rst_n]
# Core reset: the synchronisers resolve it, no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# hresetn is released synchronously to hclk and timed on hclk; only its
# synchroniser into core_clk is asynchronous to it.
set_input_delay {*}$fabric_outside -max $shift_budget [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]
# Fabric reset into core_clk: asynchronous, bounded to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports hresetn] -to [get_clocks core_clk]
# Fabric reset into core_clk: the synchroniser resolves it, no hold check.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]

# CROSSINGS
# Both wrapper FIFOs cross between core_clk and hclk. Each Gray pointer is
# bounded to one core period from its register to the far side's first
# synchroniser stage, so that its bits arrive within one sample of each
# other, and hold is not checked where the synchroniser resolves the timing.
set crossing_bound $core_period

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
