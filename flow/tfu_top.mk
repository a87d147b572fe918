# TOP LEVEL FLOW
include flow/stages.mk
include flow/tfu_bank.mk
PYTHON_EXE ?= python3
TOP_WORK ?= $(CURDIR)/build/tfu_top
TOP_VARIANT ?= reva
TOP_CONFIG := $(CURDIR)/flow/tfu_top/config.mk
TOP_VARIANTS = $(TOP_WORK)/results/asap7/tfu_top
TOP_RESULTS = $(TOP_VARIANTS)/base
TOP_BANK_LEF ?= $(CURDIR)/build/tfu_bank/tfu_bank.lef
# The bank's views after its post-route ECO, which the stages after routing,
# sign-off and the project's checks read
TOP_BANK_LIBS = $(CURDIR)/build/tfu_bank/tfu_bank_slow.lib $(CURDIR)/build/tfu_bank/tfu_bank_fast.lib
# The routed bank's views, which the stages from synthesis through routing
# read, so that the top starts while the bank's ECO runs (flow/tfu_bank.mk)
TOP_EARLY_BANK_LIBS = $(BANK_ROUTE_VIEW_LIBS)

# Revision A's final database, which sign-off, flat timing, stacked IR,
# scan flush, hand-off and revision B's layout ECO read
TOP_FINAL_STAGE ?= eco
TOP_FINAL_RESULTS = $(TOP_VARIANTS)/$(TOP_FINAL_STAGE)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Thread count is pinned per stage, since detailed routing depends on it.
# The route stage takes 14: the bank's sign-off (4) and scan flush (1)
# end before or within minutes of its start.
TOP_CORES = 4
TOP_ROUTE_CORES = 14
TOP_ORFS_ARGS = -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) OR_SEED=17
TOP_ORFS = $(MAKE) $(TOP_ORFS_ARGS) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS_EARLY = $(TOP_ORFS) BANK_LIB_DIR=$(BANK_ROUTE_VIEWS)

# From the clock tree on, hold repair may use the HB delay cells, which the
# platform's *xp* pattern bars. The same list names every other xp cell.
TOP_DONT_USE_CLOCKED = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                       N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS_CLOCKED = $(MAKE) $(TOP_ORFS_ARGS) DONT_USE_CELLS="$(TOP_DONT_USE_CLOCKED)"
TOP_ORFS_CLOCKED_EARLY = $(TOP_ORFS_CLOCKED) BANK_LIB_DIR=$(BANK_ROUTE_VIEWS)

