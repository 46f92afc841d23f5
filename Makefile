# Greisen-STQ build of the bank and the top
#
# A stage is redone when the content of one of its inputs changes: each stage
# has a signature file (scripts/stamp.py) that is rewritten only then, so
# file dates alone never rebuild anything.

include tools/tools.mk

PYTHON ?= python3
BUILD_ROOT ?= build
LEVEL ?= stq_bank
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

STAMP = $(PYTHON) scripts/stamp.py
LEVELS := stq_bank stq_top
STAGES := synth floorplan place cts route final

# sources and settings per level
stq_bank_RTL ?= rtl/stq_pkg.sv $(sort $(wildcard rtl/bank_*.sv)) rtl/stq_sram_32x46.sv rtl/stq_bank.sv
stq_bank_SDC ?= constraints/stq_bank.sdc
stq_bank_VT ?= LVT
stq_bank_HARD :=

stq_top_RTL ?= rtl/stq_pkg.sv $(filter-out rtl/stq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
stq_top_SDC ?= constraints/stq_top.sdc
stq_top_VT ?= LVT
# modules synthesis keeps whole, in place: the response lanes' links stay beside their banks
stq_top_KEEP := top_lane_link top_lane_hub
stq_top_HARD := stq_bank:$(BUILD_ROOT)/stq_bank/abstract/stq_bank_slow.lib

# abstracts that the layout stages read: block:folder, with block.lef and block_CORNER.lib
stq_bank_VIEWS :=
stq_top_VIEWS := stq_bank:$(BUILD_ROOT)/stq_bank/abstract
view_files = $(foreach view,$($(1)_VIEWS),$(addprefix $(word 2,$(subst :, ,$(view)))/$(word 1,$(subst :, ,$(view))),.lef _slow.lib _fast.lib))

# scripts each layout stage reads
LIB := flow/lib
floorplan_SCRIPTS := $(LIB)/setup.tcl $(LIB)/floorplan.tcl $(LIB)/power.tcl $(LIB)/scan.tcl $(LIB)/reports.tcl
place_SCRIPTS := $(LIB)/setup.tcl $(LIB)/place.tcl $(LIB)/scan.tcl $(LIB)/reports.tcl
cts_SCRIPTS := $(LIB)/setup.tcl $(LIB)/clock.tcl $(LIB)/scan.tcl $(LIB)/reports.tcl
route_SCRIPTS := $(LIB)/setup.tcl $(LIB)/route.tcl $(LIB)/spans.tcl $(LIB)/reports.tcl
final_SCRIPTS := $(LIB)/setup.tcl $(LIB)/eco.tcl $(LIB)/clock_offsets.tcl $(LIB)/spans.tcl $(LIB)/clock_layers.tcl $(LIB)/reports.tcl scripts/mfg_check.py

floorplan_BLOCK := setup.tcl floorplan.tcl
place_BLOCK := setup.tcl
cts_BLOCK := setup.tcl clock.tcl
route_BLOCK := setup.tcl
final_BLOCK := setup.tcl eco.tcl

floorplan_IN := synth/synth.v
place_IN := 2_floorplan.odb
cts_IN := 3_place.odb
route_IN := 4_cts.odb
final_IN := 5_route.odb

floorplan_OUT := 2_floorplan.odb
place_OUT := 3_place.odb
cts_OUT := 4_cts.odb
route_OUT := 5_route.odb
final_OUT := 6_final.odb

TOOL_FILES := tools/tools.mk $(wildcard tools/hooks/*.tcl)

.PHONY: FORCE all $(STAGES) model proofs proofs-bad test signoff release abstract picture record clean-level branch-fanout

all: final

# one layout stage of one level: $(1) level, $(2) stage
define pnr_stage
$(BUILD_ROOT)/$(1)/$(2).sig: $(BUILD_ROOT)/$(1)/$($(2)_IN) $(BUILD_ROOT)/$(1)/mfg/rules.tcl $(call view_files,$(1)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $($(2)_SCRIPTS) $(addprefix flow/blocks/$(1)/,$($(2)_BLOCK)) $$($(1)_SDC) $(TOOL_FILES) -- $(THREADS)

$(BUILD_ROOT)/$(1)/$($(2)_OUT): $(BUILD_ROOT)/$(1)/$(2).sig
	@rm -f $$@
	@echo "[$(1)] $(2)"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD_ROOT)/$(1) FLOW_SDC=$$($(1)_SDC) FLOW_THREADS=$(THREADS) FLOW_BLOCKS="$$($(1)_VIEWS)" \
	  $$(PNR) $(LIB)/$(subst cts,clock,$(subst final,eco,$(2))).tcl > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/logs/$(2).log; exit 1; }
	@test -f $$@ || { echo "$(2) wrote no $$@"; exit 1; }

$(1)-$(2): $(BUILD_ROOT)/$(1)/$($(2)_OUT)
endef

# synthesis and the stages of one level
define level_rules
$(1)_HARD_VIEWS = $$(foreach block,$$($(1)_HARD),$$(word 2,$$(subst :, ,$$(block))))

$(BUILD_ROOT)/$(1)/synth.sig: $$($(1)_HARD_VIEWS) FORCE
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@$$(STAMP) $$@ $$($(1)_RTL) $$($(1)_SDC) $$($(1)_HARD_VIEWS) tools/synth.tcl $(TOOL_FILES) -- $$($(1)_VT) $$($(1)_HARD) $(THREADS) keep $$($(1)_KEEP)

$(BUILD_ROOT)/$(1)/synth/synth.v: $(BUILD_ROOT)/$(1)/synth.sig
	@rm -f $$@
	@echo "[$(1)] synth"
	@SYNTH_HARD_BLOCKS="$$($(1)_HARD)" SYNTH_KEEP_MODULES="$$($(1)_KEEP)" \
	  $$(call SYNTH,$(1),$(BUILD_ROOT)/$(1)) $(1) $(BUILD_ROOT)/$(1) $$($(1)_SDC) $(THREADS) "$$($(1)_VT)" $$($(1)_RTL) \
	  > $(BUILD_ROOT)/$(1)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD_ROOT)/$(1)/logs/synth.log; exit 1; }

$(1)-synth: $(BUILD_ROOT)/$(1)/synth/synth.v

ifneq ($(wildcard scripts/mfg_rules.py),)
$(BUILD_ROOT)/$(1)/mfg/rules.tcl: scripts/mfg_rules.py FORCE
	@mkdir -p $(BUILD_ROOT)/$(1)/mfg
	@$$(PYTHON) scripts/mfg_rules.py --level $(1) --out $(BUILD_ROOT)/$(1)/mfg
endif

$(foreach stage,floorplan place cts route final,$(eval $(call pnr_stage,$(1),$(stage))))

.PHONY: $(addprefix $(1)-,$(STAGES))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(STAGES): %: $(LEVEL)-%

# abstract views of the bank for the top: LEF, and Liberty per corner, each corner in a run of its own
ABSTRACT_DIR := $(BUILD_ROOT)/stq_bank/abstract
abstract: $(ABSTRACT_DIR)/stq_bank.lef

$(ABSTRACT_DIR)/stq_bank.lef $(ABSTRACT_DIR)/stq_bank_slow.lib &: $(BUILD_ROOT)/stq_bank/6_final.odb $(LIB)/abstracts.tcl $(LIB)/setup.tcl
	@mkdir -p $(ABSTRACT_DIR)
	@for corner in slow fast typical; do \
	  FLOW_LEVEL=stq_bank FLOW_BUILD=$(BUILD_ROOT)/stq_bank FLOW_SDC=$(stq_bank_SDC) FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner \
	    $(PNR) $(LIB)/abstracts.tcl > $(BUILD_ROOT)/stq_bank/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

include flow/blocks/stq_top/stq_top.mk
include flow/handoff.mk
include flow/breakdown.mk

# layout picture of a placed or finished level into runs/: make picture RUN=name [STAGE=place|final]
STAGE ?= place
place_DEF := 3_place.def
final_DEF := final/final.def
picture: $(LEVEL)-$(STAGE)
	@test -n "$(RUN)" || { echo "picture needs RUN=name"; exit 1; }
	@FLOW_BUILD=$(BUILD_ROOT)/$(LEVEL) FLOW_DEF=$($(STAGE)_DEF) FLOW_IMAGE=$(BUILD_ROOT)/$(LEVEL)/$(STAGE).png FLOW_BLOCKS="$($(LEVEL)_VIEWS)" \
	  $(PICTURE) $(LIB)/picture.tcl > $(BUILD_ROOT)/$(LEVEL)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/$(LEVEL)/logs/picture.log; exit 1; }
	@convert $(BUILD_ROOT)/$(LEVEL)/$(STAGE).png -colors 32 -strip runs/$(RUN).png

# a row of the run table from a level's reports: make record RUN=name [STAGE=place]
record:
	@test -n "$(RUN)" || { echo "record needs RUN=name"; exit 1; }
	$(PYTHON) scripts/run_row.py --build $(BUILD_ROOT)/$(LEVEL) --stage $(STAGE) --run $(RUN) --table runs/runs.csv

model:
	$(PYTHON) scripts/run_models.py

# proofs that the surviving mutants of the sign-off's draws cannot change an output, and each proof seen
# failing on a changed copy of the RTL that it reads
proofs:
	$(PYTHON) scripts/run_proofs.py --out $(BUILD_ROOT)/formal

proofs-bad:
	$(PYTHON) scripts/run_proofs.py --bad --out $(BUILD_ROOT)/formal

# the test command of the README: the checks that continuous integration runs
test: ci

# Both levels to GDS, the sign-off of each, then the project's own checks. Every command runs even after a
# failure, and the target fails if any did; the misses are the next work.
OWN_CHECKS := stq_bank-scan-flush stq_top-scan-flush stq_bank-xcheck stq_top-xcheck stq_bank-equivalence stq_top-equivalence \
  flat-timing ir-sum vt-share proofs proofs-bad
signoff: stq_bank-final abstract stq_top-final
	@status=0; \
	signoff run signoff/stq_bank.toml --record || status=1; \
	signoff run signoff/stq_top.toml --record || status=1; \
	$(PYTHON) scripts/mfg_check.py --rules $(BUILD_ROOT)/stq_bank/mfg/rules.json --def $(BUILD_ROOT)/stq_bank/final/final.def \
	  --report $(BUILD_ROOT)/stq_bank/mfg/check.json || status=1; \
	$(PYTHON) scripts/mfg_check.py --rules $(BUILD_ROOT)/stq_top/mfg/rules.json --def $(BUILD_ROOT)/stq_top/final/final.def \
	  --lef $(ABSTRACT_DIR)/stq_bank.lef --report $(BUILD_ROOT)/stq_top/mfg/check.json || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level stq_bank --build $(BUILD_ROOT)/stq_bank || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level stq_top --build $(BUILD_ROOT)/stq_top || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The release: make signoff, then the sign-off of each level under the release bars, each in a folder of its
# own so that make signoff's reports stay, and the hand-off views of the same build.
RELEASE_DIR := $(BUILD_ROOT)/release
release: signoff
	signoff run signoff/stq_bank.toml --release --out $(RELEASE_DIR)/stq_bank
	signoff run signoff/stq_top.toml --release --out $(RELEASE_DIR)/stq_top
	$(MAKE) --no-print-directory handoff

clean-level:
	rm -rf $(BUILD_ROOT)/$(LEVEL)

# Checks of each level beside the stages: equivalence through placement,
# placement checks, scan flush, four-state reset and SLVT share. Each writes
# under build/LEVEL/ and fails when it cannot run. Inputs can be pointed
# elsewhere, as in make stq_bank-equivalence stq_bank_EQ_NETLIST=FILE.
include tools/checks.mk

CHECK_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CHECK_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(CHECK_LIB_DIR)/fakeregfile_32x46.lib
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := rtl/stq_pkg.sv rtl/models/fakeregfile_32x46.sv

stq_bank_CLOCKS := clk
stq_bank_BOXES :=
stq_bank_BLOCK_FINAL :=
stq_bank_BLOCK_SYNTH :=

stq_top_CLOCKS := clk rp_clk
stq_top_BOXES := stq_bank
stq_top_BLOCK_FINAL = $(BUILD_ROOT)/stq_bank/final/final.v
stq_top_BLOCK_SYNTH = $(BUILD_ROOT)/stq_bank/synth/synth.v

# $(1) level
define check_rules
$(1)_EQ_NETLIST ?= $(BUILD_ROOT)/$(1)/equivalence/placed.v
$(1)_CHECK_DB ?= $(BUILD_ROOT)/$(1)/3_place.odb
$(1)_CHECK_SDC ?= $$($(1)_SDC)
$(1)_FLUSH_NETLIST ?= $(BUILD_ROOT)/$(1)/final/final.v
$(1)_XCHECK_RTL ?= $$($(1)_RTL)
$(1)_VT_NETLIST ?= $(BUILD_ROOT)/$(1)/final/final.v

$(BUILD_ROOT)/$(1)/equivalence/placed.v: $(BUILD_ROOT)/$(1)/3_place.odb flow/checks/netlist.tcl
	@mkdir -p $(BUILD_ROOT)/$(1)/equivalence
	@CHECK_DB=$$< CHECK_NETLIST=$$@ $$(CHECK_PNR) flow/checks/netlist.tcl > $(BUILD_ROOT)/$(1)/equivalence/netlist.log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/$(1)/equivalence/netlist.log; exit 1; }

$(BUILD_ROOT)/$(1)/final/final.v: $(BUILD_ROOT)/$(1)/6_final.odb
	@test -f $$@ || { echo "the final stage wrote no $$@"; exit 1; }

# netlist through placement against the RTL, scan held off
$(1)-equivalence: $$($(1)_EQ_NETLIST)
	@echo "[$(1)] equivalence"
	@$$(EQUIVALENCE) --top $(1) --netlist $$($(1)_EQ_NETLIST) --out $(BUILD_ROOT)/$(1)/equivalence/run \
	  $$(addprefix --lib ,$$(CHECK_LIBS)) $$(addprefix --box ,$$($(1)_BOXES)) $$(addprefix --clock ,$$($(1)_CLOCKS)) \
	  --hold scan_en=0 --remove-port scan_out --hints $(BUILD_ROOT)/$(1)/synth/hints --wall 300 $$($(1)_RTL)

# placed database: constraints, macros, supplies
$(1)-place-checks: $$($(1)_CHECK_DB)
	@echo "[$(1)] place checks"
	@mkdir -p $(BUILD_ROOT)/$(1)/place_checks
	@CHECK_DB=$$($(1)_CHECK_DB) CHECK_DIR=$(BUILD_ROOT)/$(1)/place_checks FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD_ROOT)/$(1) FLOW_BLOCKS="$$($(1)_VIEWS)" \
	  FLOW_SDC=$$($(1)_CHECK_SDC) FLOW_THREADS=$$(CHECK_THREADS) \
	  $$(CHECK_PNR) flow/checks/place_checks.tcl > $(BUILD_ROOT)/$(1)/place_checks/run.log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/$(1)/place_checks/run.log; echo "[$(1)] place checks FAIL"; exit 1; }
	@cat $(BUILD_ROOT)/$(1)/place_checks/place_checks.rpt

# a pattern shifted through every chain of the final netlist
$(1)-scan-flush: $$($(1)_FLUSH_NETLIST) $$($(1)_BLOCK_FINAL)
	@echo "[$(1)] scan flush"
	@rm -rf $(BUILD_ROOT)/$(1)/scan_flush
	@$$(PYTHON) scripts/scan_flush.py --top $(1) $$(addprefix --netlist ,$$^) --models $$(CELL_MODELS) \
	  $$(addprefix --model ,$$(MACRO_MODELS)) $$(addprefix --clock ,$$($(1)_CLOCKS)) --hold rst_n=1 \
	  --out $(BUILD_ROOT)/$(1)/scan_flush
	@$$(SIM) $$(SIM_NETLIST_OPTIONS) -f $(BUILD_ROOT)/$(1)/scan_flush/files.f --top scan_flush_tb \
	  > $(BUILD_ROOT)/$(1)/scan_flush/sim.log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/$(1)/scan_flush/sim.log; echo "[$(1)] scan flush FAIL"; exit 1; }
	@grep '^chain \|^SCAN FLUSH' $(BUILD_ROOT)/$(1)/scan_flush/sim.log
	@grep -q '^SCAN FLUSH PASS' $(BUILD_ROOT)/$(1)/scan_flush/sim.log || { echo "[$(1)] scan flush FAIL"; exit 1; }

# from an unknown state through the shortest reset, on the RTL and the synthesised netlist
$(1)-xcheck: $(1)-xcheck-rtl $(1)-xcheck-synth

$(1)-xcheck-rtl:
	@echo "[$(1)] xcheck, RTL"
	@mkdir -p $(BUILD_ROOT)/$(1)/xcheck
	@$$(SIM) $$($(1)_XCHECK_RTL) rtl/models/fakeregfile_32x46.sv tests/xcheck/$(1)_xcheck.sv --top $(1)_xcheck \
	  > $(BUILD_ROOT)/$(1)/xcheck/rtl.log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/$(1)/xcheck/rtl.log; echo "[$(1)] xcheck FAIL"; exit 1; }
	@grep '^XCHECK' $(BUILD_ROOT)/$(1)/xcheck/rtl.log
	@grep -q '^XCHECK PASS' $(BUILD_ROOT)/$(1)/xcheck/rtl.log || { echo "[$(1)] xcheck FAIL"; exit 1; }

$(1)-xcheck-synth: $(BUILD_ROOT)/$(1)/synth/synth.v $$($(1)_BLOCK_SYNTH)
	@echo "[$(1)] xcheck, synthesised netlist"
	@mkdir -p $(BUILD_ROOT)/$(1)/xcheck
	@$$(PYTHON) scripts/cell_models.py --models $$(CELL_MODELS) --out $(BUILD_ROOT)/$(1)/xcheck/cells.v $$^
	@$$(SIM) $$(SIM_NETLIST_OPTIONS) $(BUILD_ROOT)/$(1)/xcheck/cells.v $$(MACRO_MODELS) $$^ tests/xcheck/$(1)_xcheck.sv \
	  --top $(1)_xcheck > $(BUILD_ROOT)/$(1)/xcheck/synth.log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/$(1)/xcheck/synth.log; echo "[$(1)] xcheck FAIL"; exit 1; }
	@grep '^XCHECK' $(BUILD_ROOT)/$(1)/xcheck/synth.log
	@grep -q '^XCHECK PASS' $(BUILD_ROOT)/$(1)/xcheck/synth.log || { echo "[$(1)] xcheck FAIL"; exit 1; }

# SLVT share of the final netlist
$(1)-vt-share: $$($(1)_VT_NETLIST)
	@$$(PYTHON) scripts/vt_share.py $(1)=$$($(1)_VT_NETLIST)

.PHONY: $(addprefix $(1)-,equivalence place-checks scan-flush xcheck xcheck-rtl xcheck-synth vt-share)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# SLVT share of each level and of the whole block, banks counted in every copy
vt-share: $(foreach level,$(LEVELS),$($(level)_VT_NETLIST))
	@$(PYTHON) scripts/vt_share.py $(foreach level,$(LEVELS),$(level)=$($(level)_VT_NETLIST))

.PHONY: vt-share

# Flat timing of the top with its eight banks, from both final netlists, one
# run a corner. Parasitics are the sign-off's extraction where it is not
# older than the netlist, else the final stage's; FLAT_*_SPEF=FILE names others.
FLAT_DIR ?= $(BUILD_ROOT)/flat
FLAT_CORNERS ?= SS TT FF
FLAT_TOP_NETLIST ?= $(BUILD_ROOT)/stq_top/final/final.v
FLAT_BLOCK_NETLIST ?= $(BUILD_ROOT)/stq_bank/final/final.v
FLAT_TOP_SPEF ?= auto
FLAT_BLOCK_SPEF ?= auto

# Requirements, section 4 (timing and power): skew 100 ps through the hierarchy
FLAT_SKEW_LIMIT_PS := 100
# the top's clock plan (floorplan document, "Clock"): offset of the top's mean register latency against each
# bank's, by corner, on which the hold budgets between the levels count
FLAT_OFFSET_LIMITS := SS=40 TT=30 FF=20

flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST)
	@rm -rf $(addprefix $(FLAT_DIR)/,$(FLAT_CORNERS) flat_timing.txt)
	@mkdir -p $(FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do \
	  mkdir -p $(FLAT_DIR)/$$corner; \
	  FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_DIR)/$$corner FLAT_BUILD=$(BUILD_ROOT) FLAT_THREADS=$(CHECK_THREADS) \
	  FLAT_TOP=stq_top FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=$(stq_top_SDC) \
	  FLAT_BLOCK=stq_bank FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
	  FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) FLAT_OFFSET_LIMITS="$(FLAT_OFFSET_LIMITS)" \
	    $(CHECK_PNR) flow/checks/flat_timing.tcl > $(FLAT_DIR)/$$corner/run.log 2>&1 \
	    || echo "FAIL the $$corner run stopped: $$(grep -m1 -i error $(FLAT_DIR)/$$corner/run.log)" >> $(FLAT_DIR)/$$corner/result.txt; \
	  test -s $(FLAT_DIR)/$$corner/result.txt || echo "$$corner: no result, see $(FLAT_DIR)/$$corner/run.log" > $(FLAT_DIR)/$$corner/result.txt; \
	  head -n 1 $(FLAT_DIR)/$$corner/result.txt; \
	  cat $(FLAT_DIR)/$$corner/result.txt >> $(FLAT_DIR)/flat_timing.txt; \
	  echo >> $(FLAT_DIR)/flat_timing.txt; \
	done
	@if grep -q '^FAIL\|no result' $(FLAT_DIR)/flat_timing.txt; then \
	  echo "FLAT TIMING FAIL ($(FLAT_DIR)/flat_timing.txt)" | tee -a $(FLAT_DIR)/flat_timing.txt; exit 1; \
	else \
	  echo "FLAT TIMING PASS ($(FLAT_DIR)/flat_timing.txt)" | tee -a $(FLAT_DIR)/flat_timing.txt; \
	fi

# Static IR drop of a bank and of the top added per rail, from their sign-off reports
IR_REPORTS ?= $(BUILD_ROOT)/signoff/stq_bank/report.json $(BUILD_ROOT)/signoff/stq_top/report.json

ir-sum:
	@$(PYTHON) scripts/ir_sum.py --limits signoff/stq_top.limits.toml $(IR_REPORTS)

# The same sum at every phase of the chip's bump grid over the top, IR_PHASE_STEPS x IR_PHASE_STEPS phases over
# one pitch, each by the sign-off's own ir check on the final top with that phase's feed points
# (scripts/ir_phase.py). Each phase is a run of the ir check (about 16 minutes at the top), so this stands apart
# from make signoff; it needs the bank's sign-off report.
IR_PHASE_DIR := $(BUILD_ROOT)/ir_phase
IR_PHASE_STEPS ?= 4
IR_PHASE_JOBS ?= 4
ir-phase:
	@$(PYTHON) scripts/ir_phase.py --build $(BUILD_ROOT) --bank-report $(BUILD_ROOT)/signoff/stq_bank/report.json \
	  --steps $(IR_PHASE_STEPS) --jobs $(IR_PHASE_JOBS) --out $(IR_PHASE_DIR) --table $(IR_PHASE_DIR)/table.txt

# the two scripts above on inputs made wrong on purpose, under build/flat/tests
test-own-signoff:
	$(PYTHON) scripts/test_own_signoff.py --build $(BUILD_ROOT)

.PHONY: flat-timing ir-sum ir-phase test-own-signoff

# continuous integration: the checks of scripts/ci.py, closing with a count of passed and failed checks
ci:
	$(PYTHON) scripts/ci.py

.PHONY: ci

# where the branch inputs end on the final top (design review row P-5): a report, read by hand
branch-fanout: $(BUILD_ROOT)/stq_top/6_final.odb
	@CHECK_DB=$< FLOW_LEVEL=stq_top FLOW_BUILD=$(BUILD_ROOT)/stq_top FLOW_SDC=$(stq_top_SDC) FLOW_THREADS=$(CHECK_THREADS) \
	  FLOW_BLOCKS="$(stq_top_VIEWS)" $(CHECK_PNR) flow/checks/branch_fanout.tcl > $(BUILD_ROOT)/stq_top/branch_fanout.log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/stq_top/branch_fanout.log; exit 1; }
	@grep -A100 '^branch fanout:' $(BUILD_ROOT)/stq_top/branch_fanout.log

# Two builds of one commit (OTHER_BUILD, the other build's root): the sign-off's frozen check on this build's
# final DEF with the other's as its start, then the byte comparison of both builds' final databases that stands
# in for it while the check refuses a start equal to the final layout (README, "Open items")
OTHER_BUILD ?=
FROZEN_DIR := $(BUILD_ROOT)/frozen

build-compare:
	@test -n "$(OTHER_BUILD)" || { echo "FAIL give OTHER_BUILD, the other build's root"; exit 1; }
	@mkdir -p $(FROZEN_DIR)
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/frozen_config.py --config signoff/$$level.toml --start $(OTHER_BUILD)/$$level/final/final.def \
	    --out $(FROZEN_DIR)/$$level.toml || exit 1; \
	  signoff run $(FROZEN_DIR)/$$level.toml --only frozen --out $(FROZEN_DIR)/$$level > $(FROZEN_DIR)/$$level.log 2>&1; \
	  grep -A2 '^[A-Z]* *frozen' $(FROZEN_DIR)/$$level.log; tail -n 1 $(FROZEN_DIR)/$$level.log; \
	done
	@$(PYTHON) scripts/build_compare.py --build $(BUILD_ROOT) --other $(OTHER_BUILD) $(addprefix --level ,$(LEVELS))

.PHONY: build-compare
