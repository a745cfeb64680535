# Flat timing and clock trees across the levels

FLAT_PART_OUT ?= $(BUILD)/signoff/$(PART_NAME)
FLAT_TOP_OUT ?= $(BUILD)/signoff/$(TOP_NAME)
FLAT_WORK := $(abspath $(BUILD))/flat/$(PRODUCT)
FLAT_TOP ?= $(TOP_NAME)
FLAT_JOBS ?= 4
FLAT_FAULTS := $(FLAT_WORK)/faults
FLAT_RUN = python3 scripts/flat_timing.py --sdc-dir $(FLAT_SDC_DIR) --jobs $(FLAT_JOBS) \
  --cell-lib-dir $(FLAT_CELL_LIB_DIR)

# Constraints by mode
# The derivative's levels have the 12-angle product's clocks, modes and
# ports, and take its constraints unless they have their own.
FLAT_SDC_DIR ?= $(or $(wildcard constraints/$(FLAT_TOP)),constraints/$(patsubst %_a4,%,$(FLAT_TOP)))

# Standard cells from the kit
# The flow and sign-off read the older copy in the flow's platform
# ($(FLOW_HOME)/platforms/ihp-sg13g2/lib), which gives them slightly faster
# cells. Set this variable to that folder to compare with their figures.
FLAT_CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# Levels read, from the partition's sign-off folder given as the argument
# FLAT_TOP=$(PART_NAME) times the partition alone, as a smoke test of the scripts.
ifeq ($(FLAT_TOP),$(PART_NAME))
flat_levels = --top $(PART_NAME) --top-out $(1)
else
flat_levels = --top $(TOP_NAME) --top-out $(FLAT_TOP_OUT) --block $(PART_NAME) --block-out $(1) --copies 4
endif

# Shares of the core clock's flat budget, in ns, as the plan splits it
# (doc/plan.rst, Clock insertion and skew, and the derivative's Clock budget)
ifeq ($(PRODUCT),a4)
FLAT_SHARES ?= root=0.4 trunk=2.9 part=1.6 top_skew=0.30 part_skew=0.30
else
FLAT_SHARES ?= top=3.3 part=1.4 top_skew=0.30 part_skew=0.30
endif

.PHONY: flat-timing check-clock-tree check-clock-shares check-flat-faults

flat-timing:
	$(FLAT_RUN) timing $(call flat_levels,$(FLAT_PART_OUT)) \
	  --modes func shift bist --corners slow fast --work $(FLAT_WORK)/timing

check-clock-tree:
	$(FLAT_RUN) clock_tree $(call flat_levels,$(FLAT_PART_OUT)) \
	  --modes func shift --corners slow typ fast --work $(FLAT_WORK)/clock_tree

check-clock-shares:
	$(FLAT_RUN) clock_shares $(call flat_levels,$(FLAT_PART_OUT)) --shares $(FLAT_SHARES) \
	  --modes func --corners slow typ fast --work $(FLAT_WORK)/clock_shares

# Run a check on a broken input, which must fail with the expected message
define flat_fault
	@echo "check-flat-faults: $(1)"
	@if $(2) > $(FLAT_FAULTS)/$(1).log 2>&1; then \
	  echo "check-flat-faults: $(1) passed, but must fail"; exit 1; fi
	@grep -q "$(3)" $(FLAT_FAULTS)/$(1).log || { tail -20 $(FLAT_FAULTS)/$(1).log; \
	  echo "check-flat-faults: $(1) did not fail with '$(3)'"; exit 1; }
	@grep -m 3 "$(3)" $(FLAT_FAULTS)/$(1).log
endef

check-flat-faults:
	@rm -rf $(FLAT_FAULTS)
	@mkdir -p $(FLAT_FAULTS)/spef_missing/$(PART_NAME)/layout $(FLAT_FAULTS)/spef_cut/$(PART_NAME)/layout \
	  $(FLAT_FAULTS)/spef_cut/$(PART_NAME)/parasitics

# Partition without its parasitics
	@ln -s $(abspath $(FLAT_PART_OUT))/layout/final.v $(FLAT_FAULTS)/spef_missing/$(PART_NAME)/layout/final.v
	$(call flat_fault,spef_missing,$(FLAT_RUN) clock_tree $(call flat_levels,$(FLAT_FAULTS)/spef_missing/$(PART_NAME)) \
	  --modes func --corners slow --work $(FLAT_FAULTS)/spef_missing/work,missing input .*parasitics)

# Partition SPEF with every tenth net dropped
	@ln -s $(abspath $(FLAT_PART_OUT))/layout/final.v $(FLAT_FAULTS)/spef_cut/$(PART_NAME)/layout/final.v
	@awk -f tests/faults/flat_spef_cut.awk $(FLAT_PART_OUT)/parasitics/slow_1p08V_125C.spef \
	  > $(FLAT_FAULTS)/spef_cut/$(PART_NAME)/parasitics/slow_1p08V_125C.spef
	$(call flat_fault,spef_cut,$(FLAT_RUN) timing $(call flat_levels,$(FLAT_FAULTS)/spef_cut/$(PART_NAME)) \
	  --modes func --corners slow --work $(FLAT_FAULTS)/spef_cut/work,unannotated drivers in the SPEF files)

# One late leaf of the core clock tree
	$(call flat_fault,late_leaf,$(FLAT_RUN) clock_tree $(call flat_levels,$(FLAT_PART_OUT)) \
	  --modes func --corners slow --extra-sdc tests/faults/flat_clock_late_leaf.sdc \
	  --work $(FLAT_FAULTS)/late_leaf/work,core_clk skew .* over 0.7 ns)

# The same late leaf against the shares of a partition's tree, which a
# partition timed alone does not have
ifneq ($(FLAT_TOP),$(PART_NAME))
	$(call flat_fault,late_leaf_share,$(FLAT_RUN) clock_shares $(call flat_levels,$(FLAT_PART_OUT)) \
	  --shares $(FLAT_SHARES) --modes func --corners slow --extra-sdc tests/faults/flat_clock_late_leaf.sdc \
	  --work $(FLAT_FAULTS)/late_leaf_share/work,inside a partition.* over its share)
endif
	@echo "check-flat-faults: PASS"
