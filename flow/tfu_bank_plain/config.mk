# DESIGN
# Every setting is the bank's. Only the RTL of the B2 loop differs: the
# bank's top, lookup and tag store are replaced by their plain forms.
include $(dir $(DESIGN_CONFIG))../tfu_bank/config.mk

export DESIGN_NICKNAME = tfu_bank_plain

PLAIN_FLOW_DIR = $(PROJECT_ROOT)/flow/tfu_bank_plain
PLAIN_REPLACED = $(addprefix $(PROJECT_ROOT)/rtl/bank/,tfu_bank.sv tfu_bank_lookup.sv tfu_bank_tag_store.sv)

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(filter-out $(PLAIN_REPLACED),$(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv))) \
                       $(sort $(wildcard $(PLAIN_FLOW_DIR)/*.sv))
