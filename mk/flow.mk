# Partition flow, for the level that PRODUCT names

# Pinned: runs repeat exactly only at one thread count, and the stamps hold it
# (the partitions' runs since r19 used 4).
FLOW_THREADS ?= 4
PART_VARIANT := base

# The partition's own flow files, and those it shares with zbp_part
PART_FLOW := flow/$(PART_NAME)
part_file = $(firstword $(wildcard $(PART_FLOW)/$(1)) flow/zbp_part/$(1))

PART_CONFIG := $(abspath $(PART_FLOW)/config.mk)
PART_WORK := $(abspath $(BUILD))/$(PART_NAME)
PART_RESULTS := $(PART_WORK)/results/ihp-sg13g2/$(PART_NAME)/$(PART_VARIANT)
PART_REPORTS := $(PART_WORK)/reports/ihp-sg13g2/$(PART_NAME)/$(PART_VARIANT)
PART_LOGS := $(PART_WORK)/logs/ihp-sg13g2/$(PART_NAME)/$(PART_VARIANT)
PART_STAMPS := $(PART_WORK)/stamps/$(PART_VARIANT)
PART_SYNTH_V := $(PART_RESULTS)/1_2_yosys.v
PART_FLOORPLAN_ODB := $(PART_RESULTS)/2_floorplan.odb
PART_PLACED_ODB := $(PART_RESULTS)/3_place.odb
PART_FINAL_ODB := $(PART_RESULTS)/6_final.odb
PART_GDS := $(PART_RESULTS)/6_final.gds
PART_ABSTRACT := $(PART_WORK)/abstract

PART_SRAM_LIBS := $(PART_WORK)/lib
PART_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) FLOW_VARIANT=$(PART_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) ZBP_SRAM_LIBS=$(PART_SRAM_LIBS)

# Copies of the SRAM timing views with half the pin limits, for the flow alone
PART_SRAM_VIEWS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
  $(PART_SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)
$(PART_SRAM_LIBS)/%.lib: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%.lib
	@mkdir -p $(@D)
	awk '$$1 ~ /^max_(transition|capacitance)$$/ { match($$0, /[0-9.]+/); limit = substr($$0, RSTART, RLENGTH); sub(limit, limit / 2) } { print }' $< > $@

# Inputs of each stage, by content
PART_RTL := designs/$(PART_NAME).json $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(PART_NAME).json"))["files"]))')
PART_SETTINGS := $(PART_FLOW)/config.mk flow/common/settings.mk
PART_LAYOUT := $(call part_file,layout.mk) flow/common/layout.mk
PART_SDC := flow/zbp_part/flow.sdc constraints/zbp_part/func.sdc
PART_SYNTH_IN := $(PART_RTL) $(PART_SETTINGS) $(PART_SDC) $(PART_SRAM_VIEWS)
PART_FLOORPLAN_IN := $(PART_SYNTH_V) $(PART_SETTINGS) $(PART_LAYOUT) $(PART_SDC) \
  $(addprefix flow/common/,die.tcl tracks.tcl fastroute.tcl rows.tcl pins.tcl scan.tcl pdn.tcl) \
  $(foreach file,floorplan.tcl macros.tcl fastroute.tcl,$(call part_file,$(file)))
PART_PLACE_IN := $(PART_STAMPS)/floorplan.sum $(PART_SETTINGS) $(PART_LAYOUT) flow/common/scan_stitch.tcl \
  flow/common/after_gp.tcl flow/common/spares.tcl flow/common/after_place.tcl
PART_BACKEND := $(PART_SETTINGS) $(PART_LAYOUT) $(sort flow/zbp_part/backend.mk $(call part_file,backend.mk))
PART_CTS_IN := $(PART_STAMPS)/place.sum $(PART_BACKEND) $(PART_SDC) flow/common/before_cts.tcl flow/common/after_cts.tcl \
  flow/common/balance.tcl flow/zbp_part/after_cts.tcl
