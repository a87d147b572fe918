# BANK PARTITION FLOW
ifndef TFU_BANK_MK
TFU_BANK_MK = 1
include flow/stages.mk
PYTHON_EXE ?= python3
BANK_WORK := $(CURDIR)/build/tfu_bank
BANK_CONFIG := $(CURDIR)/flow/tfu_bank/config.mk
BANK_RESULTS = $(BANK_WORK)/results/asap7/tfu_bank/base
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
BANK_STAGE ?= 3_place
# Thread count is pinned per stage, since detailed routing depends on it.
BANK_CORES = 4
BANK_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) \
            NUM_CORES=$(BANK_CORES) OR_SEED=17 DONT_USE_CELLS="$(BANK_DONT_USE)"

# SLVT share of one stage's database, at most 32% of the cells
bank_vt = $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_$(1) \
          VT_ODB=$(BANK_RESULTS)/$(1).odb SLVT_MAX_PCT=32

.PHONY: tfu_bank-synth tfu_bank-floorplan tfu_bank-place tfu_bank-cts tfu_bank-grt
.PHONY: tfu_bank-route tfu_bank-final tfu_bank-eco tfu_bank-abstract tfu_bank-views
.PHONY: tfu_bank-timing tfu_bank-vt tfu_bank-image tfu_bank-early tfu_bank-view-diff

# STAGES
# Each stage runs ORFS's do- targets of one stage on the previous stage's
# database, which skip ORFS's own date checks, and runs again when the
# content of its inputs or settings changes. CI's targets
# (tfu_bank-floorplan, tfu_bank-place, tfu_bank-abstract, tfu_bank-views)
# call ORFS's own targets instead, as they always have.
BANK_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
# flow.sdc sources the functional SDC, so both are inputs of every stage.
BANK_INPUTS = flow/tfu_bank/config.mk flow/tfu_bank/flow.sdc flow/scripts/set_rc.tcl constraints/tfu_bank_func.sdc

# $(1) stage, $(2) result, $(3) previous results, $(4) threads, $(5) ORFS
# targets, $(6) further inputs, $(7) command after the ORFS targets
define bank_stage
STAMP_INPUTS_bank_$(1) = $(3) $$(BANK_INPUTS) $(6)
STAMP_SETTINGS_bank_$(1) = $$(call stage_settings,$$(BANK_ORFS) $(5) $(7))
$(2) $$(call stamp,bank_$(1)): private BANK_CORES = $(4)
$$(call stamp,bank_$(1)): | $(3)
$(2): $$(call stamp,bank_$(1))
	$$(STAGE_TIME) bank_$(1) $$(BANK_ORFS) $$(ORFS_SERIAL) $(5)
	$(if $(7),$$(STAGE_TIME) bank_$(1) $(7))
endef

$(eval $(call bank_stage,synth,$(BANK_RESULTS)/1_synth.odb,,4,do-yosys-canonicalize do-yosys do-1_synth, \
  $(BANK_RTL) flow/scripts/synth.tcl flow/scripts/clock_gates.tcl))
$(eval $(call bank_stage,floorplan,$(BANK_RESULTS)/2_floorplan.odb,$(BANK_RESULTS)/1_synth.odb $(BANK_WORK)/floorplan/outline.mk,4, \
  do-floorplan,$(BANK_WORK)/floorplan/macros.tcl $(BANK_WORK)/floorplan/pins.tcl flow/tfu_bank/pdn.tcl flow/scripts/scan_swap.tcl))
$(eval $(call bank_stage,place,$(BANK_RESULTS)/3_place.odb,$(BANK_RESULTS)/2_floorplan.odb,4,do-place, \
  flow/scripts/scan_stitch.tcl flow/scripts/vt_share.tcl,$$(call bank_vt,3_place)))
$(eval $(call bank_stage,cts,$(BANK_RESULTS)/4_cts.odb,$(BANK_RESULTS)/3_place.odb,4,do-cts, \
  flow/scripts/detach_macro_clocks.tcl flow/scripts/post_cts.tcl flow/scripts/attach_macro_clocks.tcl))
