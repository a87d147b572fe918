# FUNCTIONAL ECO, REVISION B
# Revision A's RTL and bench stay as they are. Revision B's are a copy in
# build/revb with the patches of eco/ applied, and its own bench cases are
# written there from the model. designs/tfu_top_revb.json reads that copy.
REVB_WORK = build/revb

.PHONY: revb-sources revb-test-function revb-synth

# SOURCES
# --fuzz=0 and no reject file: a hunk that does not apply exactly makes patch,
# and so make, fail.
REVB_PATCH = patch -p1 --forward --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch -d $(REVB_WORK)

revb-sources:
	rm -rf $(REVB_WORK)/rtl $(REVB_WORK)/tb $(REVB_WORK)/tests
	mkdir -p $(REVB_WORK)/tests/cases
	cp -r rtl tb $(REVB_WORK)/
	$(REVB_PATCH) -i $(CURDIR)/eco/revb_rtl.patch
	$(REVB_PATCH) -i $(CURDIR)/eco/revb_tb.patch
	$(PYTHON) eco/revb_cases.py --out $(REVB_WORK)/tests/cases

# BENCH
revb-test-function: revb-sources
	signoff run signoff/tfu_top_revb.toml --only design,bench --out $(REVB_WORK)/function

# SYNTHESIS
# Yosys alone on the patched copy, with the top's settings: ORFS only writes
# them out (make vars), and its flow does not run. Synthesis reads no
# floorplan, so an empty one stands in. The netlist is the ECO's reference
# and sign-off's files.synth. It is made again when the content of revision
# A's RTL, the patch, the settings or the bank's views changes. Like
# revision A's synthesis, it reads the routed bank's views.
REVB_SYNTH = $(CURDIR)/$(REVB_WORK)/synth
REVB_VARS = $(REVB_SYNTH)/objects/asap7/tfu_top/base/vars.sh
REVB_SYNTH_RESULTS = $(REVB_SYNTH)/results/asap7/tfu_top/base
REVB_SYNTH_LOGS = $(REVB_SYNTH)/logs/asap7/tfu_top/base
REVB_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tfu_top/config.mk WORK_HOME=$(REVB_SYNTH) \
	  TOP_GENERATED=$(REVB_SYNTH) DONT_USE_CELLS="$(TOP_DONT_USE)" BANK_LIB_DIR=$(BANK_ROUTE_VIEWS)

revb-synth: $(REVB_SYNTH_RESULTS)/1_2_yosys.v

STAMP_INPUTS_revb_synth = $(TOP_RTL) eco/revb_rtl.patch flow/tfu_top/config.mk flow/tfu_top/flow.sdc \
	flow/scripts/synth.tcl flow/scripts/clock_gates.tcl $(BANK_ROUTE_VIEWS_DONE)
STAMP_SETTINGS_revb_synth = $(call stage_settings,$(REVB_ORFS))
$(call stamp,revb_synth): | $(BANK_ROUTE_VIEWS_DONE)

