# B2 LOOP TIMING
PYTHON_EXE ?= python3
LOOP_PLAIN_WORK ?= $(CURDIR)/build/tfu_bank_plain
LOOP_PLAIN_CONFIG := $(CURDIR)/flow/tfu_bank_plain/config.mk
LOOP_PLAIN_RESULTS = $(LOOP_PLAIN_WORK)/results/asap7/tfu_bank_plain/base
LOOP_BANK_WORK := $(CURDIR)/build/tfu_bank
LOOP_BANK_CONFIG := $(CURDIR)/flow/tfu_bank/config.mk
LOOP_BANK_RESULTS = $(LOOP_BANK_WORK)/results/asap7/tfu_bank/base
LOOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LOOP_CORES = 4
LOOP_SDC ?= $(CURDIR)/constraints/tfu_bank_func.sdc

loop_orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
            NUM_CORES=$(LOOP_CORES) OR_SEED=17 DONT_USE_CELLS="$(LOOP_DONT_USE)"

# Registers of the loop in each netlist, by the names that synthesis gives
# them (after the nets they drive): the B1 and B2 registers, the tags, line
# valid, lock counts, pseudo-LRU and the previous line.
LOOP_BANK_REGISTERS = entry_valid* entry_lookup* entry_merge* entry_inval* \
                      entry_tag* entry_set* skid.* tag_store.tag* \
                      lookup.g_victim*.victim.valid* lookup.lock* \
                      lookup.g_victim*.victim.plru* lookup.previous_line*
LOOP_PLAIN_REGISTERS = entry_valid* entry_lookup* entry_merge* entry_inval* \
                       entry_tag* entry_set* skid.* tag_store.tag* \
                       lookup.line_valid* lookup.lock* \
                       lookup.plru* lookup.previous_line*

.PHONY: loop-plain-place loop-plain-timing loop-slack loop-slack-bank loop-slack-plain

# PLAIN VARIANT
# The bank with its B2 loop in the plain form. The floorplan, SDC, cell
# list, seed and thread count are the bank's.
$(LOOP_PLAIN_WORK)/floorplan/outline.mk: flow/tfu_bank/floorplan.py
	$(PYTHON_EXE) flow/tfu_bank/floorplan.py --out $(LOOP_PLAIN_WORK)/floorplan

loop-plain-place: $(LOOP_PLAIN_WORK)/floorplan/outline.mk
	$(call loop_orfs,$(LOOP_PLAIN_CONFIG),$(LOOP_PLAIN_WORK)) place

# The bank's placement report, on the variant
loop-plain-timing:
	$(call loop_orfs,$(LOOP_PLAIN_CONFIG),$(LOOP_PLAIN_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_paths.tcl \
	  RUN_LOG_NAME_STEM=paths_3_place_slow REPORT_ODB=3_place.odb \
	  REPORT_SDC=$(LOOP_SDC) REPORT_CORNER=slow

# LOOP SLACK
# The bank's database is read, never written: the report goes to the
# variant's work folder.
loop_slack = $(call loop_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/loop_slack.tcl \
             RUN_LOG_NAME_STEM=loop_slack_$(3) LOOP_ODB=$(4) LOOP_REGISTERS="$(5)" \
             LOOP_SDC=$(LOOP_SDC) LOOP_REPORT=$(LOOP_PLAIN_WORK)/loop_slack_$(3).txt

loop-slack-bank:
	$(call loop_slack,$(LOOP_BANK_CONFIG),$(LOOP_PLAIN_WORK),bank,$(LOOP_BANK_RESULTS)/3_place.odb,$(LOOP_BANK_REGISTERS))

loop-slack-plain:
	$(call loop_slack,$(LOOP_PLAIN_CONFIG),$(LOOP_PLAIN_WORK),plain,$(LOOP_PLAIN_RESULTS)/3_place.odb,$(LOOP_PLAIN_REGISTERS))

loop-slack: loop-slack-bank loop-slack-plain
