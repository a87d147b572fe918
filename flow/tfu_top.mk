# TOP LEVEL FLOW
include flow/stamps.mk
PYTHON_EXE ?= python3
TOP_WORK ?= $(CURDIR)/build/tfu_top
TOP_VARIANT ?= reva
TOP_CONFIG := $(CURDIR)/flow/tfu_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/base
TOP_BANK_LEF ?= $(CURDIR)/build/tfu_bank/tfu_bank.lef

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Thread count is pinned per stage, since detailed routing depends on it.
TOP_CORES = 4
TOP_ORFS_ARGS = -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) OR_SEED=17
TOP_ORFS = $(MAKE) $(TOP_ORFS_ARGS) DONT_USE_CELLS="$(TOP_DONT_USE)"

# From the clock tree on, hold repair may use the HB delay cells, which the
# platform's *xp* pattern bars. The same list names every other xp cell.
TOP_DONT_USE_CLOCKED = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                       N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS_CLOCKED = $(MAKE) $(TOP_ORFS_ARGS) DONT_USE_CELLS="$(TOP_DONT_USE_CLOCKED)"

.PHONY: tfu_top-floorplan-files tfu_top-synth tfu_top-floorplan tfu_top-place
.PHONY: tfu_top-cts tfu_top-grt tfu_top-route tfu_top-final tfu_top-eco
.PHONY: tfu_top-timing tfu_top-vt tfu_top-image tfu_top-early
.PHONY: tfu_top-clocks tfu_top-congestion tfu_top-eco2 tfu_top-eco2-dry

# FLOORPLAN FILES
# Outline, macro places and pin regions follow the bank abstract.
$(TOP_WORK)/floorplan.mk: flow/tfu_top/floorplan.py $(TOP_BANK_LEF)
	$(PYTHON_EXE) flow/tfu_top/floorplan.py --bank-lef $(TOP_BANK_LEF) \
	  --platform-lef $(FLOW_HOME)/platforms/asap7/lef --out $(TOP_WORK)

# The sign-off configuration names the build folder by revision.
build/tfu_top_$(TOP_VARIANT):
	ln -sfn tfu_top $@

tfu_top-floorplan-files: $(TOP_WORK)/floorplan.mk build/tfu_top_$(TOP_VARIANT)

# STAGES
tfu_top-synth: tfu_top-floorplan-files
	$(TOP_ORFS) synth

tfu_top-floorplan: tfu_top-floorplan-files
	$(TOP_ORFS) floorplan

tfu_top-place: tfu_top-floorplan
	$(TOP_ORFS) place
	$(MAKE) tfu_top-vt TOP_STAGE=3_place

tfu_top-cts: tfu_top-place
	$(TOP_ORFS_CLOCKED) cts

tfu_top-grt: tfu_top-cts
	$(TOP_ORFS_CLOCKED) grt

tfu_top-route: TOP_CORES = 8
tfu_top-route: tfu_top-grt
	$(TOP_ORFS_CLOCKED) route

tfu_top-final: tfu_top-route
	$(TOP_ORFS_CLOCKED) finish
	$(MAKE) tfu_top-vt TOP_STAGE=6_final

# POST-ROUTE ECO
# Edits on the routed database (flow/scripts/eco.tcl with the top's edits in
# flow/tfu_top/eco_edits.tcl): clock groups, SRAMs included, balanced to the
# registers' median; one long gated leaf split; slew, capacitance, setup and
# hold repaired on the final extraction; then every net routed again on the
# incremental global routes. The ECO database and its GDS are the
# FLOW_VARIANT eco, which sign-off reads.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/eco
TOP_ECO_BALANCE_MACROS ?= u_front.u_desc_cache.macro/clk u_front.u_rate_cache.macro/clk
TOP_ECO_BALANCE_TOLERANCE_PS ?= 20
TOP_ECO_BALANCE_RADIUS_UM ?= 60
TOP_ECO_SPLIT_CLOCK_NETS ?= clknet_4_4_0__25071_
TOP_ECO_SLEW_CAP_MARGIN ?= 10
TOP_ECO_TIMING_MARGIN_PS ?= 5

tfu_top-eco: tfu_top-final
	$(MAKE) -f flow/tfu_top.mk $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_final.gds: TOP_CORES = 12
STAMP_INPUTS_top_eco = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/scripts/eco.tcl flow/tfu_top/eco_edits.tcl
STAMP_SETTINGS_top_eco = $(TOP_ECO_ARGS)
$(call stamp,top_eco): | $(TOP_RESULTS)/6_final.odb

$(TOP_ECO_RESULTS)/6_final.gds: $(call stamp,top_eco)
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco $(TOP_ECO_ARGS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ORFS_CLOCKED) FLOW_VARIANT=eco do-finish do-gds