$(REVB_SYNTH_RESULTS)/1_2_yosys.v: $(call stamp,revb_synth) | revb-sources
	rm -rf $(REVB_SYNTH)
	mkdir -p $(REVB_SYNTH_RESULTS) $(REVB_SYNTH_LOGS) $(REVB_SYNTH)/reports/asap7/tfu_top/base
	touch $(REVB_SYNTH)/floorplan.mk
	$(STAGE_TIME) revb_synth $(REVB_ORFS) \
	  VERILOG_FILES="$$(echo $(CURDIR)/$(REVB_WORK)/rtl/common/*.sv $(CURDIR)/$(REVB_WORK)/rtl/top/*.sv)" vars
	cd $(FLOW_HOME) && . $(REVB_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts PYTHON_EXE=$(PYTHON_EXE) && \
	  echo $$ABC_CLOCK_PERIOD_IN_PS > $$SDC_FILE_CLOCK_PERIOD && \
	  $(STAGE_TIME) revb_synth yosys $$YOSYS_FLAGS -c scripts/synth_canonicalize.tcl > $(REVB_SYNTH_LOGS)/1_1_yosys_canonicalize.log && \
	  $(STAGE_TIME) revb_synth yosys $$YOSYS_FLAGS -c $$SYNTH_SCRIPT > $(REVB_SYNTH_LOGS)/1_2_yosys.log

# LAYOUT
# flow/scripts/functional_eco.tcl on a copy of the routed top that revision A
# signs off (TOP_FINAL_STAGE), with the top's routing layers and fill cells.
# Its routed database then goes through the flow's finish (extraction,
# reports) and GDS steps as the FLOW_VARIANT revb.
REVB_ECO = $(REVB_WORK)/eco
REVB_ECO_START = $(TOP_FINAL_RESULTS)/6_final.odb
REVB_RESULTS = $(TOP_VARIANTS)/revb
# Revision B's own threshold-voltage stage (flow/tfu_top.mk) on its routed
# database.
REVB_VT_RESULTS = $(TOP_VARIANTS)/revb_vt
# Then the slew stage (flow/tfu_top.mk) on that one; sign-off reads this.
# Its first run left 6 pins over 310 ps on the QN net of s1_byte[0], whose
# flop had no faster twin left (run revb_slew_first), so it goes on to sign-off
# with them (TOP_SLEW_KEEP_GOING).
REVB_SLEW_RESULTS = $(TOP_VARIANTS)/revb_slew
# Detailed routing depends on the thread count, so it is pinned. Ten
# threads run beside revision A's sign-off (4) and scan flush (1).
REVB_CORES = 10
# The first try routes only the touched nets; after DRT-1231 on an untouched
# pin the second routes every signal net again (flow/scripts/route_retry.tcl).
# Routing every net took 69.5 min at 8 threads (run revb_bytebuf).
REVB_FILL_CELLS = $(foreach flavour,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))

.PHONY: revb-eco

revb-eco: $(REVB_SLEW_RESULTS)/6_final.gds

REVB_ECO_ENV = ECO_ODB=$(REVB_ECO)/start/6_final.odb ECO_OUT=$(REVB_RESULTS) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl OR_SEED=17 \
	  FILL_CELLS="$(REVB_FILL_CELLS)"
STAMP_INPUTS_revb_eco = $(REVB_ECO_START) flow/scripts/functional_eco.tcl flow/scripts/route_retry.tcl
STAMP_SETTINGS_revb_eco = $(REVB_ECO_ENV) $(REVB_CORES)
$(call stamp,revb_eco): | $(TOP_FINAL_RESULTS)/6_final.gds

$(REVB_RESULTS)/6_final.gds: $(call stamp,revb_eco)
	mkdir -p $(REVB_ECO)/start $(REVB_RESULTS)
	cp $(REVB_ECO_START) $(REVB_ECO)/start/6_final.odb
	$(STAGE_TIME) revb_eco env $(REVB_ECO_ENV) openroad -exit -threads $(REVB_CORES) flow/scripts/functional_eco.tcl \
	  > $(REVB_RESULTS)/functional_eco.log 2>&1
	cp $(TOP_RESULTS)/5_route.sdc $(REVB_RESULTS)/5_route.sdc
	$(STAGE_TIME) revb_eco $(TOP_ORFS_CLOCKED) $(ORFS_SERIAL) FLOW_VARIANT=revb do-finish do-gds

# As after revision A's ECO, a launching flip-flop may take its slower twin
# for hold: revision B's stage left u_fill.miss_addr into l2_req_addr at
# -8.1 ps with every gate RVT (run make_signoff_clean8).
TOP_VT_EXTRA_revb_vt = VT_SWAP_HOLD_REGISTERS=1 $(TOP_VT_BLOCK_HOLD)
$(eval $(call top_vt_stage,revb,revb_vt))
$(eval $(call top_slew_stage,revb_vt,revb_slew))
