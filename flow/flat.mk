# FLAT TIMING
# Both levels timed as one design in OpenSTA, each bank instance from the
# bank's netlist and parasitics. Inputs default to the sign-off outputs.
FLAT_CORNER ?= slow
FLAT_MODE ?= func
FLAT_VARIANT ?= $(if $(VARIANT),$(VARIANT),reva)
FLAT_THREADS ?= 2

# FLAT_FROM=orfs takes the flow's own results of revision A and the bank
# instead. The flow extracts the slow corner alone.
ifeq ($(FLAT_FROM),orfs)
ifeq ($(FLAT_CORNER),fast)
$(error FLAT_FROM=orfs: the flow writes no SPEF of the fast corner)
endif
FLAT_TOP_RESULTS ?= $(CURDIR)/build/tfu_top_$(FLAT_VARIANT)/results/asap7/tfu_top/$(TOP_FINAL_STAGE)
FLAT_BANK_RESULTS ?= $(CURDIR)/build/tfu_bank/results/asap7/tfu_bank/eco
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_BANK_SPEF ?= $(FLAT_BANK_RESULTS)/6_final.spef
endif

FLAT_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/tfu_top-$(FLAT_VARIANT)
FLAT_BANK_SIGNOFF ?= $(CURDIR)/build/signoff/tfu_bank
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_SIGNOFF)/layout/final.v
# Sign-off names the ASAP7 corners by process: SS is slow, FF is fast.
FLAT_SIGNOFF_CORNER = $(if $(filter fast,$(FLAT_CORNER)),FF,SS)
FLAT_TOP_SPEF ?= $(FLAT_TOP_SIGNOFF)/parasitics/$(FLAT_SIGNOFF_CORNER).spef
FLAT_BANK_SPEF ?= $(FLAT_BANK_SIGNOFF)/parasitics/$(FLAT_SIGNOFF_CORNER).spef
FLAT_OUT ?= $(CURDIR)/build/flat/$(FLAT_MODE)_$(FLAT_CORNER)
# The top's sign-off SDC as read, whose reference registers the flat run must share
FLAT_TOP_SDC_REFERENCE ?= $(if $(filter orfs,$(FLAT_FROM)),,$(FLAT_TOP_SIGNOFF)/timing/$(FLAT_MODE)/$(FLAT_SIGNOFF_CORNER)/effective.sdc)

# Set to 1 only for work on placed data: figures are then without wires.
FLAT_NO_PARASITICS ?= 0

.PHONY: flat-timing

# The log is kept beside the reports, and the exit status is the timer's.
flat-timing: SHELL := /bin/bash
flat-timing: .SHELLFLAGS := -o pipefail -c
flat-timing:
	mkdir -p $(FLAT_OUT)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLAT_CORNER=$(FLAT_CORNER) FLAT_MODE=$(FLAT_MODE) FLAT_OUT=$(FLAT_OUT) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) FLAT_TOP_SDC_REFERENCE=$(FLAT_TOP_SDC_REFERENCE) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/flow/scripts/flat_timing.tcl \
	  2>&1 | tee $(FLAT_OUT)/flat_timing.log

# The records' excerpt: each run's summary and its paths by level, from the
# four runs under FLAT_EXCERPT_FROM (MODE_CORNER folders), into FLAT_EXCERPT.
FLAT_EXCERPT_FROM ?= $(CURDIR)/build/flat
FLAT_EXCERPT ?= runs/reports/flat_timing.txt
FLAT_EXCERPT_RUN ?= flat
.PHONY: flat-excerpt
flat-excerpt:
	{ echo "Flat timing (make flat-timing, run $(FLAT_EXCERPT_RUN)), written by make flat-excerpt from $(FLAT_EXCERPT_FROM)"; \
	  for run in func_slow func_fast shift_slow shift_fast; do \
	    test -s $(FLAT_EXCERPT_FROM)/$$run/summary.txt || { echo "flat-excerpt: no summary for $$run" >&2; exit 1; }; \
	    echo; echo "== $$run =="; sed -n '/^setup:/,/^clock arrival hclk/p' $(FLAT_EXCERPT_FROM)/$$run/summary.txt; \
	  done; \
	  echo; echo "== func_slow, setup by level (ps) =="; cat $(FLAT_EXCERPT_FROM)/func_slow/setup_levels.txt; \
	  echo; echo "== func_fast, hold by level (ps) =="; cat $(FLAT_EXCERPT_FROM)/func_fast/hold_levels.txt; \
	} > $(FLAT_EXCERPT).tmp && mv $(FLAT_EXCERPT).tmp $(FLAT_EXCERPT)
