# Cells, areas and power of both levels by kind and by function: make cell-breakdown
# (or make -f flow/breakdown.mk cell-breakdown where the Makefile does not include it)
#
# Netlists and DEFs come from BREAKDOWN_SOURCE, power tables and reports from
# each level's sign-off folder; point them at a copy to break down an older
# layout. A sign-off report of another layout than the DEF stops the run.

PYTHON ?= python3
BUILD_ROOT ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BREAKDOWN_SOURCE ?= $(BUILD_ROOT)
BREAKDOWN_BANK_SIGNOFF ?= $(BUILD_ROOT)/signoff/stq_bank
BREAKDOWN_TOP_SIGNOFF ?= $(BUILD_ROOT)/signoff/stq_top
BREAKDOWN_DIR ?= $(BUILD_ROOT)/breakdown
BREAKDOWN_BANK_RUN ?=
BREAKDOWN_TOP_RUN ?=

BREAKDOWN_BANK := $(BREAKDOWN_SOURCE)/stq_bank
BREAKDOWN_TOP := $(BREAKDOWN_SOURCE)/stq_top

# power only where the sign-off left its table and report
breakdown_power = $(if $(wildcard $(1)/power/instances.tsv),--power $(1)/power/instances.tsv) \
  $(if $(wildcard $(1)/report.json),--report $(1)/report.json)

# one level's inputs: $(1) level folder
breakdown_layout = --synth $(1)/synth/synth.v --netlist $(1)/final/final.v --def $(1)/final/final.def

cell-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@$(PYTHON) scripts/cell_breakdown.py --level stq_bank --run "$(BREAKDOWN_BANK_RUN)" --platform $(PLATFORM_DIR) \
	  $(call breakdown_layout,$(BREAKDOWN_BANK)) $(call breakdown_power,$(BREAKDOWN_BANK_SIGNOFF)) \
	  --json $(BREAKDOWN_DIR)/stq_bank.json --rst $(BREAKDOWN_DIR)/stq_bank.rst > $(BREAKDOWN_DIR)/stq_bank.txt \
	  || { cat $(BREAKDOWN_DIR)/stq_bank.txt; exit 1; }
	@$(PYTHON) scripts/cell_breakdown.py --level stq_top --run "$(BREAKDOWN_TOP_RUN)" --platform $(PLATFORM_DIR) \
	  $(call breakdown_layout,$(BREAKDOWN_TOP)) $(call breakdown_power,$(BREAKDOWN_TOP_SIGNOFF)) \
	  --lef $(BREAKDOWN_BANK)/abstract/stq_bank.lef --lib $(BREAKDOWN_BANK)/abstract/stq_bank_typical.lib \
	  --block stq_bank=$(BREAKDOWN_DIR)/stq_bank.json \
	  --json $(BREAKDOWN_DIR)/stq_top.json --rst $(BREAKDOWN_DIR)/stq_top.rst > $(BREAKDOWN_DIR)/stq_top.txt \
	  || { cat $(BREAKDOWN_DIR)/stq_top.txt; exit 1; }
	@echo "cell breakdown: $(BREAKDOWN_DIR)/stq_bank.rst and $(BREAKDOWN_DIR)/stq_top.rst"

.PHONY: cell-breakdown
