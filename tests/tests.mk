# PROJECT CHECKS
# Scan shift through every chain of the placed netlists, and four-state
# reset simulation of the RTL or of the synthesised netlists. Each target
# fails when a check fails or cannot run.
PYTHON ?= python3
SCAN_FLUSH_WORK ?= $(CURDIR)/build/scan_flush
SCAN_BANK_ODB ?= $(CURDIR)/build/tfu_bank/results/asap7/tfu_bank/base/3_place.odb
SCAN_TOP_ODB ?= $(CURDIR)/build/tfu_top/results/asap7/tfu_top/base/3_place.odb
XPROP_WORK ?= $(CURDIR)/build/xprop
XPROP_RTL_ROOT ?= $(CURDIR)
XPROP_NETLIST ?= $(CURDIR)/build/tfu_top/results/asap7/tfu_top/base/1_2_yosys.v
XPROP_BANK_NETLIST ?= $(CURDIR)/build/tfu_bank/results/asap7/tfu_bank/base/1_2_yosys.v

.PHONY: scan-flush-bank scan-flush-top xprop-bank xprop-top xprop-top-netlist

# SCAN SHIFT
# The top's chains run through the bank netlist written from SCAN_BANK_ODB.
scan-flush-bank:
	$(PYTHON) tests/scan/scan_flush.py tfu_bank --bank-odb $(SCAN_BANK_ODB) \
	  --work $(SCAN_FLUSH_WORK)/bank

scan-flush-top:
	$(PYTHON) tests/scan/scan_flush.py tfu_top --bank-odb $(SCAN_BANK_ODB) \
	  --top-odb $(SCAN_TOP_ODB) --work $(SCAN_FLUSH_WORK)/top

# FOUR-STATE RESET
xprop-bank:
	$(PYTHON) tests/xprop/xprop.py tfu_bank --rtl-root $(XPROP_RTL_ROOT) --work $(XPROP_WORK)/bank

xprop-top:
	$(PYTHON) tests/xprop/xprop.py tfu_top --rtl-root $(XPROP_RTL_ROOT) --work $(XPROP_WORK)/top

# The same bench on a top netlist, synthesised or final, with a bank netlist
# for its four macros and the ASAP7 kit's cell models. Not part of make test.
xprop-top-netlist:
	$(PYTHON) tests/xprop/xprop.py tfu_top --netlist $(XPROP_NETLIST) \
	  --bank-netlist $(XPROP_BANK_NETLIST) --work $(XPROP_WORK)/top_netlist

# FORMAL
# The proof behind the multicycle path to the descriptor SRAM's wd_in pins,
# and the same proof run on a copy of tfu_regs without its pop guard, which
# must fail. make test runs it.
.PHONY: proof-desc-write

test: proof-desc-write

proof-desc-write:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_formal_desc_hold.py

# The wrapper FIFO under two resets that reach its sides at different
# times, on abc pdr, and a bounded run on a FIFO whose drain ends without
# the cleared pointer, which must fail. Its four proofs take 27 to 41 min
# each on one thread (run fifo_reset3), so make test does not run it.
.PHONY: proof-fifo-reset

proof-fifo-reset:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_formal_fifo_reset.py

# Equivalence of the two mutants that survive the benches, each against the
# RTL under the port rules, on abc pdr, with a mutant that must fail. The
# run takes over 10 min on one thread, so make test does not run it.
.PHONY: proof-mutant-equiv

proof-mutant-equiv:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_formal_mutant_equiv.py

# The AHB-Lite port across the wrapper FIFOs under both resets, by
# k-induction on smtbmc with the lemmas of the check, after a bounded run of
# each set-up, and three bad inputs that must fail. Each proof took under
# 2 min and the whole test 7 min (run fifo_port3); make test runs it.
.PHONY: proof-fifo-port

test: proof-fifo-port

proof-fifo-port:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_formal_fifo_port.py
