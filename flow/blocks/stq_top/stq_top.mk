# Top level: layout on the bank's abstract, wire budget of the trunks

TOP_BUILD := $(BUILD_ROOT)/stq_top

# The floorplan sizes the die from the bank's outline, so the top's stages
# are redone when the bank's abstract changes.
$(TOP_BUILD)/floorplan.sig: $(ABSTRACT_DIR)/stq_bank.lef

# Nets and free tracks at each trunk cut of the placed top, and the global
# route's use of each part where the placement left its route guides.
stq_top-budget: $(TOP_BUILD)/3_place.odb
	$(PYTHON) scripts/wire_budget.py --def $(TOP_BUILD)/3_place.def --lef $(ABSTRACT_DIR)/stq_bank.lef \
	  $$(test -f $(TOP_BUILD)/reports/place.guide && echo --guides $(TOP_BUILD)/reports/place.guide) \
	  --rst $(TOP_BUILD)/reports/wire_budget.rst

# supply feed points for the static IR check, as the floorplan wrote them
stq_top-sources: $(TOP_BUILD)/2_floorplan.odb
	@cat $(TOP_BUILD)/reports/power_sources.toml

.PHONY: stq_top-budget stq_top-sources
