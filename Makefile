# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 4

LEVELS       := node_slice msg_unit kullun_e2e

.PHONY: all help
all: help

help:
	@echo "make bench       testbench on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make synth       synthesis of every level"
	@echo "make place       floorplan and placement of every level"
	@echo "make layout      every level to GDS and partition views"
	@echo "make check       lock, design, bench and early sign-off of every level"
	@echo "make signoff     every level to GDS and the whole sign-off (outside CI)"
	@echo "make eco-LEVEL   B0 timing ECO of a level from its frozen A0 layout (freeze-a0-LEVEL first)"
	@echo "make handoff-a0  integration views of every level (handoff-b0 for B0)"
	@echo "make drc-draws-NAME  drc check on the seeds of DRC_SEEDS and the windows read (outside make signoff)"

# ============================================================================
# Stage rules by area
# ============================================================================

-include tb/bench.mk
-include model/model.mk
-include $(wildcard tools/*.mk)
-include flow/flow.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/netlist_checks.mk
include eco/eco.mk
-include formal/formal.mk
