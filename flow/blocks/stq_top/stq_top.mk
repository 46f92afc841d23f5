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

# Supply feed points for the static IR check, from the bumps' settings and
# the floorplan's M9 straps; signoff/stq_top.toml lists them under [power].
$(TOP_BUILD)/reports/power_sources.toml: $(TOP_BUILD)/2_floorplan.odb flow/blocks/stq_top/bumps.tcl flow/lib/sources.tcl
	@FLOW_LEVEL=stq_top FLOW_BUILD=$(TOP_BUILD) FLOW_OUT=$@ $(PNR) flow/lib/sources.tcl > $(TOP_BUILD)/logs/sources.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/sources.log; exit 1; }

stq_top-sources: $(TOP_BUILD)/reports/power_sources.toml
	@cat $<

.PHONY: stq_top-budget stq_top-sources
