# ============================================================================
# Makefile : Ventotene-GPE build, layout and sign-off
# ============================================================================

SHELL  := /bin/bash
ROOT   := $(CURDIR)
BUILD  := build
# Threads of each layout and timing session. The layouts repeat exactly
# only at the same count: the release runs use 6.
THREADS ?= 6

# Speed grade: 1060 (clk 943 ps, release 1.0) or 1250 (clk 800 ps). Each
# grade has its own constraints, sign-off configurations and build folders,
# so both can be built side by side from one RTL.
GRADE ?= 1060
ifeq ($(GRADE),1060)
GRADE_SUFFIX :=
else ifeq ($(GRADE),1250)
GRADE_SUFFIX := _1250
else
$(error GRADE is 1060 or 1250)
endif

.PHONY: all ci signoff clean
all: ci

# Stage rules by area
include tools/tools.mk
include flow/common/common.mk
include flow/tile/tile.mk
include flow/top/top.mk
include flow/spares/spares.mk
include scripts/checks.mk
include flow/common/handoff.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

CI_BUILD := $(BUILD)/ci$(GRADE_SUFFIX)

.PHONY: ci-model ci-function ci-layout ci-early ci-checks ci-grade ci-grade-function

# The function runs (simulation) and the layout checks share no files, so
# the two run side by side, each in order.
ci: ci-model
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	@echo "ci: every landing check passed"

ci-layout:
	$(MAKE) --no-print-directory -j 1 tile-gpl tile-equivalence ci-early ci-checks ci-grade

# Reference model against a direct product
ci-model:
	@$(PYTHON) model/test_gpe_model.py

# Sources, bench, mutants and coverage; the tile's bench is the top's, seen at tile 0
ci-function:
	signoff run signoff/gpe_top.toml --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/function_top
	signoff run signoff/gpe_tile.toml --only lock,design,bench --out $(CI_BUILD)/function_tile

# Constraints and taps of the placed tile and the placed top
ci-early: tile-place tile-views top-gpl
	signoff run signoff/gpe_tile$(GRADE_SUFFIX).toml --early $(TILE_BUILD)/7_detail_place.def --out $(CI_BUILD)/early_tile
	signoff run signoff/gpe_top$(GRADE_SUFFIX).toml --early $(TOP_BUILD)/5_global_place.def --out $(CI_BUILD)/early_top

# Floorplan, scan, SLVT and reset checks, each with its self-test
ci-checks: tile-place tile-views top-scan
	$(MAKE) --no-print-directory fpcheck-tile fpcheck-top fpcheck-selftest
	$(MAKE) --no-print-directory check-slvt check-slvt-selftest slice-figure-selftest
	$(MAKE) --no-print-directory scan-tile scan-selftest scan-noise-selftest
	$(MAKE) --no-print-directory fourstate fourstate-selftest fourstate-gate-selftest fourstate-irq-selftest \
	  fourstate-job-done-selftest
	$(MAKE) --no-print-directory handoff-manifest-selftest sram-offset-selftest

# The 1,250 MHz grade: its lock and batch goal on the bench, its placed
# levels with the floorplan and SLVT checks, and early sign-off of both
ci-grade:
	$(MAKE) --no-print-directory GRADE=1250 ci-grade-function ci-early
	$(MAKE) --no-print-directory GRADE=1250 top-scan fpcheck-tile fpcheck-top check-slvt

ci-grade-function:
	signoff run signoff/gpe_top$(GRADE_SUFFIX).toml --only lock,design,bench --out $(CI_BUILD)/function_top

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Rebuilds both levels of one grade (GRADE, 1060 by default) to GDS, then
# runs the sign-off command on the tile and the top, one whole run at a
# time, and the project's own checks on the layouts. Every step runs; the
# target fails if any of them failed. make signoff-1250 does the same for
# the 1,250 MHz grade.
SIGNOFF_CHECKS := check-slvt-final fpcheck-tile fpcheck-top fpcheck-tile-routed fpcheck-top-routed scan-tile scan-top \
                  fourstate fourstate-gate-selftest fourstate-irq-selftest fourstate-job-done-selftest \
                  top-flat-timing top-flat-timing-selftest \
                  slice-figure-routed top-view-check top-view-check-selftest top-hold-classes \
                  clock-slew clock-slew-selftest sram-offset sram-offset-selftest

