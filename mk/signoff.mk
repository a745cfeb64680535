# Rebuild every level to GDS and sign it off

SIGNOFF_JOBS ?= 6

# Own checks on the routed levels
SIGNOFF_CHECKS := flat-timing check-clock-tree checks check-scan-chains ir-maps \
  check-floorplan-part-final check-floorplan-top-final bist-netlist check-antenna-strict

.PHONY: signoff signoff-product signoff-part signoff-top signoff-checks check-floorplan-part-final \
  check-floorplan-top-final

# Sign-off of the partition, whose figures go into runs/signoff.csv
signoff-part: abstract-part
	signoff run signoff/$(PART_NAME).toml -j $(SIGNOFF_JOBS) --record

# Sign-off of the top with the partition's views and layout
signoff-top: final-top abstract-part
	signoff run signoff/$(TOP_NAME).toml -j $(SIGNOFF_JOBS) --record

# The project's own checks on the routed levels, each run even when another fails
signoff-checks:
	@failed=""; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-checks: all passed"

# Floorplan targets held on the routed databases
check-floorplan-part-final: final-part
	FLOORPLAN_ODB=$(PART_FINAL_ODB) FLOORPLAN_SETTINGS="$(PART_FLOORPLAN_SETTINGS)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top-final: final-top
	FLOORPLAN_ODB=$(TOP_FINAL_ODB) FLOORPLAN_SETTINGS="$(TOP_FLOORPLAN_SETTINGS)" \
	  openroad -no_init -exit scripts/check_floorplan_top.tcl

# One product's levels to GDS, their sign-off, views and own checks; the
# status is the worst
# The partition's sign-off runs beside the top's flow, which needs only the
# partition's views. The top's sign-off starts once the partition's has
# ended, since its LVS reads the partition's sign-off report. The flow's own
# make runs one target at a time (-j1 in PART_ORFS and TOP_ORFS), since a
# stage names several of its steps as goals of one call.
signoff-product:
	@status=0; \
	$(MAKE) --no-print-directory abstract-part || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-part final-top || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k -j2 views signoff-checks || status=1; \
	exit $$status

# Every level of both products on main, from a clean checkout. Each release
# is rebuilt from its own commit with make release (mk/release.mk).
signoff:
	@status=0; \
	for product in a4 a3; do \
	  $(MAKE) --no-print-directory signoff-product PRODUCT=$$product || status=1; \
	done; \
	exit $$status

# IR drop maps of both levels from their sign-off folders, for the run records
# IR_MAPS names the folder of the pictures, runs/ by default.
IR_PART_RUN ?= r16
IR_TOP_RUN ?= t19
IR_MAPS ?= runs
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAPS)
	python3 scripts/ir_map.py $(BUILD)/signoff/$(PART_NAME)/ir/VDD.voltage.csv \
	  $(IR_MAPS)/$(PART_NAME)_ir_$(IR_PART_RUN).png --width 250
	python3 scripts/ir_map.py $(BUILD)/signoff/$(TOP_NAME)/ir/VDD.voltage.csv \
	  $(IR_MAPS)/$(TOP_NAME)_ir_$(IR_TOP_RUN).png --width 800 --scale 1.1
