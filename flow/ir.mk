# STACKED STATIC IR DROP
# The top's drop at each bank's supply pins plus the bank's own worst drop,
# per rail, against the specification's limit. It reads both levels' signoff
# output and the database that the top's signoff run judged, and fails when
# an input is missing or cannot be read.
PYTHON ?= python3
VARIANT ?= reva
STACKED_IR_WORK ?= $(CURDIR)/build/stacked_ir
STACKED_IR_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/tfu_top-$(VARIANT)
STACKED_IR_BANK_SIGNOFF ?= $(CURDIR)/build/signoff/tfu_bank
STACKED_IR_TOP_ODB ?= $(CURDIR)/build/tfu_top_$(VARIANT)/results/asap7/tfu_top/$(TOP_FINAL_STAGE)/6_final.odb
# The top's configuration, whose [power] names the SRAMs' power
STACKED_IR_CONFIG ?= signoff/tfu_top.toml
STACKED_IR_SUPPLY_V ?= 0.7
STACKED_IR_ARGS = --top-signoff $(STACKED_IR_TOP_SIGNOFF) --bank-signoff $(STACKED_IR_BANK_SIGNOFF) \
  --work $(STACKED_IR_WORK)

.PHONY: stacked-ir

# The solver's IR heatmap exists only in GUI mode, hence -gui offscreen.
stacked-ir:
	rm -rf $(STACKED_IR_WORK)
	mkdir -p $(STACKED_IR_WORK)
	$(PYTHON) flow/scripts/stacked_ir.py power $(STACKED_IR_ARGS) \
	  --config $(STACKED_IR_CONFIG) signoff/tfu_top.limits.toml
	IR_ODB=$(STACKED_IR_TOP_ODB) IR_POWER=$(STACKED_IR_WORK)/instance_power.tsv \
	  IR_SUPPLY_V=$(STACKED_IR_SUPPLY_V) IR_BLOCK_MASTER=tfu_bank IR_OUT=$(STACKED_IR_WORK) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit -threads 2 \
	  -metrics $(STACKED_IR_WORK)/metrics.json flow/scripts/ir_at_pins.tcl \
	  > $(STACKED_IR_WORK)/ir_at_pins.log 2>&1 \
	  || (tail -20 $(STACKED_IR_WORK)/ir_at_pins.log; exit 1)
	$(PYTHON) flow/scripts/stacked_ir.py check $(STACKED_IR_ARGS) \
	  --limits signoff/tfu_top.limits.toml --supply-v $(STACKED_IR_SUPPLY_V)
