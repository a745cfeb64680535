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

include $(sort $(wildcard mk/*.mk))