TOP_ECO_ARGS = ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_OUT=$(TOP_ECO_RESULTS) \
	  ECO_SPEF_SLOW=$(TOP_RESULTS)/6_final.spef ECO_SPEF_FAST=$(TOP_RESULTS)/6_final.spef \
	  ECO_EDITS_TCL=$(CURDIR)/flow/tfu_top/eco_edits.tcl ECO_BALANCE=1 ECO_BALANCE_MACROS="$(TOP_ECO_BALANCE_MACROS)" \
	  ECO_BALANCE_TOLERANCE_PS=$(TOP_ECO_BALANCE_TOLERANCE_PS) ECO_BALANCE_RADIUS_UM=$(TOP_ECO_BALANCE_RADIUS_UM) \
	  ECO_SPLIT_CLOCK_NETS="$(TOP_ECO_SPLIT_CLOCK_NETS)" ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
	  ECO_REPAIR_DESIGN=$(TOP_ECO_SLEW_CAP_MARGIN) ECO_REPAIR_TIMING=$(TOP_ECO_TIMING_MARGIN_PS) ECO_REROUTE_ALL=1

# SECOND ECO ROUND
# On the first round's routed database and its extraction
# (flow/tfu_top/eco2_edits.tcl): the first round's delay cells that serve as
# wire buffers become buffers, slew, capacitance, setup and hold are
# repaired with every touched net estimated, and the port registers furthest
# from the port registers' mean clock arrival move to a nearby clock net
# nearer it (FLOW_VARIANT eco2).
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/eco2
# The port registers over the 46.85 ps port skew limit in run
# signoff_top_reva, and the mean clock arrival of all port registers at SS
# there, in ps
TOP_ECO2_PORT_REGISTERS ?= east_stall_q* east_taken* tex_mask* tex_valid* fe_accept* req_ready*
TOP_ECO2_PORT_TARGET_PS ?= 510
TOP_ECO2_SETUP_ARGS ?= -skip_buffer_removal
TOP_ECO2_HOLD_ARGS ?=
TOP_ECO2_FINAL_SETUP_ARGS ?=
TOP_ECO2_DRY_RUN ?=
TOP_ECO2_OUT ?= $(TOP_ECO2_RESULTS)

tfu_top-eco2: tfu_top-eco
	$(MAKE) -f flow/tfu_top.mk $(TOP_ECO2_RESULTS)/6_final.gds

tfu_top-eco2-dry:
	mkdir -p $(TOP_ECO2_OUT)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$(notdir $(TOP_ECO2_OUT)) $(TOP_ECO2_ARGS) ECO2_DRY_RUN=1

TOP_ECO2_ARGS = ECO_ODB=$(TOP_ECO_RESULTS)/6_final.odb ECO_OUT=$(TOP_ECO2_OUT) \
	  ECO_SPEF_SLOW=$(TOP_ECO_RESULTS)/6_final.spef ECO_SPEF_FAST=$(TOP_ECO_RESULTS)/6_final.spef \
	  ECO_EARLIER_CLOCK="$(TOP_ECO2_PORT_REGISTERS)" ECO_CLOCK_TARGET_PS=$(TOP_ECO2_PORT_TARGET_PS) \
	  ECO_CLOCK_DRIVERS="clkbuf_*" \
	  ECO_EDITS_TCL=$(CURDIR)/flow/tfu_top/eco2_edits.tcl ECO2_WIRE_BUFFER=BUFx4f \
	  ECO2_SLEW_CAP_MARGIN=$(TOP_ECO_SLEW_CAP_MARGIN) ECO2_TIMING_MARGIN_PS=$(TOP_ECO_TIMING_MARGIN_PS) \
	  ECO2_SETUP_ARGS="$(TOP_ECO2_SETUP_ARGS)" ECO2_HOLD_ARGS="$(TOP_ECO2_HOLD_ARGS)" \
	  ECO2_FINAL_SETUP_ARGS="$(TOP_ECO2_FINAL_SETUP_ARGS)"

$(TOP_ECO2_RESULTS)/6_final.gds: TOP_CORES = 8
STAMP_INPUTS_top_eco2 = $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef \
	flow/scripts/eco.tcl flow/tfu_top/eco_edits.tcl flow/tfu_top/eco2_edits.tcl
STAMP_SETTINGS_top_eco2 = $(TOP_ECO2_ARGS)
$(call stamp,top_eco2): | $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO2_RESULTS)/6_final.gds: $(call stamp,top_eco2)
	mkdir -p $(TOP_ECO2_RESULTS)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco2 $(TOP_ECO2_ARGS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO2_RESULTS)/5_route.sdc
	$(TOP_ORFS_CLOCKED) FLOW_VARIANT=eco2 do-finish do-gds

# THIRD ECO ROUND
# On the second round's routed database and its extraction
# (flow/tfu_top/eco3_edits.tcl): east_taken's clock pin moves to the leaf of
# the port registers beside it, a chain of delay cells follows the tex_stall
# input buffer, the drivers of pins over the slew limit take stronger
# cells, and nets across the banks get a new buffer and routes on M6 and
# M7. No timing repair runs; every net is routed again in detail.
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/eco3
TOP_ECO3_CLOCK_MOVES ?= east_taken?_SDFF_PN0_:clknet_leaf_65_core_clk_regs
TOP_ECO3_DELAY_DRIVER ?= input448/Y
TOP_ECO3_DELAY_CELLS ?= HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
TOP_ECO3_CROSSING_UM ?= 100
# Nets across the banks get a new buffer and upper-layer routes
TOP_ECO3_CROSSING_BUFFER ?= BUFx16f_ASAP7_75t_SL
TOP_ECO3_CROSSING_LAYERS ?= M6-M7
TOP_ECO3_OUT ?= $(TOP_ECO3_RESULTS)

