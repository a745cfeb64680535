# Hand-off views of both levels

VIEWS_JOBS ?= 4
VIEWS_THREADS ?= 1
VIEWS := $(abspath $(BUILD))/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_PART := $(VIEWS)/zbp_part
VIEWS_TOP := $(VIEWS)/zbp_top
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift bist
VIEWS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_PART_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_TOP_SRAM := RM_IHPSG13_1P_2048x64_c2_bm_bist
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Final databases of each level
# VIEWS_PART_DIR and VIEWS_TOP_DIR name a folder with fixed copies of a
# level's results (6_final.odb and 6_final.gds, and the partition's
# abstract/), which then stand in for the flow's.
ifneq ($(VIEWS_PART_DIR),)
VIEWS_PART_ODB := $(VIEWS_PART_DIR)/6_final.odb
VIEWS_PART_GDS := $(VIEWS_PART_DIR)/6_final.gds
VIEWS_PART_ABSTRACT := $(VIEWS_PART_DIR)/abstract
VIEWS_PART_DONE := $(VIEWS_PART_ODB) $(VIEWS_PART_GDS)
VIEWS_PART_ABSTRACT_DONE := $(VIEWS_PART_ABSTRACT)/zbp_part.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART_ABSTRACT)/zbp_part_$(corner).lib)
else
VIEWS_PART_ODB := $(PART_FINAL_ODB)
VIEWS_PART_GDS := $(PART_GDS)
VIEWS_PART_ABSTRACT := $(PART_ABSTRACT)
VIEWS_PART_DONE := $(PART_STAMPS)/final.done
VIEWS_PART_ABSTRACT_DONE := $(PART_STAMPS)/abstract.done
endif
ifneq ($(VIEWS_TOP_DIR),)
VIEWS_TOP_ODB := $(VIEWS_TOP_DIR)/6_final.odb
VIEWS_TOP_GDS := $(VIEWS_TOP_DIR)/6_final.gds
VIEWS_TOP_DONE := $(VIEWS_TOP_ODB) $(VIEWS_TOP_GDS)
else
VIEWS_TOP_ODB := $(TOP_FINAL_ODB)
VIEWS_TOP_GDS := $(TOP_GDS)
VIEWS_TOP_DONE := $(TOP_STAMPS)/final.done
endif

# Views of each level
views_corners = $(foreach corner,$(VIEWS_CORNERS),$(1)/$(2)_$(corner).$(3))
VIEWS_PART_LIBS := $(call views_corners,$(VIEWS_PART),zbp_part,lib)
VIEWS_TOP_LIBS := $(call views_corners,$(VIEWS_TOP),zbp_top,lib)
VIEWS_PART_FILES := $(addprefix $(VIEWS_PART)/zbp_part,.gds .lef .v _lvs.v _timing.v) $(VIEWS_PART_LIBS) \
  $(call views_corners,$(VIEWS_PART),zbp_part,spef) $(foreach mode,$(VIEWS_MODES),$(VIEWS_PART)/$(mode).sdc)
VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP)/zbp_top,.gds .lef .v _lvs.v _timing.v) $(VIEWS_TOP_LIBS) \
  $(call views_corners,$(VIEWS_TOP),zbp_top,spef) $(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/$(mode).sdc)

# Each step writes a log of its own, whose end is shown when it fails
VIEWS_LOG = $(VIEWS_WORK)/$(notdir $@).log
VIEWS_FAILED = || { tail -20 $(VIEWS_LOG); echo "views: $(notdir $@) failed, log $(VIEWS_LOG)"; exit 1; }

.PHONY: views views-part views-top

# Build the final databases first, then the views four sessions at a time
views: $(VIEWS_PART_DONE) $(VIEWS_PART_ABSTRACT_DONE) $(VIEWS_TOP_DONE)
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-part views-top
	@python3 scripts/views_list.py $(VIEWS_PART_FILES) $(VIEWS_TOP_FILES)

views-part: $(VIEWS_PART_FILES)
views-top: $(VIEWS_TOP_FILES)

# Layouts
# The partition's flow GDS holds its SRAMs' layouts, and the top's holds the
# partition's and the ring SRAMs' (ADDITIONAL_GDS in flow/zbp_top).
$(VIEWS_PART)/zbp_part.gds: $(VIEWS_PART_DONE)
	@mkdir -p $(@D)
	cp $(VIEWS_PART_GDS) $@

$(VIEWS_TOP)/zbp_top.gds: $(VIEWS_TOP_DONE)
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_GDS) $@

# Abstracts
# The partition's is the one that the top was built on.
$(VIEWS_PART)/zbp_part.lef: $(VIEWS_PART_ABSTRACT_DONE)
	@mkdir -p $(@D)
	cp $(VIEWS_PART_ABSTRACT)/zbp_part.lef $@

$(VIEWS_TOP)/zbp_top.lef: $(VIEWS_TOP_DONE) flow/views/lef.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	@echo "views: zbp_top abstract"
	@VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_LEF=$@.new $(VIEWS_OPENROAD) flow/views/lef.tcl > $(VIEWS_LOG) 2>&1 $(VIEWS_FAILED)
	@mv $@.new $@

# Netlists for simulation, LVS and timing
VIEWS_PART_NETLISTS := $(addprefix $(VIEWS_PART)/zbp_part,.v _lvs.v _timing.v)
VIEWS_TOP_NETLISTS := $(addprefix $(VIEWS_WORK)/zbp_top,.v _lvs.v _timing.v)
$(VIEWS_PART_NETLISTS): VIEWS_LOG = $(VIEWS_WORK)/zbp_part_netlists.log
$(VIEWS_TOP_NETLISTS): VIEWS_LOG = $(VIEWS_WORK)/zbp_top_netlists.log