# SIGNOFF_FLAGS passes options to every run, --record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: tile-final tile-views top-final top-views
	@status=0; \
	signoff run signoff/gpe_tile$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/gpe_top$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff-1250
signoff-1250:
	$(MAKE) --no-print-directory GRADE=1250 signoff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

# Both grades, each in its own folders (gpe_tile, gpe_top for 1,060 MHz and
# gpe_tile_1250, gpe_top_1250), with one manifest and a list of the spare
# cells of each level, written from its final DEF. The databases are those
# of the last stage of each level, from which the DEF, netlist and
# parasitics are written. The constraints are written from the final
# layouts with every budget a number, one file for each mode and corner,
# and each is checked against the sign-off constraints before it is copied.
# The manifest lists every file with its checksum and the commit, and fails
# on a missing or empty view.
.PHONY: handoff handoff-grade
handoff:
	@rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory GRADE=1060 handoff-grade
	$(MAKE) --no-print-directory GRADE=1250 handoff-grade
	@mkdir -p $(HANDOFF)/slices
	cp flow/tile/4_slices.tcl flow/tile/make_slice_map.py flow/tile/slice_map.csv $(HANDOFF)/slices/
	cp -r runs $(HANDOFF)/runs
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)
	@echo "handoff: views in $(HANDOFF)"

HANDOFF_TILE := $(HANDOFF)/gpe_tile$(GRADE_SUFFIX)
HANDOFF_JOBS ?= 4
HANDOFF_TOP  := $(HANDOFF)/gpe_top$(GRADE_SUFFIX)

handoff-grade: tile-final tile-views top-final top-views
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sdc-check
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP)
	cp $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(HANDOFF_TILE)/
	cp $(TILE_BUILD)/final_SS.spef $(TILE_BUILD)/final_FF.spef $(HANDOFF_TILE)/
	cp $(TILE_BUILD)/views/gpe_tile.lef $(TILE_BUILD)/views/gpe_tile_SS.lib $(TILE_BUILD)/views/gpe_tile_FF.lib $(HANDOFF_TILE)/
	cp $(TILE_HANDOFF_SDCS) $(HANDOFF_TILE)/
	cp $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(HANDOFF_TOP)/
	cp $(TOP_BUILD)/final_SS.spef $(TOP_BUILD)/final_FF.spef $(HANDOFF_TOP)/
	cp $(TOP_BUILD)/views/gpe_top.lef $(TOP_BUILD)/views/gpe_top_SS.lib $(TOP_BUILD)/views/gpe_top_FF.lib $(HANDOFF_TOP)/
	cp $(TOP_HANDOFF_SDCS) $(HANDOFF_TOP)/
	$(PYTHON) scripts/spare_list.py --def $(TILE_BUILD)/final.def --level gpe_tile$(GRADE_SUFFIX) --out $(HANDOFF_TILE)/gpe_tile_spares.csv
	$(PYTHON) scripts/spare_list.py --def $(TOP_BUILD)/final.def --level gpe_top$(GRADE_SUFFIX) --out $(HANDOFF_TOP)/gpe_top_spares.csv

# The manifest must be refused for a hand-off with a view removed or empty
.PHONY: handoff-manifest-selftest
handoff-manifest-selftest:
	@$(PYTHON) scripts/handoff_manifest.py selftest --cases tests/cases/handoff_manifest_cases.txt \
	  --build $(CHECKS_BUILD)/handoff_manifest_selftest

clean:
	rm -rf $(BUILD)/*