# SLVT share of one stage's database, at most 32% of the cells
top_vt_share = $(TOP_ORFS_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_$(1) \
	  VT_ODB=$(TOP_RESULTS)/$(1).odb SLVT_MAX_PCT=32

.PHONY: tfu_top-floorplan-files tfu_top-synth tfu_top-floorplan tfu_top-place
.PHONY: tfu_top-cts tfu_top-grt tfu_top-route tfu_top-final tfu_top-vt-stage
.PHONY: tfu_top-slew-stage tfu_top-eco-stage tfu_top-reva tfu_top-timing tfu_top-vt tfu_top-image
.PHONY: tfu_top-early tfu_top-clocks tfu_top-congestion

# FLOORPLAN FILES
# Outline, macro places and pin regions follow the bank abstract.
$(TOP_WORK)/floorplan.mk: flow/tfu_top/floorplan.py $(TOP_BANK_LEF)
	$(PYTHON_EXE) flow/tfu_top/floorplan.py --bank-lef $(TOP_BANK_LEF) \
	  --platform-lef $(FLOW_HOME)/platforms/asap7/lef --out $(TOP_WORK)

# The sign-off configuration names the build folder by revision.
build/tfu_top_$(TOP_VARIANT):
	ln -sfn tfu_top $@

tfu_top-floorplan-files: $(TOP_WORK)/floorplan.mk build/tfu_top_$(TOP_VARIANT)

# CI's synthesis, with ORFS's own date checks
tfu_top-synth: tfu_top-floorplan-files
	$(TOP_ORFS) synth

# STAGES
# As the bank's (flow/tfu_bank.mk): ORFS's do- targets of one stage on the
# previous stage's database, run again when the content of the inputs or
# settings changes. The floorplan files are a stage of their own here, on
# the bank abstract's stage.
TOP_FLOORPLAN_FILES = $(addprefix $(TOP_WORK)/,floorplan.mk macro_place.tcl io_pins.tcl)
TOP_FLOORPLAN_DONE = $(TOP_WORK)/floorplan_files.sha1
STAMP_INPUTS_top_floorplan_files = flow/tfu_top/floorplan.py $(BANK_ABSTRACT_DONE)
STAMP_SETTINGS_top_floorplan_files = $(TOP_BANK_LEF) $(FLOW_HOME)/platforms/asap7/lef $(TOP_WORK)
$(call stamp,top_floorplan_files): | $(BANK_ABSTRACT_DONE)

$(TOP_FLOORPLAN_DONE): $(call stamp,top_floorplan_files)
	$(STAGE_TIME) top_floorplan_files $(PYTHON_EXE) flow/tfu_top/floorplan.py --bank-lef $(TOP_BANK_LEF) \
	  --platform-lef $(FLOW_HOME)/platforms/asap7/lef --out $(TOP_WORK)
	sha1sum $(TOP_FLOORPLAN_FILES) > $@
$(eval $(call recheck_outputs,$(TOP_FLOORPLAN_DONE)))

TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
# flow.sdc sources the functional SDC, so both are inputs of every stage.
TOP_INPUTS = flow/tfu_top/config.mk flow/tfu_top/flow.sdc flow/scripts/set_rc.tcl constraints/tfu_top_func.sdc $(TOP_BANK_LEF) $(TOP_EARLY_BANK_LIBS)

# $(1) stage, $(2) result, $(3) previous results, $(4) threads, $(5) ORFS
# command, $(6) ORFS targets, $(7) further inputs, $(8) command after the
# ORFS targets
define top_stage
STAMP_INPUTS_top_$(1) = $(3) $$(TOP_INPUTS) $(7)
STAMP_SETTINGS_top_$(1) = $$(call stage_settings,$$($(5)) $(6) $(8))
$(2) $$(call stamp,top_$(1)): private TOP_CORES = $(4)
$$(call stamp,top_$(1)): | $(3)
$(2): $$(call stamp,top_$(1))
	$$(STAGE_TIME) top_$(1) $$($(5)) $$(ORFS_SERIAL) $(6)
	$(if $(8),$$(STAGE_TIME) top_$(1) $(8))
endef

$(eval $(call top_stage,synth,$(TOP_RESULTS)/1_synth.odb,$(BANK_ROUTE_VIEWS_DONE) $(TOP_FLOORPLAN_DONE),4,TOP_ORFS_EARLY, \
  do-yosys-canonicalize do-yosys do-1_synth,$(TOP_RTL) flow/scripts/synth.tcl flow/scripts/clock_gates.tcl))
$(eval $(call top_stage,floorplan,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_DONE),4,TOP_ORFS_EARLY, \
  do-floorplan,$(TOP_FLOORPLAN_FILES) flow/tfu_top/pdn.tcl flow/scripts/scan_swap.tcl))
$(eval $(call top_stage,place,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/2_floorplan.odb,4,TOP_ORFS_EARLY,do-place, \
  flow/scripts/scan_stitch.tcl flow/tfu_top/post_global_place.tcl flow/scripts/vt_share.tcl,$$(call top_vt_share,3_place)))
$(eval $(call top_stage,cts,$(TOP_RESULTS)/4_cts.odb,$(TOP_RESULTS)/3_place.odb,4,TOP_ORFS_CLOCKED_EARLY,do-cts, \
  flow/tfu_top/pre_cts.tcl flow/tfu_top/post_cts.tcl))
$(eval $(call top_stage,grt,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/4_cts.odb,4,TOP_ORFS_CLOCKED_EARLY,do-grt, \
  flow/tfu_top/pre_grt.tcl flow/tfu_top/crossing.tcl flow/tfu_top/clock_balance.tcl \
  $(wildcard flow/tfu_top/post_grt.tcl)))
$(eval $(call top_stage,route,$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_ROUTE_CORES),TOP_ORFS_CLOCKED_EARLY, \
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call top_stage,final,$(TOP_RESULTS)/6_final.gds,$(TOP_RESULTS)/5_route.odb,4,TOP_ORFS_CLOCKED_EARLY,do-finish do-gds, \
  flow/tfu_top/upper_layer_rc.tcl $(BANK_ECO_RESULTS)/6_final.gds flow/scripts/vt_share.tcl,$$(call top_vt_share,6_final)))

