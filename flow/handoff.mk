# Hand-off views of both levels for the chip: make handoff
#
# The views are taken from the finished databases under HANDOFF_SOURCE, which
# is the build folder unless it is pointed at a copy of both levels' results.
# Nothing is written there: scratch files, logs and read-back results go to
# HANDOFF_DIR/work.

HANDOFF_SOURCE ?= $(BUILD_ROOT)
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_PYTHON ?= $(PYTHON_EXE)

HANDOFF_BANK := $(HANDOFF_SOURCE)/stq_bank
HANDOFF_TOP := $(HANDOFF_SOURCE)/stq_top
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Hand-off runs of the layout tool are pinned to four threads, so that they
# repeat and can run beside a layout run.
HANDOFF_THREADS := 4

# The views are made again when the source folder changes, not only when a
# source file is newer.
HANDOFF_SIG := $(HANDOFF_WORK)/source.sig

$(HANDOFF_SIG): FORCE
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECK)
	@$(STAMP) $@ -- $(abspath $(HANDOFF_SOURCE))

# views copied as the final stage and the abstract step wrote them
HANDOFF_COPIES := \
  stq_bank.gds:$(HANDOFF_BANK)/final/final.gds \
  stq_bank.lef:$(HANDOFF_BANK)/abstract/stq_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),stq_bank_$(corner).lib:$(HANDOFF_BANK)/abstract/stq_bank_$(corner).lib) \
  stq_bank.v:$(HANDOFF_BANK)/final/final.v \
  stq_top.v:$(HANDOFF_TOP)/final/final.v \
  stq_bank.spef:$(HANDOFF_BANK)/final/final.spef \
  stq_top.spef:$(HANDOFF_TOP)/final/final.spef

handoff_copy_target = $(HANDOFF_DIR)/$(word 1,$(subst :, ,$(1)))
handoff_copy_source = $(word 2,$(subst :, ,$(1)))

define handoff_copy
$(call handoff_copy_target,$(1)): $(call handoff_copy_source,$(1)) $(HANDOFF_SIG)
	@test -s $$< || { echo "handoff: $$< is empty"; exit 1; }
	@cp $$< $$@
endef

$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(copy))))

# the top's GDS, with the banks' layouts merged where it lacks them
$(HANDOFF_DIR)/stq_top.gds: $(HANDOFF_TOP)/final/final.gds $(HANDOFF_BANK)/final/final.gds scripts/handoff_check.py $(HANDOFF_SIG)
	@test -n "$(HANDOFF_PYTHON)" || { echo "handoff: PYTHON_EXE names no Python with KLayout"; exit 1; }
	@$(HANDOFF_PYTHON) scripts/handoff_check.py gds --top $(HANDOFF_TOP)/final/final.gds \
	  --block stq_bank=$(HANDOFF_BANK)/final/final.gds --out $@

# One layout-tool step of flow/lib/handoff.tcl: $(1) level, $(2) step, $(3)
# views of the blocks below, $(4) log name
handoff_step = FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF_WORK)/$(1) FLOW_SDC=$($(1)_SDC) FLOW_THREADS=$(HANDOFF_THREADS) \
  FLOW_BLOCKS="$(3)" HANDOFF_LEVEL_SOURCE=$(HANDOFF_SOURCE)/$(1) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_CHECK_DIR=$(HANDOFF_CHECK) HANDOFF_STEP=$(2) \
  $(PNR) $(LIB)/handoff.tcl > $(HANDOFF_LOGS)/$(4).log 2>&1 \
  || { tail -n 20 $(HANDOFF_LOGS)/$(4).log; echo "handoff: $(4) failed"; exit 1; }

HANDOFF_SOURCE_VIEWS := stq_bank:$(HANDOFF_BANK)/abstract
HANDOFF_BANK_VIEWS := stq_bank:$(HANDOFF_DIR)

# the top's LEF, with the notch and the reserved tracks left open
$(HANDOFF_WORK)/stq_top/mfg/rules.tcl: scripts/mfg_rules.py $(HANDOFF_SIG)
	@$(PYTHON) scripts/mfg_rules.py --level stq_top --out $(HANDOFF_WORK)/stq_top/mfg > /dev/null

$(HANDOFF_DIR)/stq_top.lef: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_WORK)/stq_top/mfg/rules.tcl $(LIB)/handoff.tcl $(HANDOFF_SIG)
	@$(call handoff_step,stq_top,lef,$(HANDOFF_SOURCE_VIEWS),stq_top_lef)

# The top's Liberty, one corner a session with the bank's view of the same
# corner, in each mode of the constraints: $(1) corner, $(2) mode, $(3) view,
# $(4) log name. The functional views (stq_top_CORNER.lib) have no arc on
# scan_en, since that mode holds it at 0; the shift views
# (stq_top_shift_CORNER.lib) add its setup and hold checks.
define handoff_timing
$(HANDOFF_DIR)/$(3).lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/final/final.spef \
  $(HANDOFF_BANK)/abstract/stq_bank_$(1).lib $(stq_top_SDC) $(LIB)/handoff.tcl $(HANDOFF_SIG)
	@SIGNOFF_MODE=$(2) FLOW_CORNER=$(1) $$(call handoff_step,stq_top,timing,$(HANDOFF_SOURCE_VIEWS),$(4))