$(eval $(call bank_stage,grt,$(BANK_RESULTS)/5_1_grt.odb,$(BANK_RESULTS)/4_cts.odb,4,do-grt))
$(eval $(call bank_stage,route,$(BANK_RESULTS)/5_route.odb,$(BANK_RESULTS)/5_1_grt.odb,8, \
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call bank_stage,final,$(BANK_RESULTS)/6_final.gds,$(BANK_RESULTS)/5_route.odb,4,do-finish do-gds, \
  flow/scripts/vt_share.tcl,$$(call bank_vt,6_final)))

tfu_bank-synth: $(BANK_RESULTS)/1_synth.odb
tfu_bank-cts: $(BANK_RESULTS)/4_cts.odb
tfu_bank-grt: $(BANK_RESULTS)/5_1_grt.odb
tfu_bank-route: $(BANK_RESULTS)/5_route.odb
tfu_bank-final: $(BANK_RESULTS)/6_final.gds

$(BANK_WORK)/floorplan/outline.mk: flow/tfu_bank/floorplan.py
	$(PYTHON_EXE) flow/tfu_bank/floorplan.py --out $(BANK_WORK)/floorplan

tfu_bank-floorplan: $(BANK_WORK)/floorplan/outline.mk
	$(BANK_ORFS) floorplan

tfu_bank-place: tfu_bank-floorplan
	$(BANK_ORFS) place
	$(call bank_vt,3_place)

# POST-ROUTE ECO
# The routed bank's last misses: scan_out[0] to scan_out[2] left on their
# flops by the stitch (port_buffers), and bevt_hit and bevt_merge 49 ps off
# the port registers' mean clock arrival (port_skew). The ECO database and
# its GDS are the FLOW_VARIANT eco; sign-off and the top read them.
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/tfu_bank/eco
BANK_ECO_EARLIER_CLOCK = bevt_hit* bevt_merge*
BANK_ECO_CLOCK_TARGET_PS = 335
# The new leaf's buffer stands within 55 um of the register, so that the
# clock pin's slew stays under sign-off's 60 ps at TT (63.5 ps from a
# buffer 81.6 um away, run bank_ndr1).
BANK_ECO_CLOCK_LEAF_UM = 55
BANK_ECO_REROUTE_PINS = tag_store.tag??0????701???_DFF_P_/D
# From a clean build the router stopped on tag_store.tag[1][509]'s SE pin,
# which no edit touched (run make_signoff_clean2); after such a stop the
# stage routes every signal net again (flow/scripts/route_retry.tcl).

tfu_bank-eco: $(BANK_ECO_RESULTS)/6_final.gds

# The ECO's routed database is the FLOW_VARIANT eco_route; a threshold-voltage
# stage on it then writes eco, which sign-off, the views and the top read.
BANK_ECO_ROUTE_RESULTS = $(BANK_WORK)/results/asap7/tfu_bank/eco_route
BANK_ECO_ARGS = ECO_ODB=$(BANK_RESULTS)/6_final.odb ECO_OUT=$(BANK_ECO_ROUTE_RESULTS) \
	  ECO_SPEF_SLOW=$(BANK_RESULTS)/6_final.spef ECO_SPEF_FAST=$(BANK_RESULTS)/6_final.spef \
	  ECO_EARLIER_CLOCK="$(BANK_ECO_EARLIER_CLOCK)" ECO_CLOCK_TARGET_PS=$(BANK_ECO_CLOCK_TARGET_PS) \
	  ECO_CLOCK_LEAF_UM=$(BANK_ECO_CLOCK_LEAF_UM) \
	  ECO_REROUTE_PINS='$(BANK_ECO_REROUTE_PINS)'
STAMP_INPUTS_bank_eco = $(BANK_RESULTS)/6_final.odb flow/scripts/eco.tcl flow/scripts/route_retry.tcl
STAMP_SETTINGS_bank_eco = $(BANK_ECO_ARGS)
$(call stamp,bank_eco): | $(BANK_RESULTS)/6_final.gds

