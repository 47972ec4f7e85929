# Cross-stripe reference stitcher: build, test and sign-off
SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
# Checks that a sign-off run makes side by side; its DRC windows take one core each
SIGNOFF_JOBS ?= 8
# RELEASE=1 holds every sign-off run to the release bars, with nothing open.
# RECORD=1 renews runs/signoff.csv from the run, after a change that moves its figures.
RELEASE ?=
RECORD ?=
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release) $(if $(RECORD),--record)

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/tile.mk
-include flow/tile_back.mk
-include flow/top.mk
-include flow/top_back.mk
-include flow/repair_nets.mk
-include flow/power.mk
-include flow/path_classes.mk
-include flow/lef_compare.mk
-include tests/checks.mk
-include tests/held_bench.mk

.PHONY: help signoff handoff
help:
	@echo "targets: test model tile-place top-detail checks handoff signoff (see README.rst)"

# Every level to GDS, its full sign-off run, the project's own checks and reports, then the
# hand-off views.
# The tile runs first, because the top's levels check reads the tile's report,
# and the drop at each tile position reads the tile's run and the top's.
signoff:
	$(MAKE) tile-signoff
	$(MAKE) top-signoff
	$(MAKE) checks checks-bad check-flat check-flat-bad check-ir-positions check-ir-positions-bad
	$(MAKE) tile-check-floorplan tile-check-floorplan-bad top-check-floorplan top-check-floorplan-bad
	$(MAKE) tile-power-sources top-power-sources
	$(MAKE) tile-power-classes tile-power-classes-bad top-power-classes top-power-classes-bad top-power-corners
	$(MAKE) tile-clock-report tile-clock-report-bad tile-cell-classes top-cell-classes top-repair-nets
	$(MAKE) handoff

# The hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
handoff: tile-gds tile-final-views top-views
