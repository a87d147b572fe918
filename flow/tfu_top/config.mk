export PLATFORM = asap7
export DESIGN_NAME = tfu_top
export DESIGN_NICKNAME = tfu_top

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/tfu_top
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export PROJECT_ROOT

# BANK ABSTRACT AND VIEWS
BANK_VIEWS ?= $(PROJECT_ROOT)/build/tfu_bank
BANK_RESULTS ?= $(BANK_VIEWS)/results/asap7/tfu_bank/base
BANK_LEF = $(BANK_VIEWS)/tfu_bank.lef
# The bank's timing views. The top's stages from synthesis through routing
# read the routed bank's views (BANK_LIB_DIR set by flow/tfu_top.mk); the
# later stages read the views of the bank's post-route ECO, here.
BANK_LIB_DIR ?= $(BANK_VIEWS)
FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
               $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(BANK_LEF) \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(BANK_LIB_DIR)/tfu_bank_slow.lib $(FAKERAM_LIBS)
# The bank's layout is its post-route ECO database's.
export ADDITIONAL_GDS = $(BANK_VIEWS)/results/asap7/tfu_bank/eco/6_final.gds

# SYNTHESIS
# The bank is a black box whose ports come from its Liberty view. Its RTL
# stays out: read_slang would attach the bank's parameters to the black box,
# which the Liberty cell does not have.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export FLOW_SDC_PATH = $(TOP_FLOW_DIR)/flow.sdc
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 937
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA:CLK:GCLK SE
export CLOCK_GATE_MIN_FLOPS = 8
# The fill pair registers' load enable stays a multiplexer: gated, their
# 263-flop groups across the west strip delayed the whole register tree by
# 140 ps (run top_next_e1).
export CLOCK_GATE_EXCLUDE = bfill_data bfill_line u_fill_pair0.bfill_* u_fill_pair1.bfill_*
export SCAN_ENABLE_PORT = scan_en
# The east edge's release buffer is 18 beats of flops by design.
export SYNTH_MEMORY_MAX_BITS = 8192

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_DIR)/tfu_bank_slow.lib $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_DIR)/tfu_bank_fast.lib $(FAKERAM_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# FLOORPLAN
# floorplan.py writes the outline, macro places and pin regions from the
# bank abstract; flow/tfu_top.mk runs it ahead of the floorplan stage.
TOP_GENERATED ?= $(WORK_HOME)
include $(TOP_GENERATED)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TOP_GENERATED)/macro_place.tcl
export IO_CONSTRAINTS = $(TOP_GENERATED)/io_pins.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.7
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.58
# With the east unit fenced, the default step (1.05) diverged late in the
# routability iterations (GPL-0307), as the placer's message suggests.
export MAX_PLACE_STEP_COEF = 1.03
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# SCAN CHAINS
# Core chain k already runs through the four banks in the RTL; the top's own
# core flops join it between the last bank and scan_out[k]. The fabric chain
# holds only the top's hclk flops.
export SCAN_CHAINS = {core0 core_clk u_bank3/scan_out[0] scan_out[0]} \
                     {core1 core_clk u_bank3/scan_out[1] scan_out[1]} \
                     {core2 core_clk u_bank3/scan_out[2] scan_out[2]} \
                     {core3 core_clk u_bank3/scan_out[3] scan_out[3]} \
                     {fabric hclk scan_in[4] scan_out[4]}
export SCAN_LAST_EXCLUDE = *sync_stage1* *rst_stage1*

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
# One tree per strip, each from a root buffer of its own (pre_cts.tcl,
# post_cts.tcl balances the two roots).
export CTS_STRIP_ROOTS = 1
# Clock gates with this many registers or more take a stronger cell
export CTS_GATE_CELL = ICGx4_ASAP7_75t_R
export CTS_GATE_MIN_SINKS = 32
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Signals up to M7; M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTE
# pre_grt.tcl buffers the nets across the bank column, then
# balances the clock tree on a first global route (clock_balance.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_grt.tcl
export CROSSING_BUFFER = BUFx16f_ASAP7_75t_SL
# No spacing rule on them (pre_grt.tcl, run top_next_g1_grt)
export CROSSING_NDR_SPACING =
export CLOCK_BALANCE_TOLERANCE_PS = 20
export CLOCK_BALANCE_PORT_TOLERANCE_PS = 15
export CLOCK_BALANCE_RADIUS_UM = 60
export CLOCK_BALANCE_PORT_RADIUS_UM = 30
# Slew after timing repair (post_grt.tcl), with margins for the stage's
# design repair (pre_grt.tcl); run top_strip_h5_grt against top_strip_h6_grt
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl
export GRT_SLEW_MARGIN = 25
export GRT_CAP_MARGIN = 20

# REPORTS
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/upper_layer_rc.tcl
export SKIP_REPORT_METRICS = 1
