# Top flow, for the level that PRODUCT names

# Pinned: runs repeat exactly only at one thread count, and the stamps hold it
# (the tops' runs since t5 used 6).
TOP_THREADS ?= 6
# Rounds of the ECO's tie mend before a net still parted stops it
# (flow/common/eco_tie_mend.tcl)
TOP_MEND_ROUNDS := 3
TOP_FLOW := flow/$(TOP_NAME)
TOP_CONFIG := $(abspath $(TOP_FLOW)/config.mk)
TOP_WORK := $(abspath $(BUILD))/$(TOP_NAME)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/$(TOP_NAME)/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/$(TOP_NAME)/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_SYNTH_V := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
PART_VIEWS := $(abspath $(BUILD))/$(PART_NAME)/abstract
PART_FINAL_GDS := $(abspath $(BUILD))/$(PART_NAME)/results/ihp-sg13g2/$(PART_NAME)/base/6_final.gds

# The flow's timing metrics never end at the top, where scan_mode selects the
# clock ahead of the constraints' reference pins, so they are left out.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) PART_VIEWS=$(PART_VIEWS) PART_GDS=$(PART_FINAL_GDS) NUM_CORES=$(TOP_THREADS) \
  SKIP_REPORT_METRICS=1 ZBP_SRAM_LIBS=$(TOP_SRAM_LIBS)

# Copies of the ring SRAMs' timing views with half the pin limits, for the flow alone
TOP_SRAM_LIBS := $(TOP_WORK)/lib
TOP_SRAM_VIEWS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,\
  $(TOP_SRAM_LIBS)/RM_IHPSG13_1P_2048x64_c2_bm_bist_$(corner).lib)
$(TOP_SRAM_LIBS)/%.lib: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%.lib
	@mkdir -p $(@D)
	awk '$$1 ~ /^max_(transition|capacitance)$$/ { match($$0, /[0-9.]+/); limit = substr($$0, RSTART, RLENGTH); sub(limit, limit / 2) } { print }' $< > $@

