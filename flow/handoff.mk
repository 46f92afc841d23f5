# Hand-off views of both levels for the chip: make handoff
#
# The views are taken from the finished databases under HANDOFF_SOURCE, which
# is the build folder unless it is pointed at a copy of both levels' results.

HANDOFF_SOURCE ?= $(BUILD_ROOT)
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff

HANDOFF_BANK := $(HANDOFF_SOURCE)/stq_bank
HANDOFF_TOP := $(HANDOFF_SOURCE)/stq_top

# views copied as the final stage and the abstract step wrote them
HANDOFF_COPIES := \
  stq_bank.gds:$(HANDOFF_BANK)/final/final.gds \
  stq_bank.lef:$(HANDOFF_BANK)/abstract/stq_bank.lef \
  stq_bank_slow.lib:$(HANDOFF_BANK)/abstract/stq_bank_slow.lib \
  stq_bank_typical.lib:$(HANDOFF_BANK)/abstract/stq_bank_typical.lib \
  stq_bank_fast.lib:$(HANDOFF_BANK)/abstract/stq_bank_fast.lib \
  stq_bank.v:$(HANDOFF_BANK)/final/final.v \
  stq_top.v:$(HANDOFF_TOP)/final/final.v

handoff_copy_target = $(HANDOFF_DIR)/$(word 1,$(subst :, ,$(1)))
handoff_copy_source = $(word 2,$(subst :, ,$(1)))

define handoff_copy
$(call handoff_copy_target,$(1)): $(call handoff_copy_source,$(1))
	@mkdir -p $(HANDOFF_DIR)
	@test -s $$< || { echo "handoff: $$< is empty"; exit 1; }
	cp $$< $$@
endef

$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(copy))))

handoff: $(foreach copy,$(HANDOFF_COPIES),$(call handoff_copy_target,$(copy)))

.PHONY: handoff