PART_GRT_IN := $(PART_STAMPS)/cts.sum $(PART_BACKEND) flow/common/fastroute.tcl flow/zbp_part/fastroute.tcl \
  flow/zbp_part/before_grt.tcl flow/common/after_grt.tcl flow/common/balance.tcl flow/common/grt_balance.tcl \
  flow/zbp_part/after_grt.tcl flow/common/macro_diodes.tcl
PART_ROUTE_IN := $(PART_STAMPS)/grt.sum $(PART_BACKEND) flow/common/decap.tcl flow/common/decap_gap.tcl \
  flow/common/after_drt.tcl
PART_FINAL_IN := $(PART_STAMPS)/route.sum $(PART_BACKEND)
PART_ABSTRACT_IN := $(PART_STAMPS)/final.sum flow/zbp_part/abstract.tcl $(PART_SDC)
PART_PLACED_GRT_IN := $(PART_STAMPS)/place.sum $(PART_BACKEND) flow/common/fastroute.tcl flow/zbp_part/fastroute.tcl \
  flow/zbp_part/before_grt.tcl

# Rewrite a stage's checksum only when the content of an input or a setting
# changed, so that make restarts the stage on content and not on time stamps.
define part_stamp
	@mkdir -p $(PART_STAMPS)
	@{ echo "threads $(FLOW_THREADS) variant $(PART_VARIANT)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(PART_NAME): $(notdir $(basename $@)) inputs changed"; fi
endef

.PHONY: synth-part floorplan-part place-part grt-placed-part cts-part grt-part route-part final-part gds-part abstract-part
.PHONY: picture-part picture-part-placed count-part check-floorplan-part place FORCE
synth-part: $(PART_STAMPS)/synth.done
floorplan-part: $(PART_STAMPS)/floorplan.done
place-part: $(PART_STAMPS)/place.done
grt-placed-part: $(PART_STAMPS)/grt_placed.done
cts-part: $(PART_STAMPS)/cts.done
grt-part: $(PART_STAMPS)/grt.done
route-part: $(PART_STAMPS)/route.done
final-part: $(PART_STAMPS)/final.done
gds-part: final-part
abstract-part: $(PART_STAMPS)/abstract.done
place: place-part

$(PART_STAMPS)/synth.sum: $(PART_SRAM_VIEWS) FORCE
	$(call part_stamp,$(PART_SYNTH_IN))

$(PART_STAMPS)/floorplan.sum: $(PART_STAMPS)/synth.done FORCE
	$(call part_stamp,$(PART_FLOORPLAN_IN))

$(PART_STAMPS)/place.sum: $(PART_STAMPS)/floorplan.done FORCE
	$(call part_stamp,$(PART_PLACE_IN))

$(PART_STAMPS)/grt_placed.sum: $(PART_STAMPS)/place.done FORCE
	$(call part_stamp,$(PART_PLACED_GRT_IN))

$(PART_STAMPS)/cts.sum: $(PART_STAMPS)/place.done FORCE
	$(call part_stamp,$(PART_CTS_IN))

$(PART_STAMPS)/grt.sum: $(PART_STAMPS)/cts.done FORCE
	$(call part_stamp,$(PART_GRT_IN))

$(PART_STAMPS)/route.sum: $(PART_STAMPS)/grt.done FORCE
	$(call part_stamp,$(PART_ROUTE_IN))

$(PART_STAMPS)/final.sum: $(PART_STAMPS)/route.done FORCE
	$(call part_stamp,$(PART_FINAL_IN))

$(PART_STAMPS)/abstract.sum: $(PART_STAMPS)/final.done FORCE
	$(call part_stamp,$(PART_ABSTRACT_IN))

# Synthesis
$(PART_STAMPS)/synth.done: $(PART_STAMPS)/synth.sum
	@echo "$(PART_NAME): synthesis"
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# Floorplan: die, scan flops, pins, SRAM strips, rows and power grid
# Stop first if the SDC named an object that the netlist lacks.
$(PART_STAMPS)/floorplan.done: $(PART_STAMPS)/floorplan.sum
	@echo "$(PART_NAME): floorplan"
	@test -f $(PART_LOGS)/1_synth.log || { echo "$(PART_NAME): no synthesis log to check the constraints in"; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(PART_LOGS)/1_synth.log; then \
	  echo "$(PART_NAME): the constraints name objects that the netlist lacks"; exit 1; fi
	$(PART_ORFS) do-floorplan
	@touch $@

# Placement with timing repair
$(PART_STAMPS)/place.done: $(PART_STAMPS)/place.sum
	@echo "$(PART_NAME): placement"
	$(PART_ORFS) do-place
	@touch $@

# Global route of the placed partition, in a flow variant of its own
# The flow's step starts from the clock tree's database, so the placed one is
# copied in under that name. The hook after global routing is left out,
# since its clock balance and repairs wait for the tree, and the route
# allows congestion, so that the trial reports its overflow and map.
PART_GRT_RESULTS := $(PART_WORK)/results/ihp-sg13g2/$(PART_NAME)/grt
PART_GRT_REPORTS := $(PART_WORK)/reports/ihp-sg13g2/$(PART_NAME)/grt
PART_GRT_LOG := $(PART_WORK)/logs/ihp-sg13g2/$(PART_NAME)/grt/5_1_grt.log
$(PART_STAMPS)/grt_placed.done: $(PART_STAMPS)/grt_placed.sum
	@echo "$(PART_NAME): global route of the placed partition"
	@mkdir -p $(PART_GRT_RESULTS)
	cp $(PART_PLACED_ODB) $(PART_GRT_RESULTS)/4_cts.odb
	cp $(PART_RESULTS)/3_place.sdc $(PART_GRT_RESULTS)/4_cts.sdc
	$(PART_ORFS) FLOW_VARIANT=grt SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 SKIP_REPORT_METRICS=1 \
	  POST_GLOBAL_ROUTE_TCL= GLOBAL_ROUTE_ARGS="-allow_congestion -congestion_iterations 30 -verbose" do-5_1_grt
	@grep -E '^Total ' $(PART_GRT_LOG) | tail -1 | sed 's/^/$(PART_NAME): global route resources, demand, usage and overflow: /'
	@touch $@

# Clock tree, then timing repair against the built tree
$(PART_STAMPS)/cts.done: $(PART_STAMPS)/cts.sum
	@echo "$(PART_NAME): clock tree"
	$(PART_ORFS) do-cts
	@touch $@

# Global routing with repair and antenna diodes
$(PART_STAMPS)/grt.done: $(PART_STAMPS)/grt.sum
	@echo "$(PART_NAME): global routing"
	$(PART_ORFS) do-grt
	@touch $@

# Detailed routing and fill cells
$(PART_STAMPS)/route.done: $(PART_STAMPS)/route.sum
	@echo "$(PART_NAME): detailed routing"
	$(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Final database, parasitics, reports and GDS
$(PART_STAMPS)/final.done: $(PART_STAMPS)/final.sum
	@echo "$(PART_NAME): final database and GDS"
	$(PART_ORFS) do-finish do-gds
	@touch $@

# Views for the top, one corner a session
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output.
$(PART_STAMPS)/abstract.done: $(PART_STAMPS)/abstract.sum
	@mkdir -p $(PART_ABSTRACT)
	@for corner in fast typ slow; do \
	  echo "$(PART_NAME): $$corner view"; \
	  ZBP_ROOT=$(CURDIR) ZBP_CORNER=$$corner ZBP_FINAL_ODB=$(PART_FINAL_ODB) ZBP_VIEWS=$(PART_ABSTRACT) \
	    ZBP_FLOW_SDC=$(CURDIR)/flow/zbp_part/flow.sdc \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/zbp_part/abstract.tcl \
	    > $(PART_ABSTRACT)/$(PART_NAME)_$$corner.log 2>&1 || { tail -20 $(PART_ABSTRACT)/$(PART_NAME)_$$corner.log; exit 1; }; \
	done
	@touch $@

# Layout pictures of the placed and the routed partition, for the run records
# The placed one marks the overflowing cells of the placed global route.
PART_PICTURE := runs/$(PART_NAME)_routed.png
PART_PLACED_PICTURE := runs/$(PART_NAME)_placed.png
PART_CONGESTION_PICTURE := runs/$(PART_NAME)_placed_congestion.png
picture-part: $(PART_PICTURE)
picture-part-placed: $(PART_PLACED_PICTURE) $(PART_CONGESTION_PICTURE)

PART_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
$(PART_PICTURE): $(PART_STAMPS)/final.done flow/zbp_part/picture.py
	python3 flow/zbp_part/picture.py $(PART_FINAL_ODB) $@ --lefs $(PART_LEFS) --height 600

$(PART_PLACED_PICTURE): $(PART_STAMPS)/grt_placed.done flow/zbp_part/picture.py
	python3 flow/zbp_part/picture.py $(PART_GRT_RESULTS)/5_1_grt.odb $@ --lefs $(PART_LEFS) --height 600 \
	  $(if $(wildcard $(PART_GRT_REPORTS)/congestion.rpt),--congestion $(PART_GRT_REPORTS)/congestion.rpt)

# Share of each routing cell's usable tracks that the placed global route takes, with any overflow
$(PART_CONGESTION_PICTURE): $(PART_STAMPS)/grt_placed.done flow/zbp_top/congestion.py
	openroad -python -no_splash -exit flow/zbp_top/congestion.py $(PART_GRT_RESULTS)/5_1_grt.odb \
	  $(firstword $(wildcard $(PART_GRT_REPORTS)/congestion.rpt) /dev/null) $@ --guides $(PART_GRT_RESULTS)/route.guide --scale 2

# Cell count at the first synthesis, with and without the ABC buffers
count-part: synth-part
	@awk '/=== design hierarchy ===/ { total = 1 } \
	  total && / cells$$/ && !cells { cells = $$1 } \
	  total && /RM_IHPSG13/ { srams += $$1 } \
	  total && /sg13g2_buf_/ { buffers += $$1 } \
	  END { printf "$(PART_NAME): %d cells and %d SRAMs after synthesis, %d cells without the %d ABC buffers\n", \
	    cells - srams, srams, cells - srams - buffers, buffers }' \
	  $(PART_REPORTS)/synth_stat.txt

# Floorplan targets on the placed partition
PART_FLOORPLAN_SETTINGS := $(PART_FLOW)/config.mk $(call part_file,layout.mk) flow/common/layout.mk
check-floorplan-part: place-part
	FLOORPLAN_ODB=$(PART_PLACED_ODB) FLOORPLAN_SETTINGS="$(PART_FLOORPLAN_SETTINGS)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Restart of detailed routing on the routed partition with nothing changed
# (design review finding V2); it fails when the first pass finds a violation.
.PHONY: drt-restart-part
drt-restart-part: $(PART_STAMPS)/route.done
	@status=$(PART_WORK)/drt_restart.txt; rm -f $$status; \
	ZBP_RESTART_STATUS=$$status $(PART_ORFS) run RUN_SCRIPT=$(abspath flow/common/drt_restart.tcl) \
	  RUN_LOG_NAME_STEM=drt_restart > /dev/null || { echo "$(PART_NAME): the restart stopped"; exit 1; }; \
	test -f $$status || { echo "$(PART_NAME): the restart wrote no count"; exit 1; }; \
	count=$$(cat $$status); echo "$(PART_NAME): restart of detailed routing: $$count violations in its first pass"; \
	test "$$count" = 0
