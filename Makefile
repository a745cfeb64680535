# Zelkova-BP build

SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "make test        simulate the bench on the RTL (all runs)"
	@echo "make model       regenerate tests/cases from the reference model"
	@echo "make place       flow of zbp_part and zbp_top through placement"
	@echo "make ci          what CI runs"
	@echo "make signoff     rebuild every level to GDS and run sign-off"
	@echo "make views       hand-off views of both levels in build/views"
	@echo "make bist-netlist  memory BIST through the TAP on the final netlists"
	@echo "make signoff-checks-eco  the own checks on release 1.5's revised top"

# Top that the own checks read
# base is release 1.4's routed top. eco is its metal-only revision
# (mk/revision.mk): the flow variant eco, its sign-off folder, its connection
# list, and the revised bench in the patched copy of the tree. The partition
# is release 1.4's in both.
TOP_VARIANT ?= base
ifeq ($(filter base eco,$(TOP_VARIANT)),)
$(error TOP_VARIANT is base or eco, not $(TOP_VARIANT))
endif
ECO_TREE ?= $(abspath $(BUILD))/eco
ECO_RESULTS ?= $(abspath $(BUILD))/zbp_top/results/ihp-sg13g2/zbp_top/eco
ECO_SIGNOFF ?= $(BUILD)/signoff/zbp_top_eco
ECO_CONNECTIONS ?= eco/connections.txt

# IDCODE that the TAP of each variant must give
# The revision's version field, bits 31 to 28, is 2.
ifeq ($(TOP_VARIANT),eco)
TOP_IDCODE := 2B9C0A6B
else
TOP_IDCODE := 1B9C0A6B
endif

include $(sort $(wildcard mk/*.mk))
