# BANK PARTITION FLOW
include flow/stamps.mk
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
.PHONY: tfu_bank-timing tfu_bank-vt tfu_bank-image tfu_bank-early

# STAGES
tfu_bank-synth:
	$(BANK_ORFS) synth

$(BANK_WORK)/floorplan/outline.mk: flow/tfu_bank/floorplan.py
	$(PYTHON_EXE) flow/tfu_bank/floorplan.py --out $(BANK_WORK)/floorplan

tfu_bank-floorplan: $(BANK_WORK)/floorplan/outline.mk
	$(BANK_ORFS) floorplan

tfu_bank-place: tfu_bank-floorplan
	$(BANK_ORFS) place
	$(call bank_vt,3_place)

tfu_bank-cts: tfu_bank-place
	$(BANK_ORFS) cts

tfu_bank-grt: tfu_bank-cts
	$(BANK_ORFS) grt

tfu_bank-route: BANK_CORES = 8
tfu_bank-route: tfu_bank-grt
	$(BANK_ORFS) route

tfu_bank-final: tfu_bank-route
	$(BANK_ORFS) finish
	$(call bank_vt,6_final)

# POST-ROUTE ECO
# The routed bank's last misses: scan_out[0] to scan_out[2] left on their
# flops by the stitch (port_buffers), and bevt_hit and bevt_merge 49 ps off
# the port registers' mean clock arrival (port_skew). The ECO database and
# its GDS are the FLOW_VARIANT eco; sign-off and the top read them.
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/tfu_bank/eco
BANK_ECO_EARLIER_CLOCK = bevt_hit* bevt_merge*
BANK_ECO_CLOCK_TARGET_PS = 335
BANK_ECO_REROUTE_PINS = tag_store.tag??0????701???_DFF_P_/D

tfu_bank-eco: tfu_bank-final
	$(MAKE) -f flow/tfu_bank.mk $(BANK_ECO_RESULTS)/6_final.gds

$(BANK_ECO_RESULTS)/6_final.gds: BANK_CORES = 8
BANK_ECO_ARGS = ECO_ODB=$(BANK_RESULTS)/6_final.odb ECO_OUT=$(BANK_ECO_RESULTS) \
	  ECO_SPEF_SLOW=$(BANK_RESULTS)/6_final.spef ECO_SPEF_FAST=$(BANK_RESULTS)/6_final.spef \
	  ECO_EARLIER_CLOCK="$(BANK_ECO_EARLIER_CLOCK)" ECO_CLOCK_TARGET_PS=$(BANK_ECO_CLOCK_TARGET_PS) \
	  ECO_REROUTE_PINS='$(BANK_ECO_REROUTE_PINS)'
STAMP_INPUTS_bank_eco = $(BANK_RESULTS)/6_final.odb flow/scripts/eco.tcl
STAMP_SETTINGS_bank_eco = $(BANK_ECO_ARGS)
$(call stamp,bank_eco): | $(BANK_RESULTS)/6_final.odb

$(BANK_ECO_RESULTS)/6_final.gds: $(call stamp,bank_eco)
	mkdir -p $(BANK_ECO_RESULTS)
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco $(BANK_ECO_ARGS)
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_ECO_RESULTS)/5_route.sdc
	$(BANK_ORFS) FLOW_VARIANT=eco do-finish do-gds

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
	  $(PYTHON_EXE) flow/scripts/lib_limits.py --sdc constraints/tfu_bank_func.sdc --skip core_clk --skip VDD --skip VSS \
	    $(BANK_WORK)/tfu_bank_$$corner.lib || exit 1; \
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