$(BANK_ECO_ROUTE_RESULTS)/6_final.gds: private BANK_CORES = 8
$(BANK_ECO_ROUTE_RESULTS)/6_final.gds: $(call stamp,bank_eco)
	mkdir -p $(BANK_ECO_ROUTE_RESULTS)
	$(STAGE_TIME) bank_eco $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco $(BANK_ECO_ARGS)
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_ECO_ROUTE_RESULTS)/5_route.sdc
	$(STAGE_TIME) bank_eco $(BANK_ORFS) $(ORFS_SERIAL) FLOW_VARIANT=eco_route do-finish do-gds

# THRESHOLD-VOLTAGE STAGE
# After a full detailed route the ECO's repairs no longer hold to the
# picosecond: make_signoff_clean4's bank missed setup by 5.7 ps at 8 endpoints
# and hold by 1.9 ps at FF at one. The top's swap script
# (flow/scripts/vt_swap.tcl) gives cells on failing setup paths at SS their
# faster twins, and cells on paths under BANK_VT_HOLD_FIX_PS of hold slack at
# FF and then at SS their slower twins, until the cells kept for hold stay the
# same; the swaps keep every route. The result is the FLOW_VARIANT eco.
BANK_VT_MARGIN_PS = 3
BANK_VT_HOLD_FIX_PS = 2
BANK_VT_PASSES = 8
bank_vt_swap = $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl \
	  VT_SWAP_ODB=$(BANK_ECO_ROUTE_RESULTS)/6_final.odb VT_SWAP_SPEF=$(BANK_ECO_ROUTE_RESULTS)/6_final.spef \
	  VT_SWAP_SDC=$(CURDIR)/constraints/tfu_bank_func.sdc VT_SWAP_MARGIN_PS=$(BANK_VT_MARGIN_PS) \
	  VT_SWAP_HOLD_MARGIN_PS=$(BANK_VT_MARGIN_PS) VT_SWAP_MAX=400 VT_SWAP_HOLD_FIX_PS=$(BANK_VT_HOLD_FIX_PS)
BANK_VT_LISTS = $(BANK_ECO_RESULTS)/vt

STAMP_INPUTS_bank_vt = $(BANK_ECO_ROUTE_RESULTS)/6_final.odb $(BANK_ECO_ROUTE_RESULTS)/6_final.spef \
	$(BANK_ECO_ROUTE_RESULTS)/5_route.odb flow/scripts/vt_swap.tcl constraints/tfu_bank_func.sdc
STAMP_SETTINGS_bank_vt = $(call stage_settings,$(bank_vt_swap)) $(BANK_VT_PASSES)
$(call stamp,bank_vt): | $(BANK_ECO_ROUTE_RESULTS)/6_final.gds

