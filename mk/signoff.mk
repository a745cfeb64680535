# Rebuild every level to GDS and sign it off

SIGNOFF_JOBS ?= 6

# Own checks of each top variant
# The revision changes the top alone, so its list leaves out the
# partition's floorplan and the IR maps of the run records, and adds BIST
# through the TAP on its netlist.
ifeq ($(TOP_VARIANT),eco)
SIGNOFF_CHECKS := flat-timing check-clock-tree checks check-scan-chains check-floorplan-top-final bist-netlist
else
SIGNOFF_CHECKS := flat-timing check-clock-tree checks check-scan-chains ir-maps \
  check-floorplan-part-final check-floorplan-top-final
endif

.PHONY: signoff signoff-part signoff-top signoff-checks signoff-checks-eco check-floorplan-part-final \
  check-floorplan-top-final

# Sign-off of the partition, whose figures go into runs/signoff.csv
signoff-part: abstract-part
	signoff run signoff/zbp_part.toml -j $(SIGNOFF_JOBS) --record

# Sign-off of the top with the partition's views and layout
signoff-top: final-top abstract-part
	signoff run signoff/zbp_top.toml -j $(SIGNOFF_JOBS) --record

# The project's own checks on the routed levels, each run even when another fails
signoff-checks:
	@failed=""; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-checks: all passed"

# The same on release 1.5's revised top, which this target does not build
signoff-checks-eco:
	@$(MAKE) --no-print-directory signoff-checks TOP_VARIANT=eco

# Floorplan targets held on the routed databases
check-floorplan-part-final: final-part
	FLOORPLAN_ODB=$(PART_FINAL_ODB) FLOORPLAN_SETTINGS="$(PART_FLOORPLAN_SETTINGS)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl

ifeq ($(TOP_VARIANT),eco)
check-floorplan-top-final:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "check_floorplan_top: no database $(ECO_RESULTS)/6_final.odb"; exit 1; }
	FLOORPLAN_ODB=$(ECO_RESULTS)/6_final.odb FLOORPLAN_SETTINGS="flow/common/layout.mk flow/zbp_top/layout.mk" \
	  openroad -no_init -exit scripts/check_floorplan_top.tcl
else
check-floorplan-top-final: final-top
	FLOORPLAN_ODB=$(TOP_FINAL_ODB) FLOORPLAN_SETTINGS="flow/common/layout.mk flow/zbp_top/layout.mk" \
	  openroad -no_init -exit scripts/check_floorplan_top.tcl
endif

# Everything, from a clean checkout: release 1.4's levels to GDS, then release
# 1.5's revision of the top, sign-off of the partition and of the revised
# top, the hand-off views and the own checks on the revision; the status is
# the worst
# The partition's sign-off runs beside the top's flow, which needs only the
# partition's views. The rebuilt top is compared with release 1.4's committed
# layout figures, and the ECO then runs on a copy of it. The revised top's
# sign-off starts once the partition's has ended, since its LVS reads the
# partition's sign-off report. The views and the own checks then run side by
# side. The flow's own make runs one target at a time (-j1 in PART_ORFS and
# TOP_ORFS), since a stage names several of its steps as goals of one call:
# run beside the partition's sign-off, the top's floorplan step started
# before its synthesis database was written.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory abstract-part || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-part final-top || status=1; \
	$(MAKE) --no-print-directory base-figures || status=1; \
	$(MAKE) --no-print-directory eco-final || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco || status=1; \
	$(MAKE) --no-print-directory -k -j2 views-eco signoff-checks-eco || status=1; \
	exit $$status

# IR drop maps of both levels from their sign-off folders, for the run records
IR_PART_RUN ?= r16
IR_TOP_RUN ?= t19
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py $(BUILD)/signoff/zbp_part/ir/VDD.voltage.csv runs/zbp_part_ir_$(IR_PART_RUN).png --width 250
	python3 scripts/ir_map.py $(BUILD)/signoff/zbp_top/ir/VDD.voltage.csv runs/zbp_top_ir_$(IR_TOP_RUN).png --width 800 --scale 1.1