# The final stage merges the bank's layout from its post-route ECO.
$(call stamp,top_final): | $(BANK_ECO_RESULTS)/6_final.gds

tfu_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
tfu_top-place: $(TOP_RESULTS)/3_place.odb
tfu_top-cts: $(TOP_RESULTS)/4_cts.odb
tfu_top-grt: $(TOP_RESULTS)/5_1_grt.odb
tfu_top-route: $(TOP_RESULTS)/5_route.odb
tfu_top-final: $(TOP_RESULTS)/6_final.gds

# THRESHOLD-VOLTAGE STAGE
# On a routed database and its extraction (flow/scripts/vt_swap.tcl): cells
# on paths that miss setup at SS take their faster twins of the same
# footprint, which keeps every route. A session at FF then lists each
# swapped cell on a path within TOP_VT_HOLD_MARGIN_PS of missing hold, and
# gives cells on paths under TOP_VT_HOLD_FIX_PS of hold slack their slower
# twins; a session at SS does the same on top of those swaps, since hold at
# SS was missed by 0.48 ps where FF met it (run signoff_top_revb_eco9). The
# setup session runs again without the kept cells, until the list of kept
# cells stays the same. The swaps are made on the routed database,
# which the stock finish and GDS steps then take as a FLOW_VARIANT of its
# own. Revision A's stage runs on the routed database (base -> vt),
# revision B's on its ECO (revb -> revb_vt, eco/eco.mk). TOP_VT_START and
# TOP_VT_VARIANT name one more such stage.
TOP_VT_START ?= base
TOP_VT_VARIANT ?= vt
TOP_VT_RESULTS = $(TOP_VARIANTS)/$(TOP_VT_VARIANT)
TOP_VT_MARGIN_PS ?= 5
TOP_VT_HOLD_MARGIN_PS ?= 5
# Endpoints under this hold slack at FF get slower twins on their paths
TOP_VT_HOLD_FIX_PS ?= 2
TOP_VT_MAX ?= 400
# Four passes did not settle on the rebuilt top; eight did (run top_next_g1_vt).
TOP_VT_PASSES ?= 8
top_vt_args = VT_SWAP_ODB=$(TOP_VARIANTS)/$(1)/6_final.odb VT_SWAP_SPEF=$(TOP_VARIANTS)/$(1)/6_final.spef \
	  VT_SWAP_SDC=$(CURDIR)/constraints/tfu_top_func.sdc VT_SWAP_MARGIN_PS=$(TOP_VT_MARGIN_PS) \
	  VT_SWAP_HOLD_MARGIN_PS=$(TOP_VT_HOLD_MARGIN_PS) VT_SWAP_MAX=$(TOP_VT_MAX) VT_SWAP_HOLD_FIX_PS=$(TOP_VT_HOLD_FIX_PS)