$(BANK_ECO_RESULTS)/6_final.gds: private BANK_CORES = 2
$(BANK_ECO_RESULTS)/6_final.gds: $(call stamp,bank_vt)
	mkdir -p $(BANK_VT_LISTS)
	: > $(BANK_VT_LISTS)/keep.txt
	: > $(BANK_VT_LISTS)/hold.txt
	settled=0; \
	for pass in $$(seq 1 $(BANK_VT_PASSES)); do \
	  $(STAGE_TIME) bank_vt $(bank_vt_swap) CORNERS=slow RUN_LOG_NAME_STEM=bank_vt_setup_$$pass VT_SWAP_MODE=setup \
	    VT_SWAP_APPLY=$(BANK_VT_LISTS)/hold.txt VT_SWAP_KEEP=$(BANK_VT_LISTS)/keep.txt \
	    VT_SWAP_LIST=$(BANK_VT_LISTS)/swaps.txt || exit 1; \
	  $(STAGE_TIME) bank_vt $(bank_vt_swap) CORNERS=fast RUN_LOG_NAME_STEM=bank_vt_hold_$$pass VT_SWAP_MODE=hold \
	    VT_SWAP_APPLY=$(BANK_VT_LISTS)/swaps.txt VT_SWAP_KEEP=$(BANK_VT_LISTS)/keep.txt \
	    VT_SWAP_HOLD_IN=$(BANK_VT_LISTS)/hold.txt \
	    VT_SWAP_HOLD_OUT=$(BANK_VT_LISTS)/hold_fast.txt VT_SWAP_KEEP_OUT=$(BANK_VT_LISTS)/keep_fast.txt || exit 1; \
	  cat $(BANK_VT_LISTS)/swaps.txt $(BANK_VT_LISTS)/hold_fast.txt > $(BANK_VT_LISTS)/apply_slow.txt; \
	  $(STAGE_TIME) bank_vt $(bank_vt_swap) CORNERS=slow RUN_LOG_NAME_STEM=bank_vt_hold_slow_$$pass VT_SWAP_MODE=hold \
	    VT_SWAP_APPLY=$(BANK_VT_LISTS)/apply_slow.txt VT_SWAP_KEEP=$(BANK_VT_LISTS)/keep_fast.txt \
	    VT_SWAP_HOLD_IN=$(BANK_VT_LISTS)/hold_fast.txt \
	    VT_SWAP_HOLD_OUT=$(BANK_VT_LISTS)/hold_next.txt VT_SWAP_KEEP_OUT=$(BANK_VT_LISTS)/keep_next.txt || exit 1; \
	  mv $(BANK_VT_LISTS)/hold_next.txt $(BANK_VT_LISTS)/hold.txt; \
	  if cmp -s $(BANK_VT_LISTS)/keep_next.txt $(BANK_VT_LISTS)/keep.txt; then settled=1; break; fi; \
	  mv $(BANK_VT_LISTS)/keep_next.txt $(BANK_VT_LISTS)/keep.txt; \
	done; \
	if [ $$settled -ne 1 ]; then echo "Bank VT stage: the cells kept for hold still changed after $(BANK_VT_PASSES) passes"; exit 1; fi
	cat $(BANK_VT_LISTS)/swaps.txt $(BANK_VT_LISTS)/hold.txt > $(BANK_VT_LISTS)/apply.txt
	$(STAGE_TIME) bank_vt $(bank_vt_swap) CORNERS=slow RUN_LOG_NAME_STEM=bank_vt_apply VT_SWAP_MODE=apply \
	  VT_SWAP_ODB=$(BANK_ECO_ROUTE_RESULTS)/5_route.odb VT_SWAP_APPLY=$(BANK_VT_LISTS)/apply.txt \
	  VT_SWAP_OUT=$(BANK_ECO_RESULTS)/5_route.odb
	cp $(BANK_ECO_ROUTE_RESULTS)/5_route.sdc $(BANK_ECO_RESULTS)/5_route.sdc
	$(STAGE_TIME) bank_vt $(BANK_ORFS) $(ORFS_SERIAL) FLOW_VARIANT=eco do-finish do-gds
	$(STAGE_TIME) bank_vt $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_eco \
	  VT_ODB=$(BANK_ECO_RESULTS)/6_final.odb SLVT_MAX_PCT=32

# HAND-OFF VIEWS
# The abstract needs only the floorplan: outline, pins and supply pins.
tfu_bank-abstract: tfu_bank-floorplan
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract ABSTRACT_ODB=2_floorplan.odb ABSTRACT_LEF=$(BANK_WORK)/tfu_bank.lef

