# Strict antenna check of the top's GDS, partitions and SRAMs included
# (scripts/antenna_strict.py): a diode or driver counts only from the metal
# that joins it. It reads the whole product's GDS, so it runs once a product,
# on the top, and takes about half an hour.

ANTENNA_OUT := $(abspath $(BUILD))/antenna/$(TOP_NAME)
ANTENNA_THREADS ?= 4
ANTENNA_FAULT_OUT := $(abspath $(BUILD))/antenna/fault

.PHONY: check-antenna-strict check-antenna-strict-faults

check-antenna-strict: final-top
	python3 scripts/antenna_strict.py --gds $(TOP_GDS) --top $(TOP_NAME) --out $(ANTENNA_OUT) \
	  --threads $(ANTENNA_THREADS) --odb $(TOP_FINAL_ODB)

# Its inputs: an inverter with 1,500 um of Metal2 on its input and no diode,
# a diode joined on Metal2 and a diode joined only through Metal3
# (tests/faults/antenna_long_wire.py); the first and the last must fail
define antenna_fault
	python3 tests/faults/antenna_long_wire.py $(ANTENNA_FAULT_OUT)/$(1).gds $(1)
	@python3 scripts/antenna_strict.py --gds $(ANTENNA_FAULT_OUT)/$(1).gds --top antenna_fault \
	  --out $(ANTENNA_FAULT_OUT)/$(1) > $(ANTENNA_FAULT_OUT)/$(1).log 2>&1; echo $$? > $(ANTENNA_FAULT_OUT)/$(1).status
endef

check-antenna-strict-faults:
	@rm -rf $(ANTENNA_FAULT_OUT) && mkdir -p $(ANTENNA_FAULT_OUT)
	$(call antenna_fault,none)
	$(call antenna_fault,metal2)
	$(call antenna_fault,metal3)
	@for case in none metal3; do \
	  if [ "$$(cat $(ANTENNA_FAULT_OUT)/$$case.status)" = 0 ]; then \
	    echo "antenna_strict: passed its bad input $$case, log $(ANTENNA_FAULT_OUT)/$$case.log"; exit 1; fi; \
	  grep -q "FAIL: 2 gates over 220 on Ant.b" $(ANTENNA_FAULT_OUT)/$$case.log || { \
	    echo "antenna_strict: failed its bad input $$case for another reason, log $(ANTENNA_FAULT_OUT)/$$case.log"; exit 1; }; \
	  echo "antenna_strict: failed its bad input $$case as it must: $$(grep -m 1 'on Metal2 first' $(ANTENNA_FAULT_OUT)/$$case.log)"; \
	done
	@[ "$$(cat $(ANTENNA_FAULT_OUT)/metal2.status)" = 0 ] || { \
	  echo "antenna_strict: failed the input with a diode joined on Metal2, log $(ANTENNA_FAULT_OUT)/metal2.log"; exit 1; }
	@echo "antenna_strict: passed the input with a diode joined on Metal2, as it must"