# Inputs of each stage, by content
# The constraints count for synthesis, which copies them for the later stages.
TOP_RTL := rtl/files.f $(shell sed -e 's/\#.*//' rtl/files.f) $(wildcard rtl/*.svh)
TOP_SETTINGS := $(TOP_FLOW)/config.mk flow/common/settings.mk
TOP_LAYOUT := $(TOP_FLOW)/layout.mk flow/common/layout.mk
TOP_SDC := flow/zbp_top/flow.sdc constraints/zbp_top/func.sdc
TOP_VIEWS := $(PART_VIEWS)/$(PART_NAME).lef $(PART_VIEWS)/$(PART_NAME)_slow.lib $(PART_VIEWS)/$(PART_NAME)_fast.lib
TOP_SYNTH_IN := $(TOP_RTL) $(TOP_SETTINGS) $(TOP_SDC) flow/zbp_top/canonicalize.tcl
TOP_FLOORPLAN_IN := $(TOP_SYNTH_V) $(TOP_SETTINGS) $(TOP_LAYOUT) $(TOP_SDC) $(TOP_VIEWS) $(TOP_SRAM_VIEWS) \
  $(addprefix flow/common/,tracks.tcl fastroute.tcl scan.tcl) \
  $(addprefix flow/zbp_top/,die.tcl floorplan.tcl pins.tcl macros.tcl rows.tcl pdn.tcl taps.tcl)
TOP_PLACE_IN := $(TOP_STAMPS)/floorplan.sum $(TOP_SETTINGS) $(TOP_LAYOUT) flow/common/scan_stitch.tcl flow/common/spares.tcl \
  $(addprefix flow/zbp_top/,strap_blockages.tcl capture_place.tcl after_gp.tcl after_place.tcl) \
  $(filter-out flow/zbp_top/after_gp.tcl,$(wildcard $(TOP_FLOW)/after_gp.tcl))
TOP_PLACED_GRT_IN := $(TOP_STAMPS)/place.sum $(TOP_SETTINGS) $(TOP_LAYOUT) flow/common/fastroute.tcl
TOP_BACKEND := $(TOP_SETTINGS) $(TOP_LAYOUT) $(sort flow/zbp_top/backend.mk $(TOP_FLOW)/backend.mk)
TOP_CTS_IN := $(TOP_STAMPS)/place.sum $(TOP_BACKEND) $(TOP_SDC) flow/common/before_cts.tcl flow/zbp_top/before_cts.tcl \
  flow/zbp_top/after_cts.tcl flow/zbp_top/clock_sinks.tcl flow/common/balance.tcl $(PART_VIEWS)/$(PART_NAME)_slow.lib \
  flow/common/after_cts.tcl
TOP_GRT_IN := $(TOP_STAMPS)/cts.sum $(TOP_BACKEND) flow/common/fastroute.tcl flow/zbp_top/before_grt.tcl \
  flow/common/after_grt.tcl flow/common/grt_balance.tcl flow/zbp_top/after_grt.tcl flow/zbp_top/clock_sinks.tcl flow/common/macro_diodes.tcl \
  flow/common/balance.tcl $(PART_VIEWS)/$(PART_NAME)_slow.lib
TOP_ROUTE_IN := $(TOP_STAMPS)/grt.sum $(TOP_BACKEND) flow/common/decap.tcl flow/common/decap_gap.tcl \
  flow/common/after_drt.tcl
TOP_ECO_IN := $(TOP_STAMPS)/route.sum $(TOP_BACKEND) $(TOP_SDC) flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_antennas.tcl flow/common/eco_antenna_route.tcl flow/common/eco_tie_mend.tcl scripts/spef_parted.py flow/common/eco_route_args.tcl flow/zbp_top/eco.tcl flow/common/macro_diodes.tcl \
  flow/zbp_top/clock_sinks.tcl flow/common/balance.tcl flow/common/decap_gap.tcl \
  $(PART_VIEWS)/$(PART_NAME)_slow.lib $(PART_VIEWS)/$(PART_NAME)_fast.lib
TOP_FINAL_IN := $(TOP_STAMPS)/eco.sum $(TOP_BACKEND) $(PART_VIEWS)/$(PART_NAME)_typ.lib
TOP_FINAL_ODB := $(TOP_RESULTS)/6_final.odb
TOP_GDS := $(TOP_RESULTS)/6_final.gds

# Rewrite a stage's checksum only when the content of an input or a setting
# changed, so that make restarts the stage on content and not on time stamps.
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@{ echo "threads $(TOP_THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(TOP_NAME): $(notdir $(basename $@)) inputs changed"; fi
endef

.PHONY: synth-top floorplan-top place-top grt-placed-top cts-top grt-top route-top eco-top final-top gds-top picture-top-routed count-top abstract-part-placed picture-top picture-top-congestion check-floorplan-top place FORCE
synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done
grt-placed-top: $(TOP_STAMPS)/grt_placed.done
cts-top: $(TOP_STAMPS)/cts.done
grt-top: $(TOP_STAMPS)/grt.done
route-top: $(TOP_STAMPS)/route.done
eco-top: $(TOP_STAMPS)/eco.done
final-top: $(TOP_STAMPS)/final.done
gds-top: final-top
place: place-top

$(TOP_STAMPS)/synth.sum: FORCE
	$(call top_stamp,$(TOP_SYNTH_IN))

$(TOP_STAMPS)/floorplan.sum: $(TOP_STAMPS)/synth.done $(TOP_SRAM_VIEWS) FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_IN))

$(TOP_STAMPS)/place.sum: $(TOP_STAMPS)/floorplan.done FORCE
	$(call top_stamp,$(TOP_PLACE_IN))

$(TOP_STAMPS)/grt_placed.sum: $(TOP_STAMPS)/place.done FORCE
	$(call top_stamp,$(TOP_PLACED_GRT_IN))

$(TOP_STAMPS)/cts.sum: $(TOP_STAMPS)/place.done FORCE
	$(call top_stamp,$(TOP_CTS_IN))

$(TOP_STAMPS)/grt.sum: $(TOP_STAMPS)/cts.done FORCE
	$(call top_stamp,$(TOP_GRT_IN))

$(TOP_STAMPS)/route.sum: $(TOP_STAMPS)/grt.done FORCE
	$(call top_stamp,$(TOP_ROUTE_IN))

$(TOP_STAMPS)/eco.sum: $(TOP_STAMPS)/route.done FORCE
	$(call top_stamp,$(TOP_ECO_IN))

$(TOP_STAMPS)/final.sum: $(TOP_STAMPS)/eco.done FORCE
	$(call top_stamp,$(TOP_FINAL_IN))

# Synthesis, with the partition as a black box
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	@echo "$(TOP_NAME): synthesis"
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	@touch $@

# Floorplan on the partition's abstract: scan flops, macros, rows, pins and power grid
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum
	@echo "$(TOP_NAME): floorplan"
	$(TOP_ORFS) do-1_synth do-floorplan
	@touch $@

# Placement with timing repair
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum
	@echo "$(TOP_NAME): placement"
	$(TOP_ORFS) do-place
	@touch $@

# Global route of the placed top, in a flow variant of its own
# The flow's step starts from the clock tree's database, so the placed one is
# copied in under that name. Timing and antenna repair wait for the tree and
# the real route, since the clocks are still ideal, and so does the hook
# after global routing, which balances the built tree. The step fails on any
# overflow.
TOP_GRT_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/$(TOP_NAME)/grt
TOP_GRT_LOG := $(TOP_WORK)/logs/ihp-sg13g2/$(TOP_NAME)/grt/5_1_grt.log
$(TOP_STAMPS)/grt_placed.done: $(TOP_STAMPS)/grt_placed.sum
	@echo "$(TOP_NAME): global route of the placed top"
	@mkdir -p $(TOP_GRT_RESULTS)
	cp $(TOP_PLACED_ODB) $(TOP_GRT_RESULTS)/4_cts.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_GRT_RESULTS)/4_cts.sdc
	$(TOP_ORFS) FLOW_VARIANT=grt SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 SKIP_REPORT_METRICS=1 \
	  POST_GLOBAL_ROUTE_TCL= do-5_1_grt
	@grep -E '^Total ' $(TOP_GRT_LOG) | tail -1 | sed 's/^/$(TOP_NAME): global route resources, demand, usage and overflow: /'
	@touch $@

# Clock tree, then timing repair against the built tree
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sum
	@echo "$(TOP_NAME): clock tree"
	$(TOP_ORFS) do-cts
	@touch $@

# Global routing with the partitions' diodes, repair and antenna diodes
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sum
	@echo "$(TOP_NAME): global routing"
	$(TOP_ORFS) do-grt
	@touch $@

# Detailed routing, kept as 5_2_drt.odb for the ECO
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum
	@echo "$(TOP_NAME): detailed routing"
	$(TOP_ORFS) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_drt.odb
	@touch $@

# ECO on the routed database, then fill cells
# flow/zbp_top/eco.tcl balances the clocks and repairs timing on extracted
# wires, and flow/common/eco_route.tcl routes the result in a session of its
# own. The flow's run target hides the script's
# status, so the stage checks that the script wrote its database.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sum
	@echo "$(TOP_NAME): clock and timing ECO on the routed database"
	rm -f $(TOP_RESULTS)/5_2_eco_placed.odb $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/zbp_top/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco
	@test -f $(TOP_RESULTS)/5_2_eco_placed.odb || { echo "$(TOP_NAME): the ECO wrote no database, log 5_2_eco.log"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_route.tcl) RUN_LOG_NAME_STEM=5_2_eco_route
	@test -f $(TOP_RESULTS)/5_2_route.odb || { echo "$(TOP_NAME): the ECO's routing wrote no database, log 5_2_eco_route.log"; exit 1; }
	@for round in 1 2 3 4; do \
	  status=$(TOP_RESULTS)/5_2_eco_antennas_$$round.txt; rm -f $$status; \
	  ZBP_ANTENNA_STATUS=$$status ZBP_ANTENNA_ROUND=$$round $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_antennas.tcl) \
	    RUN_LOG_NAME_STEM=5_2_eco_antennas_$$round > /dev/null || exit 1; \
	  test -f $$status || { echo "$(TOP_NAME): antenna round $$round wrote no status, log 5_2_eco_antennas_$$round.log"; exit 1; }; \
	  echo "$(TOP_NAME): antenna round $$round: $$(cat $$status)"; \
	  if [ "$$(cat $$status)" != repaired ]; then break; fi; \
	  routed=$(TOP_RESULTS)/5_2_eco_antenna_route_$$round.txt; rm -f $$routed; \
	  ZBP_ANTENNA_STATUS=$$routed $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_antenna_route.tcl) \
	    RUN_LOG_NAME_STEM=5_2_eco_antenna_route_$$round > /dev/null; \
	  if [ ! -f $$routed ]; then \
	    echo "$(TOP_NAME): antenna round $$round: routing stopped (log 5_2_eco_antenna_route_$$round.log);" \
	      "the database from before the round stands, and sign-off's checks judge its antennas"; \
	    break; \
	  fi; \
	  echo "$(TOP_NAME): antenna round $$round: $$(cat $$routed)"; \
	 done
	@mend() { status=$(TOP_RESULTS)/5_2_eco_mend_$$1_$$2.status; rm -f $$status; \
	  ZBP_MEND_STATUS=$$status ZBP_MEND_MODE=$$1 ZBP_MEND_ROUND=$$2 ZBP_MEND_ROUNDS=$(TOP_MEND_ROUNDS) $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_tie_mend.tcl) \
	    RUN_LOG_NAME_STEM=5_2_eco_mend_$$1_$$2 > /dev/null || { echo "$(TOP_NAME): tie mend $$1 $$2 stopped, log 5_2_eco_mend_$$1_$$2.log"; exit 1; }; \
	  test -f $$status || { echo "$(TOP_NAME): tie mend $$1 $$2 wrote no status, log 5_2_eco_mend_$$1_$$2.log"; exit 1; }; \
	  echo "$(TOP_NAME): tie mend $$1 $$2: $$(cat $$status)"; result=$$(cat $$status); }; \
	round=1; mend check $$round; \
	while [ "$$result" = parted ]; do mend mend $$round; round=$$((round + 1)); mend check $$round; done
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Final database, parasitics, reports and GDS with the partitions' and SRAMs' layouts
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sum
	@echo "$(TOP_NAME): final database and GDS"
	$(TOP_ORFS) do-finish do-gds
	@touch $@

# Cell count at the first synthesis, without the ABC buffers and macros
count-top: synth-top
	@awk '/=== design hierarchy ===/ { tree = 1 } tree && /$(TOP_NAME)$$/ && !total { total = $$1 } \
	  !tree && /sg13g2_buf_/ { buffers += $$1 } !tree && / (RM_IHPSG13|zbp_part)/ { macros += $$1 } \
	  END { print "$(TOP_NAME): " total - buffers - macros " cells of its own after synthesis, " buffers " ABC buffers left out" }' \
	  $(TOP_REPORTS)/synth_stat.txt

# Partition views from its placed database, one corner a session
# They let the top start before the partition is routed. The partition's own
# abstract-part writes the same files from its final database and takes over.
PART_PLACED := $(abspath $(BUILD))/$(PART_NAME)/results/ihp-sg13g2/$(PART_NAME)/base/3_place.odb
abstract-part-placed:
	@test -f $(PART_PLACED) || { echo "$(TOP_NAME): no placed partition in $(PART_PLACED)"; exit 1; }
	@mkdir -p $(PART_VIEWS)
	@for corner in fast typ slow; do \
	  echo "$(PART_NAME): views at the $$corner corner from the placed database"; \
	  ZBP_ROOT=$(CURDIR) PART_PLACED=$(PART_PLACED) PART_VIEWS=$(PART_VIEWS) CORNER=$$corner \
	    openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/zbp_top/abstract.tcl \
	    > $(PART_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(PART_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

# Layout picture of the placed top, for the run records
TOP_PICTURE := runs/$(TOP_NAME)_placed.png
TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(PART_VIEWS)/$(PART_NAME).lef
picture-top: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_STAMPS)/place.done flow/zbp_top/picture.py
	python3 flow/zbp_top/picture.py $(TOP_PLACED_ODB) $@ --lefs $(TOP_LEFS)

# Congestion map of the placed top's global route, for the run records
# The global route stops on overflow, so the map shades the guides' share of
# the usable tracks.
TOP_CONGESTION_PICTURE := runs/$(TOP_NAME)_congestion.png
picture-top-congestion: $(TOP_CONGESTION_PICTURE)

$(TOP_CONGESTION_PICTURE): $(TOP_STAMPS)/grt_placed.done flow/zbp_top/congestion.py
	openroad -python -no_splash -exit flow/zbp_top/congestion.py $(TOP_GRT_RESULTS)/5_1_grt.odb /dev/null $@ \
	  --guides $(TOP_GRT_RESULTS)/route.guide --scale 1

# Floorplan check of the placed top
TOP_FLOORPLAN_SETTINGS := flow/common/layout.mk $(TOP_FLOW)/layout.mk
check-floorplan-top: place-top
	FLOORPLAN_ODB=$(TOP_PLACED_ODB) FLOORPLAN_SETTINGS="$(TOP_FLOORPLAN_SETTINGS)" \
	  openroad -no_init -exit scripts/check_floorplan_top.tcl

# Layout picture of the routed top
TOP_ROUTED_PICTURE := runs/$(TOP_NAME)_routed.png
picture-top-routed: $(TOP_ROUTED_PICTURE)

$(TOP_ROUTED_PICTURE): $(TOP_STAMPS)/final.done flow/zbp_top/picture.py
	python3 flow/zbp_top/picture.py $(TOP_FINAL_ODB) $@ --lefs $(TOP_LEFS)