# One OpenROAD run a corner, so that each view has its own corner's delays.
# BANK_VIEW_VARIANT eco takes the views from the post-route ECO database.
# Each view then carries the SDC's input slew as max_transition on its inputs.
BANK_VIEW_VARIANT ?= base
tfu_bank-views:
	for corner in slow fast typ; do \
	  $(BANK_ORFS) FLOW_VARIANT=$(BANK_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(BANK_STAGE).odb VIEW_LIB=$(BANK_WORK)/tfu_bank_$$corner.lib || exit 1; \
	  if [ $$corner = fast ]; then \
	    $(PYTHON_EXE) flow/scripts/lib_early_outputs.py --shifts $(BANK_WORK)/tfu_bank_$$corner.lib.early \
	      $(BANK_WORK)/tfu_bank_$$corner.lib || exit 1; \
	  fi; \
	  $(PYTHON_EXE) flow/scripts/lib_limits.py --sdc constraints/tfu_bank_func.sdc --skip core_clk --skip VDD --skip VSS \
	    $(BANK_WORK)/tfu_bank_$$corner.lib || exit 1; \
	done

# The same two as stages of make signoff, on the floorplan and on the ECO
# database. Each marker file holds the SHA-1 of the files written, because
# make test writes the same files from its own floorplan and placement.
BANK_LEF = $(BANK_WORK)/tfu_bank.lef
BANK_ABSTRACT_DONE = $(BANK_WORK)/tfu_bank_lef.sha1
STAMP_INPUTS_bank_abstract = $(BANK_RESULTS)/2_floorplan.odb flow/scripts/write_abstract.tcl
STAMP_SETTINGS_bank_abstract = $(call stage_settings,$(BANK_ORFS))
$(call stamp,bank_abstract): | $(BANK_RESULTS)/2_floorplan.odb

$(BANK_ABSTRACT_DONE): $(call stamp,bank_abstract)
	$(STAGE_TIME) bank_abstract $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract ABSTRACT_ODB=2_floorplan.odb ABSTRACT_LEF=$(BANK_LEF)
	sha1sum $(BANK_LEF) > $@
$(eval $(call recheck_outputs,$(BANK_ABSTRACT_DONE)))

BANK_VIEW_LIBS = $(foreach corner,slow fast typ,$(BANK_WORK)/tfu_bank_$(corner).lib)
BANK_VIEWS_DONE = $(BANK_WORK)/tfu_bank_views.sha1
STAMP_INPUTS_bank_views = $(BANK_ECO_RESULTS)/6_final.odb flow/scripts/write_views.tcl flow/scripts/lib_limits.py flow/scripts/view_early_outputs.tcl \
	flow/scripts/lib_early_outputs.py \
	constraints/tfu_bank_func.sdc
STAMP_SETTINGS_bank_views = $(call stage_settings,$(BANK_ORFS))
$(call stamp,bank_views): | $(BANK_ECO_RESULTS)/6_final.gds

$(BANK_VIEWS_DONE): $(call stamp,bank_views)
	for corner in slow fast typ; do \
	  $(STAGE_TIME) bank_views $(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_ODB=6_final.odb VIEW_LIB=$(BANK_WORK)/tfu_bank_$$corner.lib || exit 1; \
	  if [ $$corner = fast ]; then \
	    $(STAGE_TIME) bank_views $(PYTHON_EXE) flow/scripts/lib_early_outputs.py --shifts $(BANK_WORK)/tfu_bank_$$corner.lib.early \
	      $(BANK_WORK)/tfu_bank_$$corner.lib || exit 1; \
	  fi; \
	  $(STAGE_TIME) bank_views $(PYTHON_EXE) flow/scripts/lib_limits.py --sdc constraints/tfu_bank_func.sdc \
	    --skip core_clk --skip VDD --skip VSS $(BANK_WORK)/tfu_bank_$$corner.lib || exit 1; \
	done
	sha1sum $(BANK_VIEW_LIBS) > $@
$(eval $(call recheck_outputs,$(BANK_VIEWS_DONE)))

# Views of the routed bank ahead of its post-route ECO (base 6_final), which
# the top's flow reads from synthesis through its routing, so that the top
# starts while the bank's ECO runs. They differ from the ECO database's views
# only at the ports that the ECO changes: bevt_hit and bevt_merge leave up
# to 28 ps later at SS and 10 ps later at FF, scan_out[2:0] up to 186 ps
# earlier, breq_tag's setup and hold differ by up to 7 ps, and every other
# arc and the clock latency by under 1.5 ps (run bank_view_diff). The top's
# threshold-voltage, slew and post-route ECO stages, its sign-off and the
# project's checks read the ECO database's views.
BANK_ROUTE_VIEWS = $(BANK_WORK)/route_views
BANK_ROUTE_VIEW_LIBS = $(foreach corner,slow fast,$(BANK_ROUTE_VIEWS)/tfu_bank_$(corner).lib)
BANK_ROUTE_VIEWS_DONE = $(BANK_ROUTE_VIEWS)/tfu_bank_views.sha1
STAMP_INPUTS_bank_route_views = $(BANK_RESULTS)/6_final.odb flow/scripts/write_views.tcl flow/scripts/lib_limits.py flow/scripts/view_early_outputs.tcl \
	flow/scripts/lib_early_outputs.py \
	constraints/tfu_bank_func.sdc
STAMP_SETTINGS_bank_route_views = $(call stage_settings,$(BANK_ORFS))
$(call stamp,bank_route_views): | $(BANK_RESULTS)/6_final.gds

$(BANK_ROUTE_VIEWS_DONE): $(call stamp,bank_route_views)
	mkdir -p $(BANK_ROUTE_VIEWS)
	for corner in slow fast; do \
	  $(STAGE_TIME) bank_route_views $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=route_views_$$corner VIEW_CORNER=$$corner VIEW_ODB=6_final.odb \
	    VIEW_LIB=$(BANK_ROUTE_VIEWS)/tfu_bank_$$corner.lib || exit 1; \
	  if [ $$corner = fast ]; then \
	    $(STAGE_TIME) bank_route_views $(PYTHON_EXE) flow/scripts/lib_early_outputs.py \
	      --shifts $(BANK_ROUTE_VIEWS)/tfu_bank_$$corner.lib.early $(BANK_ROUTE_VIEWS)/tfu_bank_$$corner.lib || exit 1; \
	  fi; \
	  $(STAGE_TIME) bank_route_views $(PYTHON_EXE) flow/scripts/lib_limits.py --sdc constraints/tfu_bank_func.sdc \
	    --skip core_clk --skip VDD --skip VSS $(BANK_ROUTE_VIEWS)/tfu_bank_$$corner.lib || exit 1; \
	done
	sha1sum $(BANK_ROUTE_VIEW_LIBS) > $@
$(eval $(call recheck_outputs,$(BANK_ROUTE_VIEWS_DONE)))

# The routed bank's views against the ECO database's, arc by arc
tfu_bank-view-diff: $(BANK_ROUTE_VIEWS_DONE) $(BANK_VIEWS_DONE)
	for corner in slow fast; do \
	  echo "$$corner:"; \
	  $(PYTHON_EXE) flow/scripts/lib_diff.py $(BANK_ROUTE_VIEWS)/tfu_bank_$$corner.lib $(BANK_WORK)/tfu_bank_$$corner.lib || exit 1; \
	done

# REPORTS
BANK_CORNER ?= slow

tfu_bank-timing:
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_paths.tcl RUN_LOG_NAME_STEM=paths_$(BANK_STAGE)_$(BANK_CORNER) \
	  REPORT_ODB=$(BANK_STAGE).odb REPORT_SDC=$(CURDIR)/constraints/tfu_bank_func.sdc REPORT_CORNER=$(BANK_CORNER)

tfu_bank-vt:
	$(call bank_vt,$(BANK_STAGE))

tfu_bank-image:
	$(BANK_ORFS) FLOW_VARIANT=$(BANK_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image_$(BANK_STAGE) \
	  IMAGE_ODB=$(BANK_STAGE).odb IMAGE_PNG=$(BANK_WORK)/tfu_bank_$(BANK_STAGE).png OR_ARGS=-gui

tfu_bank-early:
	signoff run signoff/tfu_bank.toml --early $(BANK_RESULTS)/3_place.odb --out build/signoff_early_bank
endif