endef

HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),stq_top_$(corner).lib)
HANDOFF_TOP_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),stq_top_shift_$(corner).lib)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(corner),func,stq_top_$(corner),stq_top_timing_$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(corner),shift,stq_top_shift_$(corner),stq_top_timing_shift_$(corner))))

# each level's constraints of one mode, and what they give on the database
define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF_CHECK)/$(1)_$(2)_source.txt &: $(HANDOFF_SOURCE)/$(1)/6_final.odb \
  $(HANDOFF_SOURCE)/$(1)/final/final.spef $($(1)_SDC) $(LIB)/handoff.tcl $(HANDOFF_SIG)
	@SIGNOFF_MODE=$(2) $$(call handoff_step,$(1),sdc,$(3),$(1)_sdc_$(2))
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,stq_bank,$(mode),)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,stq_top,$(mode),$(HANDOFF_SOURCE_VIEWS))))

# read-back: LEF and Liberty of each level, then its netlist, parasitics and constraints in each mode
HANDOFF_BANK_FILES := $(addprefix $(HANDOFF_DIR)/stq_bank,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

$(HANDOFF_CHECK)/stq_bank_abstract.txt: $(HANDOFF_BANK_FILES) $(LIB)/handoff.tcl
	@SIGNOFF_MODE=func $(call handoff_step,stq_bank,read_abstract,,stq_bank_read_abstract)

$(HANDOFF_CHECK)/stq_top_abstract.txt: $(addprefix $(HANDOFF_DIR)/,stq_top.lef $(HANDOFF_TOP_LIBS)) \
  $(HANDOFF_BANK_FILES) $(LIB)/handoff.tcl
	@SIGNOFF_MODE=func $(call handoff_step,stq_top,read_abstract,$(HANDOFF_BANK_VIEWS),stq_top_read_abstract)

# the top's shift views, against the same LEF, with the scan arcs the tool reads in each
$(HANDOFF_CHECK)/stq_top_shift_abstract.txt: $(addprefix $(HANDOFF_DIR)/,stq_top.lef $(HANDOFF_TOP_SHIFT_LIBS)) \
  $(HANDOFF_BANK_FILES) $(LIB)/handoff.tcl
	@SIGNOFF_MODE=shift $(call handoff_step,stq_top,read_abstract,$(HANDOFF_BANK_VIEWS),stq_top_read_abstract_shift)

define handoff_read_design
$(HANDOFF_CHECK)/$(1)_$(2).txt: $(addprefix $(HANDOFF_DIR)/$(1),.v .spef _$(2).sdc) $(HANDOFF_CHECK)/$(1)_$(2)_source.txt \
  $(4) $(LIB)/handoff.tcl
	@SIGNOFF_MODE=$(2) $$(call handoff_step,$(1),read_design,$(3),$(1)_read_design_$(2))
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_read_design,stq_bank,$(mode),,)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_read_design,stq_top,$(mode),$(HANDOFF_BANK_VIEWS),$(HANDOFF_BANK_FILES))))

$(HANDOFF_DIR)/stq_top.lef $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_SHIFT_LIBS)) \
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)_$(mode).sdc $(HANDOFF_CHECK)/$(level)_$(mode).txt)) \
$(HANDOFF_CHECK)/stq_bank_abstract.txt $(HANDOFF_CHECK)/stq_top_abstract.txt \
$(HANDOFF_CHECK)/stq_top_shift_abstract.txt: THREADS = $(HANDOFF_THREADS)

# every view present, non-empty and read back, with GDS cells and layers listed by KLayout;
# the top's shift views also need arcs on scan_en and on every bit of scan_in and scan_out
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(level).gds $(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) \
  $(level).v $(level).spef $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) $(HANDOFF_TOP_SHIFT_LIBS)
HANDOFF_RESULTS := $(foreach level,$(LEVELS),$(HANDOFF_CHECK)/$(level)_abstract.txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/$(level)_$(mode).txt)) $(HANDOFF_CHECK)/stq_top_shift_abstract.txt

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_RESULTS)
	@test -n "$(HANDOFF_PYTHON)" || { echo "handoff: PYTHON_EXE names no Python with KLayout"; exit 1; }
	@$(HANDOFF_PYTHON) scripts/handoff_check.py check --dir $(HANDOFF_DIR) --expect $(HANDOFF_VIEWS) \
	  --results $(HANDOFF_RESULTS) --report $(HANDOFF_DIR)/check.txt

.PHONY: handoff

# the hand-off check's corner order and shift views' scan arcs on planted Liberty views
test-handoff-check:
	@$(HANDOFF_PYTHON) scripts/test_handoff_check.py

.PHONY: test-handoff-check