tfu_top-eco3: tfu_top-eco2
	$(MAKE) -f flow/tfu_top.mk $(TOP_ECO3_RESULTS)/6_final.gds

tfu_top-eco3-dry:
	mkdir -p $(TOP_ECO3_OUT)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$(notdir $(TOP_ECO3_OUT)) $(TOP_ECO3_ARGS) ECO3_DRY_RUN=1

TOP_ECO3_ARGS = ECO_ODB=$(TOP_ECO2_RESULTS)/6_final.odb ECO_OUT=$(TOP_ECO3_OUT) \
	  ECO_SPEF_SLOW=$(TOP_ECO2_RESULTS)/6_final.spef ECO_SPEF_FAST=$(TOP_ECO2_RESULTS)/6_final.spef \
	  ECO_EDITS_TCL=$(CURDIR)/flow/tfu_top/eco3_edits.tcl \
	  ECO3_CLOCK_MOVES="$(TOP_ECO3_CLOCK_MOVES)" ECO3_DELAY_DRIVER=$(TOP_ECO3_DELAY_DRIVER) \
	  ECO3_DELAY_CELLS="$(TOP_ECO3_DELAY_CELLS)" ECO3_CROSSING_UM=$(TOP_ECO3_CROSSING_UM) \
	  ECO3_CROSSING_BUFFER=$(TOP_ECO3_CROSSING_BUFFER) ECO3_CROSSING_LAYERS=$(TOP_ECO3_CROSSING_LAYERS)

$(TOP_ECO3_RESULTS)/6_final.gds: TOP_CORES = 12
STAMP_INPUTS_top_eco3 = $(TOP_ECO2_RESULTS)/6_final.odb $(TOP_ECO2_RESULTS)/6_final.spef \
	flow/scripts/eco.tcl flow/tfu_top/eco_edits.tcl flow/tfu_top/eco3_edits.tcl
STAMP_SETTINGS_top_eco3 = $(TOP_ECO3_ARGS)
$(call stamp,top_eco3): | $(TOP_ECO2_RESULTS)/6_final.gds

$(TOP_ECO3_RESULTS)/6_final.gds: $(call stamp,top_eco3)
	mkdir -p $(TOP_ECO3_RESULTS)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco3 $(TOP_ECO3_ARGS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO3_RESULTS)/5_route.sdc
	$(TOP_ORFS_CLOCKED) FLOW_VARIANT=eco3 do-finish do-gds

# THRESHOLD-VOLTAGE STAGE
# On a routed database and its extraction (flow/scripts/vt_swap.tcl): cells
# on paths that miss setup at SS take their faster twins of the same
# footprint, which keeps every route. A session at FF then lists each
# swapped cell on a path within TOP_VT_HOLD_MARGIN_PS of missing hold, and
# gives cells on paths under TOP_VT_HOLD_FIX_PS of hold slack their slower
# twins; the setup session runs again without those cells, until the list
# of kept cells stays the same. The swaps are made on the routed database, which the stock finish
# and GDS steps then take as the FLOW_VARIANT TOP_VT_VARIANT. Revision A's
# stage runs on the third round (eco3 -> vt), revision B's on its ECO
# (revb -> revb_vt, eco/eco.mk).
TOP_VT_START ?= eco3
TOP_VT_VARIANT ?= vt
TOP_VT_FROM = $(TOP_WORK)/results/asap7/tfu_top/$(TOP_VT_START)
TOP_VT_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/$(TOP_VT_VARIANT)
TOP_VT_MARGIN_PS ?= 5
TOP_VT_HOLD_MARGIN_PS ?= 5
# Endpoints under this hold slack at FF get slower twins on their paths
TOP_VT_HOLD_FIX_PS ?= 2
TOP_VT_MAX ?= 400
TOP_VT_PASSES ?= 4
TOP_VT_ARGS = VT_SWAP_ODB=$(TOP_VT_FROM)/6_final.odb VT_SWAP_SPEF=$(TOP_VT_FROM)/6_final.spef \
	  VT_SWAP_SDC=$(CURDIR)/constraints/tfu_top_func.sdc VT_SWAP_MARGIN_PS=$(TOP_VT_MARGIN_PS) \
	  VT_SWAP_HOLD_MARGIN_PS=$(TOP_VT_HOLD_MARGIN_PS) VT_SWAP_MAX=$(TOP_VT_MAX) VT_SWAP_HOLD_FIX_PS=$(TOP_VT_HOLD_FIX_PS)
