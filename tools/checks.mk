# Tools of the project's own checks, and how make calls them.

# Check runs are pinned to four threads so that they repeat and can run
# beside a layout run.
CHECK_THREADS := 4

# layout database read and written by a check script
CHECK_PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# Equivalence of a netlist with the RTL: tools/equivalence.py --help.
# Registers are paired one to one; --registers free is the weaker claim.
EQUIVALENCE = $(PYTHON) tools/equivalence.py --threads $(CHECK_THREADS) --registers paired

# Four-state simulation of RTL or of a netlist with the kit's cell models.
# It stops with a non-zero exit on $error, $fatal or a failed assertion,
# and a run that hangs is ended after 15 minutes as a failure.
SIM_TOOL := poppy
SIM = timeout 900 $(SIM_TOOL) sim --threads 1 --seed 1
SIM_NETLIST_OPTIONS := -nospecify --timescale 1ns/1ps

# Spare cells of both levels (scripts/spare_report.py): groups and kinds, their share of the placed area, the
# largest distance from a placeable point to the nearest spare of each kind, inputs on their group's tie nets,
# outputs open, no spare on a scan path, and none moved, resized or removed after placement. The report of each
# level goes to BUILD_ROOT/LEVEL/reports/spares.rst (its output to spares.log); the target fails if either fails.
SPARE_LEF_DIR = $(PLATFORM_DIR)/lef
SPARE_CELL_LEFS = $(SPARE_LEF_DIR)/asap7_tech_1x_201209.lef $(SPARE_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
stq_bank_SPARE_LEFS = $(SPARE_CELL_LEFS) $(SPARE_LEF_DIR)/fakeregfile_32x46.lef
stq_top_SPARE_LEFS = $(SPARE_CELL_LEFS) $(BUILD_ROOT)/stq_bank/abstract/stq_bank.lef
# the farthest a placeable point may lie from a spare of each kind, um
stq_bank_SPARE_MAX_UM := 30
stq_top_SPARE_MAX_UM := 50

# $(1) level
spare_report_run = mkdir -p $(BUILD_ROOT)/$(1)/reports && \
  { $(PYTHON) scripts/spare_report.py --level $(1) --def $(BUILD_ROOT)/$(1)/final/final.def \
    --place-def $(BUILD_ROOT)/$(1)/3_place.def $(addprefix --lef ,$($(1)_SPARE_LEFS)) \
    --max-distance $($(1)_SPARE_MAX_UM) --rst $(BUILD_ROOT)/$(1)/reports/spares.rst \
    > $(BUILD_ROOT)/$(1)/reports/spares.log 2>&1; code=$$?; \
  grep -E '^   (FAIL|WARN) |^SPARE REPORT ' $(BUILD_ROOT)/$(1)/reports/spares.log \
    || tail -n 20 $(BUILD_ROOT)/$(1)/reports/spares.log; test $$code -eq 0; }

spare-report:
	@echo "[spare report] $(BUILD_ROOT)"
	@status=0; \
	($(call spare_report_run,stq_bank)) || status=1; \
	($(call spare_report_run,stq_top)) || status=1; \
	exit $$status

.PHONY: spare-report
