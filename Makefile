# Mukdahan-TFU: build, test and hand-off
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VARIANT ?= reva

include flow/tfu_bank.mk
include flow/tfu_top.mk
include flow/check_plan.mk
include model/murphi/model.mk
include tests/tests.mk
include flow/flat.mk
include flow/ir.mk
include eco/eco.mk
include flow/handoff.mk
include flow/loops.mk

.PHONY: all test test-model test-function test-early signoff signoff-bank signoff-top signoff-revb bank-handoff

all: tfu_bank-final tfu_top-final

# CI
# The checks that every landing must pass: the model's tests, the benches
# with coverage and mutants at both levels, the four-state reset check, the
# bank through placement and the top through synthesis, each held to its SDC
# by signoff --early, the placed bank held to its floorplan and scan
# targets, and the crossings of the placed top, with its scan chains, held
# to their [[crossing]] entries.
test: test-model test-function test-xprop test-flow

test-model:
	$(PYTHON) -m pytest -q model tests/test_stacked_ir.py

test-function:
	signoff run signoff/tfu_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/bank_function
	signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function

test-xprop: xprop-bank xprop-top

test-flow: tfu_bank-place
	signoff run signoff/tfu_bank.toml --early $(BANK_RESULTS)/3_place.odb --out build/ci/bank_early
	$(MAKE) check-plan-bank ODB=$(BANK_RESULTS)/3_place.odb
	$(MAKE) scan-flush-bank
	$(MAKE) tfu_bank-abstract
	$(MAKE) tfu_bank-views BANK_STAGE=3_place
	$(MAKE) tfu_top-synth
	signoff run signoff/tfu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/top_early
	$(MAKE) tfu_top-ci-place
	signoff run signoff/tfu_top.toml --only crossings -D stage=base -D database=3_place --out build/ci/top_crossings

# SIGN-OFF
# Every level and revision from a clean checkout to GDS, sign-off at each,
# and the project's own checks on the databases made. The stages run side by
# side in a make of their own with SIGNOFF_JOBS jobs. Each stage pins its own
# threads, and the order below keeps their sum at or under 15: the top's
# flow from the routed bank's views beside the bank's post-route ECO and
# sign-off, revision A's sign-off and checks beside revision B's layout. Each stage's tool commands append their wall time to
# SIGNOFF_TIMES (flow/stage_time.sh), whose table is printed at the end, also
# when a stage failed. 'make -k signoff' gives every check its verdict.
SIGNOFF_JOBS ?= 8
SIGNOFF_TIMES = $(CURDIR)/build/signoff_times.csv

signoff:
	mkdir -p build
	if [ -f $(SIGNOFF_TIMES) ]; then mv $(SIGNOFF_TIMES) $(SIGNOFF_TIMES:.csv=.previous.csv); fi
	$(MAKE) -j$(SIGNOFF_JOBS) signoff-stages STAGE_TIMES=$(SIGNOFF_TIMES) || { $(STAGE_TIME) --table $(SIGNOFF_TIMES); exit 1; }
	$(STAGE_TIME) --table $(SIGNOFF_TIMES)

# A .WAIT orders without making the later targets depend on the earlier
# ones, so that under -k the checks run after a sign-off run that failed.
# The top's sign-off reads the bank's run (check levels), and the checks
# read both levels' sign-off outputs. Revision A's checks run one at a time,
# beside revision B's layout (8 threads); revision B's run side by side,
# after revision A's.
signoff-stages: bank-line reva-checks revb-checks check-xprop

bank-line: signoff-bank check-scan-bank

reva-signoff: signoff-bank $(TOP_FINAL_RESULTS)/6_final.gds .WAIT signoff-top check-scan-reva

reva-checks: reva-signoff .WAIT check-xprop-final-reva .WAIT check-flat-reva-func-slow .WAIT check-flat-reva-func-fast \
	  .WAIT check-flat-reva-shift-slow .WAIT check-flat-reva-shift-fast .WAIT check-ir-reva \
	  .WAIT check-handoff-check-reva

revb-signoff: signoff-bank $(REVB_SLEW_RESULTS)/6_final.gds $(REVB_SYNTH_RESULTS)/1_2_yosys.v \
	  .WAIT signoff-revb check-scan-revb

revb-checks: revb-signoff reva-checks .WAIT check-xprop-final-revb check-flat-revb-func-slow check-flat-revb-func-fast \
	  check-flat-revb-shift-slow check-flat-revb-shift-fast check-ir-revb check-handoff-check-revb

