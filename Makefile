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
# by signoff --early, and the placed bank held to its floorplan and scan
# targets.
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

# SIGN-OFF
# Every level from a clean checkout to GDS, then the command at each level.
# The top reads the bank's abstract and its views of the final database.
# 'make -k signoff' runs the top's check even when the bank's fails.
signoff: signoff-bank signoff-top signoff-revb

signoff-bank: tfu_bank-eco
	signoff run signoff/tfu_bank.toml --out build/signoff/tfu_bank

bank-handoff: tfu_bank-eco
	$(MAKE) tfu_bank-abstract
	$(MAKE) tfu_bank-views BANK_STAGE=6_final BANK_VIEW_VARIANT=eco

signoff-top: bank-handoff
	$(MAKE) tfu_top-slew-stage
	signoff run signoff/tfu_top.toml -D variant=$(VARIANT) --out build/signoff/tfu_top-$(VARIANT)

# Revision B: its patched RTL synthesised alone, and its layout ECO on the
# database that revision A signs off
signoff-revb: signoff-top revb-synth
	$(MAKE) revb-eco
	signoff run signoff/tfu_top_revb.toml --out build/signoff/tfu_top-revb
