# zbp_top flow settings

ZBP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ZBP_TOP := $(ZBP_ROOT)/flow/zbp_top
include $(ZBP_ROOT)/flow/common/settings.mk
export ZBP_ROOT ZBP_TOP

export DESIGN_NAME = zbp_top
export DESIGN_NICKNAME = zbp_top

# Sources and constraints
TOP_SOURCES ?= $(addprefix $(ZBP_ROOT)/,$(shell sed -e 's/\#.*//' $(ZBP_ROOT)/rtl/files.f))
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(ZBP_TOP)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11760

# Macros: the ring SRAMs and the partitions' abstract
RING_SRAM = RM_IHPSG13_1P_2048x64_c2_bm_bist
PART_VIEWS ?= $(ZBP_ROOT)/build/zbp_part/abstract
export ADDITIONAL_LEFS = $(call sram_lefs,$(RING_SRAM)) $(PART_VIEWS)/zbp_part.lef
export ADDITIONAL_GDS = $(call sram_gds,$(RING_SRAM))
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(call sram_libs,$(RING_SRAM),slow_1p08V_125C) $(PART_VIEWS)/zbp_part_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(call sram_libs,$(RING_SRAM),fast_1p32V_m55C) $(PART_VIEWS)/zbp_part_fast.lib

# Synthesis
# Yosys maps at the slow corner. The partition stays a black box, so that
# synthesis can run before its abstract exists, and its SRAM's view only lets
# the frontend read the partition's sources. Every unit keeps its name.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(call sram_libs,$(RING_SRAM) RM_IHPSG13_1P_512x64_c2_bm_bist,slow_1p08V_125C)
export SYNTH_BLACKBOXES = zbp_part
export SYNTH_CANONICALIZE_TCL = $(ZBP_TOP)/canonicalize.tcl

include $(ZBP_ROOT)/flow/common/layout.mk
include $(ZBP_TOP)/layout.mk

include $(ZBP_TOP)/backend.mk