# Sign-off runs are timed here rather than through flow/stage_time.sh, so
# that the command runs as it is. Each run records its figures in
# runs/signoff.csv of the checkout, at 4 cores. The lock keeps two runs from
# writing that file at once.
SIGNOFF_RUN = flock $(CURDIR)/build/signoff.lock signoff run -j 4 --record
signoff-bank: $(BANK_ECO_RESULTS)/6_final.gds
	start=$$(date +%s); $(SIGNOFF_RUN) signoff/tfu_bank.toml --out build/signoff/tfu_bank; \
	  $(STAGE_TIME) --record signoff_bank $$start $$?

bank-handoff: $(BANK_ABSTRACT_DONE) $(BANK_VIEWS_DONE)

signoff-top: $(TOP_FINAL_RESULTS)/6_final.gds $(BANK_ECO_RESULTS)/6_final.gds bank-handoff build/tfu_top_$(VARIANT)
	start=$$(date +%s); \
	  $(SIGNOFF_RUN) signoff/tfu_top.toml -D variant=$(VARIANT) -D stage=$(TOP_FINAL_STAGE) --out build/signoff/tfu_top-$(VARIANT); \
	  $(STAGE_TIME) --record signoff_reva $$start $$?

# Revision B: its patched RTL synthesised alone, and its layout ECO on the
# database that revision A signs off
signoff-revb: $(REVB_SLEW_RESULTS)/6_final.gds $(REVB_SYNTH_RESULTS)/1_2_yosys.v $(BANK_ECO_RESULTS)/6_final.gds \
	  bank-handoff revb-sources build/tfu_top_$(VARIANT)
	start=$$(date +%s); \
	  $(SIGNOFF_RUN) signoff/tfu_top_revb.toml -D reva_stage=$(TOP_FINAL_STAGE) --out build/signoff/tfu_top-revb; \
	  $(STAGE_TIME) --record signoff_revb $$start $$?

# PROJECT CHECKS
# Each check runs in a make of its own, pointed at one revision's databases
# and sign-off outputs. Called through SUBMAKE rather than $(MAKE), a check
# is listed by make -n and not run. A check on sign-off outputs depends on
# the databases that sign-off read, so that it never runs on an earlier
# run's outputs after a stage failed.
SUBMAKE = $(MAKE) --no-print-directory
SIGNOFF_INPUTS_reva = $(TOP_FINAL_RESULTS)/6_final.gds $(BANK_ECO_RESULTS)/6_final.gds bank-handoff
SIGNOFF_INPUTS_revb = $(REVB_SLEW_RESULTS)/6_final.gds $(REVB_SYNTH_RESULTS)/1_2_yosys.v \
	  $(BANK_ECO_RESULTS)/6_final.gds bank-handoff

.PHONY: signoff-stages bank-line reva-signoff reva-checks revb-signoff revb-checks check-xprop
.PHONY: check-xprop-bank check-xprop-reva check-xprop-revb check-xprop-netlist-reva check-xprop-netlist-revb check-scan-bank check-scan-reva check-scan-revb
.PHONY: check-xprop-final-reva check-xprop-final-revb
.PHONY: check-ir-reva check-ir-revb check-handoff-reva check-handoff-revb
.PHONY: check-handoff-check-reva check-handoff-check-revb

# Four-state reset simulation of each RTL, one at a time, and of each
# revision's synthesised top netlist with the bank's
check-xprop: check-xprop-bank .WAIT check-xprop-reva .WAIT check-xprop-revb .WAIT check-xprop-netlist-reva \
	  .WAIT check-xprop-netlist-revb

check-xprop-bank:
	$(STAGE_TIME) xprop_bank $(SUBMAKE) xprop-bank

check-xprop-reva:
	$(STAGE_TIME) xprop_reva $(SUBMAKE) xprop-top

check-xprop-revb: revb-sources
	$(STAGE_TIME) xprop_revb $(SUBMAKE) xprop-top XPROP_RTL_ROOT=$(CURDIR)/$(REVB_WORK) XPROP_WORK=$(CURDIR)/build/xprop/revb

check-xprop-netlist-reva: $(TOP_RESULTS)/1_synth.odb
	$(STAGE_TIME) xprop_netlist_reva $(SUBMAKE) xprop-top-netlist XPROP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v \
	  XPROP_BANK_NETLIST=$(BANK_RESULTS)/1_2_yosys.v

check-xprop-netlist-revb: $(REVB_SYNTH_RESULTS)/1_2_yosys.v
	$(STAGE_TIME) xprop_netlist_revb $(SUBMAKE) xprop-top-netlist XPROP_NETLIST=$(REVB_SYNTH_RESULTS)/1_2_yosys.v \
	  XPROP_BANK_NETLIST=$(BANK_RESULTS)/1_2_yosys.v XPROP_WORK=$(CURDIR)/build/xprop/revb

