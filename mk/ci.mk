# continuous integration

CI_OUT := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_THREADS ?= 3
CI_LEVELS := zbp_part zbp_top zbp_part_a4 zbp_top_a4

.PHONY: ci ci-function ci-early ci-product $(addprefix ci-function-,$(CI_LEVELS))

# function checks of one level
$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	signoff run signoff/$*.toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$*.function

# function checks of every level, all at once
ci-function:
	$(MAKE) --no-print-directory -j 4 $(addprefix ci-function-,$(CI_LEVELS))

# judge one product's constraints early, the partition placed and the top
# synthesized, and hold the placed partition to its floorplan and scan targets
ci-product: place-part synth-top
	signoff run signoff/$(PART_NAME).toml -j $(CI_THREADS) --early $(PART_PLACED_ODB) --out $(CI_OUT)/$(PART_NAME).early
	signoff run signoff/$(TOP_NAME).toml -j $(CI_THREADS) --early $(TOP_SYNTH_V) --out $(CI_OUT)/$(TOP_NAME).early
	$(MAKE) --no-print-directory check-floorplan-part check-scan-chains-part

ci-early:
	$(MAKE) --no-print-directory ci-product PRODUCT=a4
	$(MAKE) --no-print-directory ci-product PRODUCT=a3

# the function checks run beside both products' flows
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-early
	$(MAKE) --no-print-directory check-antenna-strict-faults
	@echo "CI: all steps passed"