TOP_VT_RUN = $(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl $(TOP_VT_ARGS)

tfu_top-vt-stage: tfu_top-eco3
	$(MAKE) -f flow/tfu_top.mk $(TOP_VT_RESULTS)/6_final.gds

STAMP_INPUTS_$(TOP_VT_VARIANT)_stage = $(TOP_VT_FROM)/6_final.odb $(TOP_VT_FROM)/6_final.spef \
	$(TOP_VT_FROM)/5_route.odb flow/scripts/vt_swap.tcl constraints/tfu_top_func.sdc
STAMP_SETTINGS_$(TOP_VT_VARIANT)_stage = $(TOP_VT_ARGS) $(TOP_VT_PASSES)
$(call stamp,$(TOP_VT_VARIANT)_stage): | $(TOP_VT_FROM)/6_final.gds

$(TOP_VT_RESULTS)/6_final.gds: TOP_CORES = 2
$(TOP_VT_RESULTS)/6_final.gds: $(call stamp,$(TOP_VT_VARIANT)_stage)
	mkdir -p $(TOP_VT_RESULTS)
	: > $(TOP_VT_RESULTS)/vt_keep.txt
	: > $(TOP_VT_RESULTS)/vt_hold.txt
	settled=0; \
	for pass in $$(seq 1 $(TOP_VT_PASSES)); do \
	  $(TOP_VT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=$(TOP_VT_VARIANT)_setup_$$pass VT_SWAP_MODE=setup \
	    VT_SWAP_APPLY=$(TOP_VT_RESULTS)/vt_hold.txt VT_SWAP_KEEP=$(TOP_VT_RESULTS)/vt_keep.txt \
	    VT_SWAP_LIST=$(TOP_VT_RESULTS)/vt_swaps.txt || exit 1; \
	  $(TOP_VT_RUN) CORNERS=fast RUN_LOG_NAME_STEM=$(TOP_VT_VARIANT)_hold_$$pass VT_SWAP_MODE=hold \
	    VT_SWAP_APPLY=$(TOP_VT_RESULTS)/vt_swaps.txt VT_SWAP_KEEP=$(TOP_VT_RESULTS)/vt_keep.txt \
	    VT_SWAP_HOLD_IN=$(TOP_VT_RESULTS)/vt_hold.txt \
	    VT_SWAP_HOLD_OUT=$(TOP_VT_RESULTS)/vt_hold_next.txt VT_SWAP_KEEP_OUT=$(TOP_VT_RESULTS)/vt_keep_next.txt || exit 1; \
	  mv $(TOP_VT_RESULTS)/vt_hold_next.txt $(TOP_VT_RESULTS)/vt_hold.txt; \
	  if cmp -s $(TOP_VT_RESULTS)/vt_keep_next.txt $(TOP_VT_RESULTS)/vt_keep.txt; then settled=1; break; fi; \
	  mv $(TOP_VT_RESULTS)/vt_keep_next.txt $(TOP_VT_RESULTS)/vt_keep.txt; \
	done; \
	if [ $$settled -ne 1 ]; then echo "VT stage: the cells kept for hold still changed after $(TOP_VT_PASSES) passes"; exit 1; fi
	$(TOP_VT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=$(TOP_VT_VARIANT)_apply VT_SWAP_MODE=apply \
	  VT_SWAP_ODB=$(TOP_VT_FROM)/5_route.odb VT_SWAP_APPLY=$(TOP_VT_RESULTS)/vt_swaps.txt VT_SWAP_OUT=$(TOP_VT_RESULTS)/5_route.odb
	cp $(TOP_VT_FROM)/5_route.sdc $(TOP_VT_RESULTS)/5_route.sdc
	$(TOP_ORFS_CLOCKED) FLOW_VARIANT=$(TOP_VT_VARIANT) do-finish do-gds
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share_$(TOP_VT_VARIANT) \
	  VT_ODB=$(TOP_VT_RESULTS)/6_final.odb SLVT_MAX_PCT=32

# SLEW STAGE
# On a routed database after its threshold-voltage stage
# (flow/scripts/slew_swap.tcl): the driver of each standard-cell pin over
# TOP_SLEW_LIMIT_PS at SS takes its faster twin of the same footprint, which
# keeps every route; the swaps are made on the routed database (the mode
# apply of flow/scripts/vt_swap.tcl), which the stock finish and GDS steps
# then take as the FLOW_VARIANT TOP_SLEW_VARIANT. The limit stands 10 ps
# under the library's 320 ps for the difference between the flow's
# extraction and sign-off's.
# With TOP_SLEW_KEEP_GOING=1 a stage that leaves pins over the limit still
# applies its swaps and goes on to finish and GDS, and sign-off judges what
# is left; revision B's stage runs so (eco/eco.mk).
TOP_SLEW_START ?= vt5b
TOP_SLEW_VARIANT ?= vt5b_slew
TOP_SLEW_LIMIT_PS ?= 310
TOP_SLEW_FROM = $(TOP_WORK)/results/asap7/tfu_top/$(TOP_SLEW_START)
TOP_SLEW_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/$(TOP_SLEW_VARIANT)
TOP_SLEW_ARGS = SLEW_SWAP_ODB=$(TOP_SLEW_FROM)/6_final.odb SLEW_SWAP_SPEF=$(TOP_SLEW_FROM)/6_final.spef \
	  SLEW_SWAP_SDC=$(CURDIR)/constraints/tfu_top_func.sdc SLEW_SWAP_LIMIT_PS=$(TOP_SLEW_LIMIT_PS) SLEW_SWAP_ROUNDS=3

tfu_top-slew-stage: tfu_top-vt5b-stage
	$(MAKE) -f flow/tfu_top.mk $(TOP_SLEW_RESULTS)/6_final.gds

STAMP_INPUTS_$(TOP_SLEW_VARIANT)_stage = $(TOP_SLEW_FROM)/6_final.odb $(TOP_SLEW_FROM)/6_final.spef \
	$(TOP_SLEW_FROM)/5_route.odb flow/scripts/slew_swap.tcl flow/scripts/vt_swap.tcl constraints/tfu_top_func.sdc
STAMP_SETTINGS_$(TOP_SLEW_VARIANT)_stage = $(TOP_SLEW_ARGS)
$(call stamp,$(TOP_SLEW_VARIANT)_stage): | $(TOP_SLEW_FROM)/6_final.gds

$(TOP_SLEW_RESULTS)/6_final.gds: TOP_CORES = 2
$(TOP_SLEW_RESULTS)/6_final.gds: $(call stamp,$(TOP_SLEW_VARIANT)_stage)
	mkdir -p $(TOP_SLEW_RESULTS)
	$(TOP_ORFS_CLOCKED) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/slew_swap.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_SLEW_VARIANT)_swaps $(TOP_SLEW_ARGS) SLEW_SWAP_LIST=$(TOP_SLEW_RESULTS)/slew_swaps.txt \
	  $(if $(filter 1,$(TOP_SLEW_KEEP_GOING)),|| echo "Slew stage: pins stay over $(TOP_SLEW_LIMIT_PS) ps; the swaps made are applied and sign-off judges the rest")
	$(TOP_ORFS_CLOCKED) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_SLEW_VARIANT)_apply VT_SWAP_MODE=apply VT_SWAP_ODB=$(TOP_SLEW_FROM)/5_route.odb \
	  VT_SWAP_APPLY=$(TOP_SLEW_RESULTS)/slew_swaps.txt VT_SWAP_OUT=$(TOP_SLEW_RESULTS)/5_route.odb
	cp $(TOP_SLEW_FROM)/5_route.sdc $(TOP_SLEW_RESULTS)/5_route.sdc
	$(TOP_ORFS_CLOCKED) FLOW_VARIANT=$(TOP_SLEW_VARIANT) do-finish do-gds

# FOURTH ECO ROUND
# On the threshold-voltage stage's database after the third round
# (flow/tfu_top/eco4_edits.tcl): the nets of the pins still over the slew
# limit, all across the banks, get a rule of triple spacing and their
# drivers a faster twin of the same footprint; every net is routed again in detail. The
# threshold-voltage stage then runs again on it (eco4 -> vt4), and sign-off
# reads that database.
TOP_ECO4_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/eco4
TOP_ECO4_FROM = $(TOP_WORK)/results/asap7/tfu_top/vt
# Three times the least spacing of each layer, in um
TOP_ECO4_NDR_SPACING ?= M2 0.054 M3 0.054 M4 0.072 M5 0.072 M6 0.096 M7 0.096
# Sign-off's pins over the slew limit in run signoff_top_reva3
TOP_ECO4_NDR_PINS ?= place8840/A u_front.stall_seen?_SDFF_PN0_/D clkbuf_leaf_1_core_clk/A _41615_/A \
	_41578_/A place9850/A _40292_/A _40281_/B
TOP_ECO4_OUT ?= $(TOP_ECO4_RESULTS)

tfu_top-eco4: tfu_top-vt-stage
	$(MAKE) -f flow/tfu_top.mk $(TOP_ECO4_RESULTS)/6_final.gds

tfu_top-vt4-stage: tfu_top-eco4
	$(MAKE) -f flow/tfu_top.mk $(TOP_WORK)/results/asap7/tfu_top/vt4/6_final.gds TOP_VT_START=eco4 TOP_VT_VARIANT=vt4

tfu_top-eco4-dry:
	mkdir -p $(TOP_ECO4_OUT)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$(notdir $(TOP_ECO4_OUT)) $(TOP_ECO4_ARGS) ECO4_DRY_RUN=1

TOP_ECO4_ARGS = ECO_ODB=$(TOP_ECO4_FROM)/6_final.odb ECO_OUT=$(TOP_ECO4_OUT) \
	  ECO_SPEF_SLOW=$(TOP_ECO4_FROM)/6_final.spef ECO_SPEF_FAST=$(TOP_ECO4_FROM)/6_final.spef \
	  ECO_EDITS_TCL=$(CURDIR)/flow/tfu_top/eco4_edits.tcl ECO4_NDR_SPACING="$(TOP_ECO4_NDR_SPACING)" \
	  ECO4_NDR_PINS="$(TOP_ECO4_NDR_PINS)"

$(TOP_ECO4_RESULTS)/6_final.gds: TOP_CORES = 12
STAMP_INPUTS_top_eco4 = $(TOP_ECO4_FROM)/6_final.odb $(TOP_ECO4_FROM)/6_final.spef \
	flow/scripts/eco.tcl flow/tfu_top/eco_edits.tcl flow/tfu_top/eco4_edits.tcl
STAMP_SETTINGS_top_eco4 = $(TOP_ECO4_ARGS)
$(call stamp,top_eco4): | $(TOP_ECO4_FROM)/6_final.gds

$(TOP_ECO4_RESULTS)/6_final.gds: $(call stamp,top_eco4)
	mkdir -p $(TOP_ECO4_RESULTS)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco4 $(TOP_ECO4_ARGS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO4_RESULTS)/5_route.sdc
	$(TOP_ORFS_CLOCKED) FLOW_VARIANT=eco4 do-finish do-gds

# FIFTH ECO ROUND
# On the threshold-voltage stage's database after the third round
# (flow/tfu_top/eco5_edits.tcl): the fourth round's spacing rule, a delay
# cell ahead of the scan inputs that it made miss hold, and buffer chains on
# the fill-data nets to the banks; every net is routed again in detail. The
# threshold-voltage stage then runs again on it (eco5 -> vt5).
# With the chains, the incremental global route did not end in any of three
# trials (runs top_eco5_trial1 to 3, runs/tfu_top.rst); sign-off reads the
# round without them (eco5b, below).
TOP_ECO5_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/eco5
TOP_ECO5_FROM = $(TOP_WORK)/results/asap7/tfu_top/vt
# Scan inputs that missed hold at FF after the fourth round (run top_vt4)
TOP_ECO5_HOLD_PINS ?= u_fill.miss_addr??56???_DFF_P_/SI u_fill.miss_addr??55???_DFF_P_/SI \
	u_fill.miss_addr??39???_DFF_P_/SI bmiss_pop??0???_SDFF_PN0_/SI
TOP_ECO5_OUT ?= $(TOP_ECO5_RESULTS)

tfu_top-eco5: tfu_top-vt-stage
	$(MAKE) -f flow/tfu_top.mk $(TOP_ECO5_RESULTS)/6_final.gds

tfu_top-vt5-stage: tfu_top-eco5
	$(MAKE) -f flow/tfu_top.mk $(TOP_WORK)/results/asap7/tfu_top/vt5/6_final.gds TOP_VT_START=eco5 TOP_VT_VARIANT=vt5

tfu_top-eco5-dry:
	mkdir -p $(TOP_ECO5_OUT)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$(notdir $(TOP_ECO5_OUT))_dry $(TOP_ECO5_ARGS) ECO5_DRY_RUN=1

TOP_ECO5_ARGS = ECO_ODB=$(TOP_ECO5_FROM)/6_final.odb ECO_OUT=$(TOP_ECO5_OUT) \
	  ECO_SPEF_SLOW=$(TOP_ECO5_FROM)/6_final.spef ECO_SPEF_FAST=$(TOP_ECO5_FROM)/6_final.spef \
	  ECO_EDITS_TCL=$(CURDIR)/flow/tfu_top/eco5_edits.tcl ECO5_NDR_SPACING="$(TOP_ECO4_NDR_SPACING)" \
	  ECO5_NDR_PINS="$(TOP_ECO4_NDR_PINS)" ECO5_HOLD_PINS="$(TOP_ECO5_HOLD_PINS)" \
	  ECO5_HOLD_CELL=HB4xp67_ASAP7_75t_R ECO5_CHAIN_CELL=BUFx6f_ASAP7_75t_L \
	  ECO5_BANK_SLEW_PS=320 ECO5_NEAR_UM=45 ECO5_CHAIN_OFFSET_UM=14 \
	  ECO5_CHAIN_COLUMNS=6 ECO5_CHAIN_STEP_UM=1.8 ECO5_SKIP_Y="110 170"

$(TOP_ECO5_RESULTS)/6_final.gds: TOP_CORES = 12
STAMP_INPUTS_top_eco5 = $(TOP_ECO5_FROM)/6_final.odb $(TOP_ECO5_FROM)/6_final.spef \
	flow/scripts/eco.tcl flow/tfu_top/eco_edits.tcl flow/tfu_top/eco5_edits.tcl
STAMP_SETTINGS_top_eco5 = $(TOP_ECO5_ARGS)
$(call stamp,top_eco5): | $(TOP_ECO5_FROM)/6_final.gds

$(TOP_ECO5_RESULTS)/6_final.gds: $(call stamp,top_eco5)
	mkdir -p $(TOP_ECO5_RESULTS)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco5 $(TOP_ECO5_ARGS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO5_RESULTS)/5_route.sdc
	$(TOP_ORFS_CLOCKED) FLOW_VARIANT=eco5 do-finish do-gds

# The fifth round without the fill-data chains (FLOW_VARIANT eco5b): the
# spacing rule and the delay cells alone, whose incremental global route took
# minutes in the fourth round. ECO5_BANK_SLEW_PS above any slew picks no net.
TOP_ECO5B_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/eco5b
TOP_ECO5B_ARGS = $(subst ECO_OUT=$(TOP_ECO5_OUT),ECO_OUT=$(TOP_ECO5B_RESULTS),$(subst ECO5_BANK_SLEW_PS=320,ECO5_BANK_SLEW_PS=1000000,$(TOP_ECO5_ARGS)))

tfu_top-eco5b: tfu_top-vt-stage
	$(MAKE) -f flow/tfu_top.mk $(TOP_ECO5B_RESULTS)/6_final.gds

tfu_top-vt5b-stage: tfu_top-eco5b
	$(MAKE) -f flow/tfu_top.mk $(TOP_WORK)/results/asap7/tfu_top/vt5b/6_final.gds TOP_VT_START=eco5b TOP_VT_VARIANT=vt5b

$(TOP_ECO5B_RESULTS)/6_final.gds: TOP_CORES = 8
STAMP_INPUTS_top_eco5b = $(STAMP_INPUTS_top_eco5)
STAMP_SETTINGS_top_eco5b = $(TOP_ECO5B_ARGS)
$(call stamp,top_eco5b): | $(TOP_ECO5_FROM)/6_final.gds

$(TOP_ECO5B_RESULTS)/6_final.gds: $(call stamp,top_eco5b)
	mkdir -p $(TOP_ECO5B_RESULTS)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco5b $(TOP_ECO5B_ARGS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO5B_RESULTS)/5_route.sdc
	$(TOP_ORFS_CLOCKED) FLOW_VARIANT=eco5b do-finish do-gds

# Global-route probe of the fifth round's new nets on the routed design
# (flow/scripts/grt_probe.tcl): a few minutes, against the hour of a round.
TOP_ECO5_PROBE_OUT ?= $(CURDIR)/build/tfu_top_eco5_probe
tfu_top-eco5-grt-probe:
	mkdir -p $(TOP_ECO5_PROBE_OUT)
	$(TOP_ORFS_CLOCKED) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_probe.tcl RUN_LOG_NAME_STEM=eco5_grt_probe \
	  GR_EDITS=1 GR_OUT=$(TOP_ECO5_PROBE_OUT) $(TOP_ECO5_ARGS)

# SIXTH ECO ROUND
# The fifth round with its fill-data chains (flow/tfu_top/eco5_edits.tcl,
# the same settings) on the same database, through
# flow/scripts/eco_full_grt.tcl: its global route routes only the nets
# without wires, and every other net keeps its stored global route. Every
# net is then routed again in detail, as in the fifth round. The
# threshold-voltage and slew stages then run on it (eco6 -> vt6 -> vt6_slew).
# The new and changed nets take their global routes on TOP_ECO6_NEW_NET_LAYERS,
# as the third round's nets across the banks took M6-M7.
# - On M6-M7 with all 273 nets over 320 ps at a bank pin, the global routes
#   gave 295.0 ps at the worst load pin with BUFx12f chain buffers and
#   317.2 ps with BUFx6f (runs top_eco6_grt_x12, top_eco6_grt_m67), but the
#   detailed router still had 5,930 violations after seven passes, shorts
#   on M6 and M7 beside the banks, and was stopped (run top_eco6_m67x12).
# - On M6-M7 with fewer nets the global route stopped in maze routing
#   (GRT-0183) on net14632, which carries the spacing rule (runs
#   top_eco6_grt_t500, top_eco6_grt_t700).
# - On M5-M7 it routes. With the nets over 500 ps (89 nets, 182 buffers) 8
#   load pins estimate over 320 ps; with the nets over 700 ps (24 nets, 48
#   buffers) 2 do, u_front.stall_seen's D pin on the spaced net (408.4 ps)
#   and one chain input (320.7 ps) (runs top_eco6_grt_t500m5,
#   top_eco6_grt_t700m5); with the nets over 600 ps the global route
#   stopped on net14632 again (run top_eco6_grt_t600m5). The worst flat
#   misses were on nets whose u_bank0 pin sees 1,424, 1,261 and 753 ps at SS
#   (bfill_data[189], bfill_data[247], bret_pop; run flat_vt5b), so the
#   chains take the nets over 700 ps.
# - With those settings the detailed router went from 16,202 violations to
#   24 in 17 passes, then stood between 24 and 46 (shorts on M6) and was
#   stopped after 100 min (run top_eco6_t700).
# The round is not adopted: sign-off reads vt5b_slew, and the fill-data
# slew into the far banks stays as it was.
TOP_ECO6_RESULTS = $(TOP_WORK)/results/asap7/tfu_top/eco6
TOP_ECO6_OUT ?= $(TOP_ECO6_RESULTS)
TOP_ECO6_NEW_NET_LAYERS ?= M5-M7
TOP_ECO6_CHAIN_CELL ?= BUFx12f_ASAP7_75t_L
TOP_ECO6_BANK_SLEW_PS ?= 700
TOP_ECO6_ARGS = $(subst ECO5_BANK_SLEW_PS=320,ECO5_BANK_SLEW_PS=$(TOP_ECO6_BANK_SLEW_PS), \
	  $(subst ECO5_CHAIN_CELL=BUFx6f_ASAP7_75t_L,ECO5_CHAIN_CELL=$(TOP_ECO6_CHAIN_CELL), \
	  $(subst ECO_OUT=$(TOP_ECO5_OUT),ECO_OUT=$(TOP_ECO6_OUT),$(TOP_ECO5_ARGS)))) \
	  ECO_NEW_NET_LAYERS=$(TOP_ECO6_NEW_NET_LAYERS)

.PHONY: tfu_top-eco6 tfu_top-vt6-stage tfu_top-eco6-grt
tfu_top-eco6: tfu_top-vt-stage
	$(MAKE) -f flow/tfu_top.mk $(TOP_ECO6_RESULTS)/6_final.gds

tfu_top-vt6-stage: tfu_top-eco6
	$(MAKE) -f flow/tfu_top.mk $(TOP_WORK)/results/asap7/tfu_top/vt6/6_final.gds TOP_VT_START=eco6 TOP_VT_VARIANT=vt6

# The round up to its global route, which it checks; nothing is written.
tfu_top-eco6-grt:
	mkdir -p $(TOP_ECO6_OUT)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_full_grt.tcl \
	  RUN_LOG_NAME_STEM=$(notdir $(TOP_ECO6_OUT))_grt $(TOP_ECO6_ARGS) ECO_GLOBAL_ROUTE_ONLY=1

$(TOP_ECO6_RESULTS)/6_final.gds: TOP_CORES = 8
STAMP_INPUTS_top_eco6 = $(STAMP_INPUTS_top_eco5) flow/scripts/eco_full_grt.tcl
STAMP_SETTINGS_top_eco6 = $(TOP_ECO6_ARGS)
$(call stamp,top_eco6): | $(TOP_ECO5_FROM)/6_final.gds

$(TOP_ECO6_RESULTS)/6_final.gds: $(call stamp,top_eco6)
	mkdir -p $(TOP_ECO6_RESULTS)
	$(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_full_grt.tcl RUN_LOG_NAME_STEM=eco6 $(TOP_ECO6_ARGS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO6_RESULTS)/5_route.sdc
	$(TOP_ORFS_CLOCKED) FLOW_VARIANT=eco6 do-finish do-gds

# REPORTS
TOP_STAGE ?= 3_place
TOP_CORNER ?= slow
tfu_top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_paths.tcl RUN_LOG_NAME_STEM=paths_$(TOP_STAGE)_$(TOP_CORNER) \
	  REPORT_ODB=$(TOP_STAGE).odb REPORT_SDC=$(CURDIR)/constraints/tfu_top_func.sdc REPORT_CORNER=$(TOP_CORNER)

# Latency and skew of the tree, with the banks' insertion delay from their views
tfu_top-clocks:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tfu_top/clock_report.tcl RUN_LOG_NAME_STEM=clocks_$(TOP_STAGE)_$(TOP_CORNER) \
	  REPORT_ODB=$(TOP_STAGE).odb REPORT_SDC=$(CURDIR)/constraints/tfu_top_func.sdc REPORT_CORNER=$(TOP_CORNER)

# Overflowing cells of the global router's report over the macros
OPENROAD_EXE ?= openroad
TOP_CONGESTION_REPORT ?= $(TOP_WORK)/reports/asap7/tfu_top/base/congestion-5.rpt
tfu_top-congestion:
	$(OPENROAD_EXE) -python -exit -threads 1 flow/tfu_top/congestion_image.py $(TOP_RESULTS)/$(TOP_STAGE).odb \
	  $(TOP_CONGESTION_REPORT) $(CURDIR)/build/tfu_top_5_1_grt_congestion.png

tfu_top-vt:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_$(TOP_STAGE) \
	  VT_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb SLVT_MAX_PCT=32

tfu_top-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image_$(TOP_STAGE) \
	  IMAGE_ODB=$(TOP_STAGE).odb IMAGE_PNG=$(CURDIR)/build/tfu_top_$(TOP_STAGE).png

tfu_top-early:
	signoff run signoff/tfu_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff_early_top

# AREA IN WINDOWS
# Logic and fill area beside u_bank1 on the database that sign-off reads
# (flow/scripts/area_window.tcl), for the records.
TOP_AREA_ODB ?= $(TOP_WORK)/results/asap7/tfu_top/vt5b_slew/6_final.odb
TOP_AREA_WINDOWS ?= {37 110 52 170} {30 95 52 110} {30 170 52 190}
.PHONY: tfu_top-area-windows
tfu_top-area-windows:
	AREA_ODB=$(TOP_AREA_ODB) AREA_WINDOWS="$(TOP_AREA_WINDOWS)" openroad -exit -threads 1 flow/scripts/area_window.tcl