# The recipe of a stage after route: $* is the stage's variant, and
# TOP_START_$* the variant that it starts from.
TOP_STAGE_FROM = $(TOP_VARIANTS)/$(TOP_START_$*)
TOP_STAGE_TO = $(TOP_VARIANTS)/$*
TOP_VT_RUN = $(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl $(call top_vt_args,$(TOP_START_$*)) \
	  $(TOP_VT_EXTRA_$*)

define top_vt_recipe
mkdir -p $(TOP_STAGE_TO)
: > $(TOP_STAGE_TO)/vt_keep.txt
: > $(TOP_STAGE_TO)/vt_hold.txt
settled=0; \
for pass in $$(seq 1 $(TOP_VT_PASSES)); do \
  $(STAGE_TIME) top_$* $(TOP_VT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=$*_setup_$$pass VT_SWAP_MODE=setup \
    VT_SWAP_APPLY=$(TOP_STAGE_TO)/vt_hold.txt VT_SWAP_KEEP=$(TOP_STAGE_TO)/vt_keep.txt \
    VT_SWAP_LIST=$(TOP_STAGE_TO)/vt_swaps.txt || exit 1; \
  $(STAGE_TIME) top_$* $(TOP_VT_RUN) CORNERS=fast RUN_LOG_NAME_STEM=$*_hold_$$pass VT_SWAP_MODE=hold \
    VT_SWAP_APPLY=$(TOP_STAGE_TO)/vt_swaps.txt VT_SWAP_KEEP=$(TOP_STAGE_TO)/vt_keep.txt \
    VT_SWAP_HOLD_IN=$(TOP_STAGE_TO)/vt_hold.txt \
    VT_SWAP_HOLD_OUT=$(TOP_STAGE_TO)/vt_hold_fast.txt VT_SWAP_KEEP_OUT=$(TOP_STAGE_TO)/vt_keep_fast.txt || exit 1; \
  cat $(TOP_STAGE_TO)/vt_swaps.txt $(TOP_STAGE_TO)/vt_hold_fast.txt > $(TOP_STAGE_TO)/vt_apply_slow.txt; \
  $(STAGE_TIME) top_$* $(TOP_VT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=$*_hold_slow_$$pass VT_SWAP_MODE=hold \
    VT_SWAP_APPLY=$(TOP_STAGE_TO)/vt_apply_slow.txt VT_SWAP_KEEP=$(TOP_STAGE_TO)/vt_keep_fast.txt \
    VT_SWAP_HOLD_IN=$(TOP_STAGE_TO)/vt_hold_fast.txt \
    VT_SWAP_HOLD_OUT=$(TOP_STAGE_TO)/vt_hold_next.txt VT_SWAP_KEEP_OUT=$(TOP_STAGE_TO)/vt_keep_next.txt || exit 1; \
  mv $(TOP_STAGE_TO)/vt_hold_next.txt $(TOP_STAGE_TO)/vt_hold.txt; \
  if cmp -s $(TOP_STAGE_TO)/vt_keep_next.txt $(TOP_STAGE_TO)/vt_keep.txt; then settled=1; break; fi; \
  mv $(TOP_STAGE_TO)/vt_keep_next.txt $(TOP_STAGE_TO)/vt_keep.txt; \
done; \
if [ $$settled -ne 1 ]; then echo "VT stage: the cells kept for hold still changed after $(TOP_VT_PASSES) passes"; exit 1; fi
$(STAGE_TIME) top_$* $(TOP_VT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=$*_apply VT_SWAP_MODE=apply \
  VT_SWAP_ODB=$(TOP_STAGE_FROM)/5_route.odb VT_SWAP_APPLY=$(TOP_STAGE_TO)/vt_swaps.txt VT_SWAP_OUT=$(TOP_STAGE_TO)/5_route.odb
cp $(TOP_STAGE_FROM)/5_route.sdc $(TOP_STAGE_TO)/5_route.sdc
$(STAGE_TIME) top_$* $(TOP_ORFS_CLOCKED) $(ORFS_SERIAL) FLOW_VARIANT=$* do-finish do-gds
$(STAGE_TIME) top_$* $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share_$* \
  VT_ODB=$(TOP_STAGE_TO)/6_final.odb SLVT_MAX_PCT=32
endef

# $(1) start variant, $(2) variant. The first definition of a variant stands.
define top_vt_stage
ifndef TOP_START_$(2)
TOP_START_$(2) = $(1)
STAMP_INPUTS_$(2)_stage = $(TOP_VARIANTS)/$(1)/6_final.odb $(TOP_VARIANTS)/$(1)/6_final.spef \
	$(TOP_VARIANTS)/$(1)/5_route.odb flow/scripts/vt_swap.tcl constraints/tfu_top_func.sdc $$(TOP_BANK_LIBS)
STAMP_SETTINGS_$(2)_stage = $$(call top_vt_args,$(1)) $$(TOP_VT_PASSES) $$(TOP_VT_EXTRA_$(2))
$$(call stamp,$(2)_stage): | $(TOP_VARIANTS)/$(1)/6_final.gds $$(BANK_VIEWS_DONE)
$(TOP_VARIANTS)/$(2)/6_final.gds: private TOP_CORES = 2
$(TOP_VARIANTS)/$(2)/6_final.gds: $(TOP_VARIANTS)/%/6_final.gds: $$(STAMP_DIR)/%_stage.sha1
	$$(top_vt_recipe)
endif
endef

$(eval $(call top_vt_stage,$(TOP_VT_START),$(TOP_VT_VARIANT)))
$(eval $(call top_vt_stage,base,vt))

tfu_top-vt-stage: $(TOP_VT_RESULTS)/6_final.gds

# SLEW STAGE
# On a routed database after its threshold-voltage stage
# (flow/scripts/slew_swap.tcl): the driver of each standard-cell pin over
# TOP_SLEW_LIMIT_PS at SS takes its faster twin of the same footprint, which
# keeps every route; the swaps are made on the routed database (the mode
# apply of flow/scripts/vt_swap.tcl), which the stock finish and GDS steps
# then take as a FLOW_VARIANT of its own. The limit stands 10 ps under the
# library's 320 ps for the difference between the flow's extraction and
# sign-off's. Revision A's stage runs vt -> slew, revision B's
# revb_vt -> revb_slew (eco/eco.mk).
# With TOP_SLEW_KEEP_GOING=1, the default, a stage that leaves pins over the
# limit still applies its swaps and goes on to finish and GDS, and sign-off
# judges what is left: the rebuilt top kept 228 pins over the limit after
# 97 swaps (run top_next_g1_slew). The swaps' own time row (top_VARIANT_swaps)
# then shows the failure. With 0 the stage fails there.
TOP_SLEW_START ?= vt
TOP_SLEW_VARIANT ?= slew
TOP_SLEW_RESULTS = $(TOP_VARIANTS)/$(TOP_SLEW_VARIANT)
TOP_SLEW_LIMIT_PS ?= 310
TOP_SLEW_KEEP_GOING ?= 1
top_slew_args = SLEW_SWAP_ODB=$(TOP_VARIANTS)/$(1)/6_final.odb SLEW_SWAP_SPEF=$(TOP_VARIANTS)/$(1)/6_final.spef \
	  SLEW_SWAP_SDC=$(CURDIR)/constraints/tfu_top_func.sdc SLEW_SWAP_LIMIT_PS=$(TOP_SLEW_LIMIT_PS) SLEW_SWAP_ROUNDS=3

define top_slew_recipe
mkdir -p $(TOP_STAGE_TO)
$(STAGE_TIME) top_$*_swaps $(TOP_ORFS_CLOCKED) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/slew_swap.tcl \
  RUN_LOG_NAME_STEM=$*_swaps $(call top_slew_args,$(TOP_START_$*)) SLEW_SWAP_LIST=$(TOP_STAGE_TO)/slew_swaps.txt \
  $(if $(filter 1,$(TOP_SLEW_KEEP_GOING)),|| echo "Slew stage: pins stay over $(TOP_SLEW_LIMIT_PS) ps; the swaps made are applied and sign-off judges the rest")
$(STAGE_TIME) top_$* $(TOP_ORFS_CLOCKED) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl \
  RUN_LOG_NAME_STEM=$*_apply VT_SWAP_MODE=apply VT_SWAP_ODB=$(TOP_STAGE_FROM)/5_route.odb \
  VT_SWAP_APPLY=$(TOP_STAGE_TO)/slew_swaps.txt VT_SWAP_OUT=$(TOP_STAGE_TO)/5_route.odb
cp $(TOP_STAGE_FROM)/5_route.sdc $(TOP_STAGE_TO)/5_route.sdc
$(STAGE_TIME) top_$* $(TOP_ORFS_CLOCKED) $(ORFS_SERIAL) FLOW_VARIANT=$* do-finish do-gds
endef

# $(1) start variant, $(2) variant. The first definition of a variant stands.
define top_slew_stage
ifndef TOP_START_$(2)
TOP_START_$(2) = $(1)
STAMP_INPUTS_$(2)_stage = $(TOP_VARIANTS)/$(1)/6_final.odb $(TOP_VARIANTS)/$(1)/6_final.spef \
	$(TOP_VARIANTS)/$(1)/5_route.odb flow/scripts/slew_swap.tcl flow/scripts/vt_swap.tcl constraints/tfu_top_func.sdc \
	$$(TOP_BANK_LIBS)
STAMP_SETTINGS_$(2)_stage = $$(call top_slew_args,$(1)) $$(TOP_SLEW_KEEP_GOING)
$$(call stamp,$(2)_stage): | $(TOP_VARIANTS)/$(1)/6_final.gds $$(BANK_VIEWS_DONE)
$(TOP_VARIANTS)/$(2)/6_final.gds: private TOP_CORES = 2
$(TOP_VARIANTS)/$(2)/6_final.gds: $(TOP_VARIANTS)/%/6_final.gds: $$(STAMP_DIR)/%_stage.sha1
	$$(top_slew_recipe)
endif
endef

$(eval $(call top_slew_stage,$(TOP_SLEW_START),$(TOP_SLEW_VARIANT)))
$(eval $(call top_slew_stage,vt,slew))

tfu_top-slew-stage: $(TOP_SLEW_RESULTS)/6_final.gds

# POST-ROUTE ECO STAGE
# On the slew stage's database and its extraction (flow/scripts/eco.tcl with
# flow/tfu_top/eco_final.tcl): slew and capacitance repaired by buffering
# and sizing, then setup and hold, then a delay cell at each hold endpoint
# that the repair leaves; only new and resized cells are placed again, and
# only their nets routed again (FLOW_VARIANT eco_route). The slew margin is 20%:
# the nets that the repair splits are timed from placement, and at the third
# try's sign-off six of them ended 2 to 64 ps over the 320 ps limit.
TOP_ECO_START ?= slew
# Untouched pins whose access point the router lost in an earlier try of
# this stage (DRT-1231, runs top_strip_h5_eco2 and top_strip_h5_eco4); their
# nets are routed again. After DRT-1231 on another pin the stage routes
# every signal net again (flow/scripts/route_retry.tcl).
TOP_ECO_REROUTE_PINS ?= u_east.buffer_wr??1???_SDFFE_PN0P_/SE u_east.pass_data??5???_DFF_P_/D
# The ECO's routed database is the FLOW_VARIANT eco_route; a
# threshold-voltage stage on it then writes eco, which sign-off, the checks
# and revision B read. After a clean ECO route the clean build's top missed
# hold at FF by 11.8 ps at 41 endpoints from u_bank3 (run signoff_top_ndr3):
# the router moved the long bank clock net from bank_clock_root (73.1 to
# 60.2 fF), and u_bank3's clock came 18.4 ps earlier than on the database
# the ECO had timed. Only swaps of the same footprint follow, on the routed
# database's own extraction; no route changes.
TOP_ECO_RESULTS = $(TOP_VARIANTS)/eco_route
# Clock sinks over this slew at SS get a stronger or a new clock buffer
# (eco_final.tcl): sign-off's limit is 60 ps at TT, and the worst clock pin
# read 1.16 times its TT slew at SS (run signoff_top_ndr1), so 62 ps at SS
# stands about 53 ps at TT.
TOP_ECO_CLOCK_SLEW_PS = 62
# Hold margin of the ECO's repairs. The ECO route moves clock nets that no
# edit touched: after it, hold at FF read 8 to 18 ps worse than the stage
# had timed (u_bank3's clock 18.4 ps earlier, u_fill.miss_addr into
# l2_req_addr -8.0 ps; runs signoff_top_ndr3, top_ndr3vt). A 10 ps margin
# added 73 hold buffers, and after its route u_east.pass_data[194] read
# -17.6 ps (run top_ndr4), so the margin stays at 5 ps and the
# threshold-voltage stage after the ECO takes what the route moves.
TOP_ECO_HOLD_MARGIN_PS = 5
TOP_ECO_FILL_CELLS = $(foreach flavour,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))
TOP_ECO_ARGS = ECO_ODB=$(TOP_VARIANTS)/$(TOP_ECO_START)/6_final.odb ECO_OUT=$(TOP_ECO_RESULTS) \
	  ECO_SPEF_SLOW=$(TOP_VARIANTS)/$(TOP_ECO_START)/6_final.spef ECO_SPEF_FAST=$(TOP_VARIANTS)/$(TOP_ECO_START)/6_final.spef \
	  ECO_EDITS_TCL=$(CURDIR)/flow/tfu_top/eco_final.tcl ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN_PS=5 \
	  ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) ECO_HOLD_SETUP_FLOOR_PS=60 ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
	  ECO_CLOCK_STUB_UM=40 ECO_CLOCK_STUB_PS=35 ECO_REROUTE_PINS="$(TOP_ECO_REROUTE_PINS)" \
	  ECO_CLOCK_SLEW_PS=$(TOP_ECO_CLOCK_SLEW_PS) ECO_CLOCK_SPLIT_UM=30 ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
	  WIRE_RC_MIN_FF=5 WIRE_RC_MIN_NETS=50 WIRE_RC_RATIO_MIN=0.5 WIRE_RC_RATIO_MAX=2.5 \
	  FILL_CELLS="$(TOP_ECO_FILL_CELLS)"
STAMP_INPUTS_top_eco_stage = $(TOP_VARIANTS)/$(TOP_ECO_START)/6_final.odb $(TOP_VARIANTS)/$(TOP_ECO_START)/6_final.spef \
	flow/scripts/eco.tcl flow/scripts/route_retry.tcl flow/tfu_top/eco_final.tcl flow/tfu_top/crossing.tcl \
	flow/tfu_top/wire_rc_calibration.tcl flow/tfu_top/flow.sdc $(TOP_BANK_LIBS)
STAMP_SETTINGS_top_eco_stage = $(TOP_ECO_ARGS)
$(call stamp,top_eco_stage): | $(TOP_VARIANTS)/$(TOP_ECO_START)/6_final.gds $(BANK_VIEWS_DONE)

# The stage runs alone on the critical path of make signoff: 14 threads.
$(TOP_ECO_RESULTS)/6_final.gds: private TOP_CORES = 14
$(TOP_ECO_RESULTS)/6_final.gds: $(call stamp,top_eco_stage)
	mkdir -p $(TOP_ECO_RESULTS)
	$(STAGE_TIME) top_eco_route $(TOP_ORFS_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_final $(TOP_ECO_ARGS)
	cp $(TOP_VARIANTS)/$(TOP_ECO_START)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(STAGE_TIME) top_eco_route $(TOP_ORFS_CLOCKED) $(ORFS_SERIAL) FLOW_VARIANT=eco_route do-finish do-gds

# After the ECO route the threshold-voltage stage found hold paths of
# u_fill.miss_addr into l2_req_addr at -8.0 ps with no gate left to slow
# (run top_ndr3vt): there the launching flip-flop may take its slower twin.
# Paths launched by a bank aim at 4 ps of hold. Timed flat at FF, the banks'
# return data into u_east.pass_data read 6.8 to 7.8 ps worse than the views
# of make_signoff_clean9 gave the top, whose clock-to-output arcs held the
# latest arrival. The fast views now hold the earliest; with them sign-off
# reads those paths 1.2 ps worse than flat timing (run view_probe1). The
# 2 ps above the stage's own target cover the banks' clock pin, whose slew
# the views do not see.
TOP_VT_BLOCK_HOLD = VT_SWAP_BLOCKS=tfu_bank VT_SWAP_BLOCK_HOLD_FIX_PS=4
TOP_VT_EXTRA_eco = VT_SWAP_HOLD_REGISTERS=1 $(TOP_VT_BLOCK_HOLD)
$(eval $(call top_vt_stage,eco_route,eco))

tfu_top-eco-stage: $(TOP_VARIANTS)/eco/6_final.gds
tfu_top-reva: $(TOP_FINAL_RESULTS)/6_final.gds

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
	$(call top_vt_share,$(TOP_STAGE))

tfu_top-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image_$(TOP_STAGE) \
	  IMAGE_ODB=$(TOP_STAGE).odb IMAGE_PNG=$(CURDIR)/build/tfu_top_$(TOP_STAGE).png

# CI's floorplan and placement of the top on the placed bank's views, with
# ORFS's own date checks. Placement stitches the scan chains, so that the
# crossings check reads the scan netlist.
.PHONY: tfu_top-ci-place
tfu_top-ci-place: tfu_top-synth
	$(TOP_ORFS) floorplan place

tfu_top-early:
	signoff run signoff/tfu_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff_early_top

# AREA IN WINDOWS
# Logic and fill area beside u_bank1 on the database that sign-off reads
# (flow/scripts/area_window.tcl), for the records.
TOP_AREA_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
TOP_AREA_WINDOWS ?= {37 110 52 170} {30 95 52 110} {30 170 52 190}
.PHONY: tfu_top-area-windows
tfu_top-area-windows:
	AREA_ODB=$(TOP_AREA_ODB) AREA_WINDOWS="$(TOP_AREA_WINDOWS)" openroad -exit -threads 1 flow/scripts/area_window.tcl
