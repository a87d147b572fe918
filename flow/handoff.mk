# HAND-OFF VIEWS
# Both revisions' views from the sign-off runs' own outputs: the database
# and netlists that sign-off exported, its extractions and the constraints
# its timer held. Point the variables at the final sign-off runs.
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad
STA_EXE ?= sta
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_REVISIONS ?= reva revb

HANDOFF_SIGNOFF_reva ?= $(CURDIR)/build/signoff/tfu_top-reva
HANDOFF_SIGNOFF_revb ?= $(CURDIR)/build/signoff/tfu_top-revb
HANDOFF_SIGNOFF_BANK ?= $(CURDIR)/build/signoff/tfu_bank

# Flow results that hold each level's GDS (signoff/*.toml, [files] gds)
HANDOFF_TOP_RESULTS_reva ?= $(CURDIR)/build/tfu_top_reva/results/asap7/tfu_top/$(TOP_FINAL_STAGE)
HANDOFF_TOP_RESULTS_revb ?= $(REVB_SLEW_RESULTS)
HANDOFF_BANK_RESULTS ?= $(CURDIR)/build/tfu_bank/results/asap7/tfu_bank/eco

# The bank's abstract and Liberty views. The top's views and its check are
# timed with HANDOFF_TOP_BANK_VIEWS, which must hold the views that the
# top's sign-off read.
HANDOFF_BANK_VIEWS ?= $(CURDIR)/build/tfu_bank
HANDOFF_TOP_BANK_VIEWS ?= $(HANDOFF_BANK_VIEWS)

# Sign-off's corners, with the kit's and the bank's view of each
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_VIEW_SS = slow
HANDOFF_VIEW_TT = typ
HANDOFF_VIEW_FF = fast

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM = $(ASAP7_DIR)/lib/NLDM
handoff_kit_libs = $(foreach vt,RVT LVT SLVT, \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(ASAP7_NLDM)/fakeram7_64x256.lib $(ASAP7_NLDM)/fakeram7_256x32.lib
export HANDOFF_LIBS_SS = $(call handoff_kit_libs,SS)
export HANDOFF_LIBS_TT = $(call handoff_kit_libs,TT)
export HANDOFF_LIBS_FF = $(call handoff_kit_libs,FF)
HANDOFF_KIT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram7_64x256.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef

# The kit ships the SRAMs as abstracts without layout
HANDOFF_ABSTRACT_ONLY = --abstract-only fakeram7_64x256 --abstract-only fakeram7_256x32

# The top's abstract obstructs every layer up to the supply mesh; the
# bank's, from its floorplan, every routing layer that it owns.
HANDOFF_TOP_OBSTRUCTED = M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_BANK_OBSTRUCTED = M1 M2 M3 M4 M5 M6

# Outputs carry the 5 fF load of the specification's port model.
HANDOFF_OUTPUT_LOAD_FF = 5

# OpenSTA and OpenROAD sessions of the check side by side, one thread each
HANDOFF_CHECK_JOBS ?= 3

# The check times both modes with copies of the kit's sequential Liberty
# without the clock gates' conditions, as doc/integration.rst tells an
# integrator to do (flow/scripts/lib_gate_conditions.py); the views are
# written with the files as shipped.
HANDOFF_CHECK_KIT = $(HANDOFF_DIR)/kit
handoff_seq_libs = $(foreach vt,RVT LVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
handoff_check_libs = $(foreach lib,$(call handoff_kit_libs,$(1)), \
	$(if $(filter $(lib),$(call handoff_seq_libs,$(1))),$(HANDOFF_CHECK_KIT)/$(notdir $(lib)),$(lib)))
HANDOFF_CHECK_SEQ = $(foreach corner,SS TT FF,$(call handoff_seq_libs,$(corner)))
HANDOFF_CHECK_ENV = $(foreach corner,SS TT FF,HANDOFF_LIBS_$(corner)="$(strip $(call handoff_check_libs,$(corner)))")


.PHONY: handoff handoff-revision handoff-check handoff-check-revision

handoff:
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) handoff-revision HANDOFF_REVISION=$$revision || exit 1; \
	done
	$(MAKE) handoff-check

handoff-check:
	status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) handoff-check-revision HANDOFF_REVISION=$$revision || status=1; \
	done; \
	exit $$status