# The same four-state check on each revision's final top netlist, the one
# that sign-off reads, with the bank's final netlist
check-xprop-final-reva: $(SIGNOFF_INPUTS_reva)
	$(STAGE_TIME) xprop_final_reva $(SUBMAKE) xprop-top-netlist XPROP_NETLIST=$(TOP_FINAL_RESULTS)/6_final.v \
	  XPROP_BANK_NETLIST=$(BANK_ECO_RESULTS)/6_final.v XPROP_WORK=$(CURDIR)/build/xprop/final_reva

check-xprop-final-revb: $(SIGNOFF_INPUTS_revb)
	$(STAGE_TIME) xprop_final_revb $(SUBMAKE) xprop-top-netlist XPROP_NETLIST=$(REVB_SLEW_RESULTS)/6_final.v \
	  XPROP_BANK_NETLIST=$(BANK_ECO_RESULTS)/6_final.v XPROP_WORK=$(CURDIR)/build/xprop/final_revb

# Scan shift through every chain; the top's chains run through the bank's
# final netlist.
SIGNOFF_SCAN_BANK = SCAN_BANK_ODB=$(BANK_ECO_RESULTS)/6_final.odb

check-scan-bank: $(BANK_ECO_RESULTS)/6_final.gds
	$(STAGE_TIME) scan_flush_bank $(SUBMAKE) scan-flush-bank $(SIGNOFF_SCAN_BANK)

check-scan-reva: $(TOP_FINAL_RESULTS)/6_final.gds $(BANK_ECO_RESULTS)/6_final.gds
	$(STAGE_TIME) scan_flush_reva $(SUBMAKE) scan-flush-top $(SIGNOFF_SCAN_BANK) \
	  SCAN_TOP_ODB=$(TOP_FINAL_RESULTS)/6_final.odb SCAN_FLUSH_WORK=$(CURDIR)/build/scan_flush/reva

check-scan-revb: $(REVB_SLEW_RESULTS)/6_final.gds $(BANK_ECO_RESULTS)/6_final.gds
	$(STAGE_TIME) scan_flush_revb $(SUBMAKE) scan-flush-top $(SIGNOFF_SCAN_BANK) \
	  SCAN_TOP_ODB=$(REVB_SLEW_RESULTS)/6_final.odb SCAN_FLUSH_WORK=$(CURDIR)/build/scan_flush/revb

# Flat timing, both modes at SS and FF, on each revision's sign-off outputs
# $(1) revision, $(2) mode, $(3) corner
define flat_check
.PHONY: check-flat-$(1)-$(2)-$(3)
check-flat-$(1)-$(2)-$(3): $$(SIGNOFF_INPUTS_$(1))
	$$(STAGE_TIME) flat_$(1)_$(2)_$(3) $$(SUBMAKE) flat-timing FLAT_VARIANT=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	  FLAT_OUT=$$(CURDIR)/build/flat/$(1)/$(2)_$(3)
endef
$(foreach revision,reva revb,$(foreach mode,func shift,$(foreach corner,slow fast, \
  $(eval $(call flat_check,$(revision),$(mode),$(corner))))))

# Stacked static IR drop
check-ir-reva: $(SIGNOFF_INPUTS_reva)
	$(STAGE_TIME) stacked_ir_reva $(SUBMAKE) stacked-ir STACKED_IR_WORK=$(CURDIR)/build/stacked_ir/reva \
	  STACKED_IR_TOP_SIGNOFF=$(CURDIR)/build/signoff/tfu_top-$(VARIANT) STACKED_IR_TOP_ODB=$(TOP_FINAL_RESULTS)/6_final.odb

check-ir-revb: $(SIGNOFF_INPUTS_revb)
	$(STAGE_TIME) stacked_ir_revb $(SUBMAKE) stacked-ir STACKED_IR_WORK=$(CURDIR)/build/stacked_ir/revb \
	  STACKED_IR_TOP_SIGNOFF=$(CURDIR)/build/signoff/tfu_top-revb STACKED_IR_TOP_ODB=$(REVB_SLEW_RESULTS)/6_final.odb \
	  STACKED_IR_CONFIG=signoff/tfu_top_revb.toml

# Hand-off views and their check, one revision at a time (make handoff and
# make handoff-check do both)
check-handoff-reva: $(SIGNOFF_INPUTS_reva)
	$(STAGE_TIME) handoff_reva $(SUBMAKE) handoff-revision HANDOFF_REVISION=reva

check-handoff-check-reva: check-handoff-reva
	$(STAGE_TIME) handoff_check_reva $(SUBMAKE) handoff-check-revision HANDOFF_REVISION=reva

check-handoff-revb: $(SIGNOFF_INPUTS_revb)
	$(STAGE_TIME) handoff_revb $(SUBMAKE) handoff-revision HANDOFF_REVISION=revb

check-handoff-check-revb: check-handoff-revb
	$(STAGE_TIME) handoff_check_revb $(SUBMAKE) handoff-check-revision HANDOFF_REVISION=revb