$(VIEWS_PART_NETLISTS) &: $(VIEWS_PART_DONE) flow/views/netlist.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	@echo "views: zbp_part netlists"
	@VIEWS_ODB=$(VIEWS_PART_ODB) VIEWS_SIM_NETLIST=$(VIEWS_PART)/zbp_part.v.new \
	  VIEWS_LVS_NETLIST=$(VIEWS_PART)/zbp_part_lvs.v.new VIEWS_TIMING_NETLIST=$(VIEWS_PART)/zbp_part_timing.v.new \
	  $(VIEWS_OPENROAD) flow/views/netlist.tcl > $(VIEWS_LOG) 2>&1 $(VIEWS_FAILED)
	@grep FLW-0923 $(VIEWS_LOG)
	@for name in zbp_part zbp_part_lvs zbp_part_timing; do mv $(VIEWS_PART)/$$name.v.new $(VIEWS_PART)/$$name.v; done

$(VIEWS_TOP_NETLISTS) &: $(VIEWS_TOP_DONE) flow/views/netlist.tcl
	@mkdir -p $(@D)
	@echo "views: zbp_top netlists"
	@VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_SIM_NETLIST=$(VIEWS_WORK)/zbp_top.v.new \
	  VIEWS_LVS_NETLIST=$(VIEWS_WORK)/zbp_top_lvs.v.new VIEWS_TIMING_NETLIST=$(VIEWS_WORK)/zbp_top_timing.v.new \
	  $(VIEWS_OPENROAD) flow/views/netlist.tcl > $(VIEWS_LOG) 2>&1 $(VIEWS_FAILED)
	@grep FLW-0923 $(VIEWS_LOG)
	@for name in zbp_top zbp_top_lvs zbp_top_timing; do mv $(VIEWS_WORK)/$$name.v.new $(VIEWS_WORK)/$$name.v; done

# Each of the top's netlists takes the partition's module ahead of its own,
# so that it is complete.
$(VIEWS_TOP)/zbp_top.v: $(VIEWS_PART)/zbp_part.v $(VIEWS_WORK)/zbp_top.v
	@mkdir -p $(@D)
	cat $^ > $@

$(VIEWS_TOP)/zbp_top_lvs.v: $(VIEWS_PART)/zbp_part_lvs.v $(VIEWS_WORK)/zbp_top_lvs.v
	@mkdir -p $(@D)
	cat $^ > $@

$(VIEWS_TOP)/zbp_top_timing.v: $(VIEWS_PART)/zbp_part_timing.v $(VIEWS_WORK)/zbp_top_timing.v
	@mkdir -p $(@D)
	cat $^ > $@

# Parasitics at each corner
$(VIEWS_PART)/zbp_part_%.spef: $(VIEWS_PART_DONE) flow/views/spef.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	@echo "views: zbp_part $* parasitics"
	@VIEWS_ODB=$(VIEWS_PART_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$@.new \
	  $(VIEWS_OPENROAD) flow/views/spef.tcl > $(VIEWS_LOG) 2>&1 $(VIEWS_FAILED)
	@mv $@.new $@

$(VIEWS_TOP)/zbp_top_%.spef: $(VIEWS_TOP_DONE) flow/views/spef.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	@echo "views: zbp_top $* parasitics"
	@VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$@.new \
	  $(VIEWS_OPENROAD) flow/views/spef.tcl > $(VIEWS_LOG) 2>&1 $(VIEWS_FAILED)
	@mv $@.new $@

# Timing views, one corner a session
# The partition's are the ones that the top was built and timed on.
$(VIEWS_PART)/zbp_part_%.lib: $(VIEWS_PART_ABSTRACT_DONE)
	@mkdir -p $(@D)
	cp $(VIEWS_PART_ABSTRACT)/zbp_part_$*.lib $@

# The top's take the partition's view of the same corner.
$(VIEWS_TOP)/zbp_top_%.lib: $(VIEWS_TOP)/zbp_top_%.spef $(VIEWS_WORK)/zbp_top_timing.v $(VIEWS_PART)/zbp_part_%.lib \
  $(VIEWS_PART)/zbp_part.lef flow/views/liberty.tcl $(TOP_SDC)
	@mkdir -p $(@D) $(VIEWS_WORK)
	@echo "views: zbp_top $* timing view"
	@ZBP_ROOT=$(CURDIR) VIEWS_CORNER=$* VIEWS_DESIGN=zbp_top VIEWS_SRAMS=$(VIEWS_TOP_SRAM) \
	  VIEWS_BLOCK_LIBS=$(VIEWS_PART)/zbp_part_$*.lib \
	  VIEWS_MACRO_LEFS="$(VIEWS_KIT)/lef/$(VIEWS_TOP_SRAM).lef $(VIEWS_PART)/zbp_part.lef" \
	  VIEWS_NETLIST=$(VIEWS_WORK)/zbp_top_timing.v VIEWS_SPEF=$< VIEWS_FLOW_SDC=$(CURDIR)/flow/zbp_top/flow.sdc \
	  VIEWS_LIB=$@.new $(VIEWS_OPENROAD) flow/views/liberty.tcl > $(VIEWS_LOG) 2>&1 $(VIEWS_FAILED)
	@grep -E "period_min|worst slack|FLW-0928" $(VIEWS_LOG)
	@mv $@.new $@

# Constraints by mode
$(VIEWS_PART)/%.sdc: constraints/zbp_part/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/%.sdc: constraints/zbp_top/%.sdc
	@mkdir -p $(@D)
	cp $< $@