# ONE REVISION
HANDOFF_OUT = $(HANDOFF_DIR)/$(HANDOFF_REVISION)
HANDOFF_SIGNOFF = $(HANDOFF_SIGNOFF_$(HANDOFF_REVISION))
HANDOFF_BANK_OUT = $(HANDOFF_OUT)/tfu_bank

# Constraints of one level, mode and corner in the kit's units, and with
# HANDOFF_SLEWS set the input slews of that corner: $(1) design, $(2)
# sign-off folder, $(3) output folder, $(4) mode, $(5) corner, $(6) extra
# Liberty
handoff_sdc = HANDOFF_LIBS="$(HANDOFF_LIBS_$(5)) $(6)" HANDOFF_NETLIST=$(2)/layout/final.v HANDOFF_DESIGN=$(1) \
	HANDOFF_SIGNOFF_SDC=$(2)/timing/$(4)/$(5)/effective.sdc HANDOFF_SDC=$(3)/$(1)_$(4)_$(5).sdc \
	HANDOFF_SPEF=$(2)/parasitics/$(5).spef \
	$(STA_EXE) -no_splash -threads 1 -exit $(CURDIR)/flow/scripts/handoff_sdc.tcl

handoff-revision:
	test -n "$(HANDOFF_SIGNOFF)" || { echo "handoff: no sign-off folder for revision '$(HANDOFF_REVISION)'"; exit 1; }
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/views $(HANDOFF_BANK_OUT)
	# TOP
	$(PYTHON_EXE) flow/scripts/handoff_gds.py --top tfu_top --macro tfu_bank=$(HANDOFF_BANK_RESULTS)/6_final.gds \
	  $(HANDOFF_ABSTRACT_ONLY) $(HANDOFF_TOP_RESULTS_$(HANDOFF_REVISION))/6_final.gds $(HANDOFF_OUT)/tfu_top.gds
	HANDOFF_ODB=$(HANDOFF_SIGNOFF)/layout/final.odb HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_OUT)/tfu_top.phys.v \
	  HANDOFF_LEF=$(HANDOFF_OUT)/tfu_top.lef $(OPENROAD_EXE) -no_splash -threads 1 -exit flow/scripts/handoff_layout.tcl
	cp $(HANDOFF_SIGNOFF)/layout/final.v $(HANDOFF_OUT)/tfu_top.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_OUT)/tfu_top_$$corner.spef || exit 1; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  HANDOFF_SLEWS=$(if $(filter func,$(mode)),$(HANDOFF_OUT)/views/tfu_top_input_slews_$(corner).txt) \
	  $(call handoff_sdc,tfu_top,$(HANDOFF_SIGNOFF),$(HANDOFF_OUT),$(mode),$(corner),$(HANDOFF_TOP_BANK_VIEWS)/tfu_bank_$(HANDOFF_VIEW_$(corner)).lib) || exit 1;))
	# Liberty of the top: functional mode at SS and FF, inputs limited to the
	# slew of sign-off's driver at each pin, outputs to the port model's load
	$(foreach corner,SS FF, \
	  VIEW_LIBS="$(HANDOFF_LIBS_$(corner)) $(HANDOFF_TOP_BANK_VIEWS)/tfu_bank_$(HANDOFF_VIEW_$(corner)).lib" \
	  VIEW_ODB=$(HANDOFF_SIGNOFF)/layout/final.odb VIEW_SPEF=$(HANDOFF_OUT)/tfu_top_$(corner).spef \
	  VIEW_SDC=$(HANDOFF_OUT)/tfu_top_func_$(corner).sdc VIEW_SLEWS=$(HANDOFF_OUT)/views/tfu_top_input_slews_$(corner).txt \
	  VIEW_LIB=$(HANDOFF_OUT)/tfu_top_$(HANDOFF_VIEW_$(corner)).lib VIEW_DESIGN=tfu_top VIEW_CORNER=$(HANDOFF_VIEW_$(corner)) \
	  $(OPENROAD_EXE) -no_splash -threads 1 -exit flow/scripts/write_top_views.tcl || exit 1; \
	  $(if $(filter FF,$(corner)),$(PYTHON_EXE) flow/scripts/lib_early_outputs.py \
	    --shifts $(HANDOFF_OUT)/tfu_top_fast.lib.early $(HANDOFF_OUT)/tfu_top_fast.lib || exit 1;) \
	  $(PYTHON_EXE) flow/scripts/lib_limits.py --pin-slews $(HANDOFF_OUT)/views/tfu_top_input_slews_$(corner).txt \
	    --max-capacitance $(HANDOFF_OUTPUT_LOAD_FF) --skip core_clk --skip hclk --skip VDD --skip VSS \
	    $(HANDOFF_OUT)/tfu_top_$(HANDOFF_VIEW_$(corner)).lib || exit 1;)
	# BANK PARTITION
	$(PYTHON_EXE) flow/scripts/handoff_gds.py --top tfu_bank $(HANDOFF_ABSTRACT_ONLY) \
	  $(HANDOFF_BANK_RESULTS)/6_final.gds $(HANDOFF_BANK_OUT)/tfu_bank.gds
	cp $(HANDOFF_BANK_VIEWS)/tfu_bank.lef $(HANDOFF_BANK_OUT)/tfu_bank.lef
	for view in slow typ fast; do \
	  cp $(HANDOFF_BANK_VIEWS)/tfu_bank_$$view.lib $(HANDOFF_BANK_OUT)/tfu_bank_$$view.lib || exit 1; \
	done
	HANDOFF_ODB=$(HANDOFF_SIGNOFF_BANK)/layout/final.odb HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_BANK_OUT)/tfu_bank.phys.v \
	  $(OPENROAD_EXE) -no_splash -threads 1 -exit flow/scripts/handoff_layout.tcl
	cp $(HANDOFF_SIGNOFF_BANK)/layout/final.v $(HANDOFF_BANK_OUT)/tfu_bank.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF_BANK)/parasitics/$$corner.spef $(HANDOFF_BANK_OUT)/tfu_bank_$$corner.spef || exit 1; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_sdc,tfu_bank,$(HANDOFF_SIGNOFF_BANK),$(HANDOFF_BANK_OUT),$(mode),$(corner)) || exit 1;))

# The copies are written again by every check, in a second.
handoff-check-revision:
	$(PYTHON_EXE) flow/scripts/lib_gate_conditions.py --out $(HANDOFF_CHECK_KIT) $(HANDOFF_CHECK_SEQ)
	$(HANDOFF_CHECK_ENV) $(PYTHON_EXE) flow/scripts/handoff_check.py --handoff $(HANDOFF_OUT) --signoff $(HANDOFF_SIGNOFF) \
	  --bank-signoff $(HANDOFF_SIGNOFF_BANK) --top-bank-views $(HANDOFF_TOP_BANK_VIEWS) \
	  --kit-lefs "$(HANDOFF_KIT_LEFS)" --top-obstructed "$(HANDOFF_TOP_OBSTRUCTED)" \
	  --bank-obstructed "$(HANDOFF_BANK_OBSTRUCTED)" --sta $(STA_EXE) --openroad $(OPENROAD_EXE) --jobs $(HANDOFF_CHECK_JOBS) \
	  > $(HANDOFF_OUT)/check.log 2>&1; status=$$?; cat $(HANDOFF_OUT)/check.log; exit $$status
