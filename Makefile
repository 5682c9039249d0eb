# ============================================================================
# Makefile : Ventotene-GPE build, layout and sign-off
# ============================================================================

SHELL  := /bin/bash
ROOT   := $(CURDIR)
BUILD  := build
THREADS ?= 8

.PHONY: all ci signoff clean
all: ci

# Stage rules by area
include tools/tools.mk
include flow/common/common.mk
include flow/tile/tile.mk
include flow/top/top.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

CI_BUILD := $(BUILD)/ci

.PHONY: ci-model ci-function ci-early ci-checks

ci: ci-model ci-function tile-gpl tile-equivalence ci-early ci-checks
	@echo "ci: every landing check passed"

# Reference model against a direct product
ci-model:
	@$(PYTHON) model/test_gpe_model.py

# Sources, bench and mutants; the tile's bench is the top's, seen at tile 0
ci-function:
	signoff run signoff/gpe_top.toml --only lock,design,bench,mutants --out $(CI_BUILD)/function_top
	signoff run signoff/gpe_tile.toml --only lock,design,bench --out $(CI_BUILD)/function_tile

# Constraints and taps of the placed tile and the placed top
ci-early: tile-place tile-views top-gpl
	signoff run signoff/gpe_tile.toml --early $(TILE_BUILD)/7_detail_place.def --out $(CI_BUILD)/early_tile
	signoff run signoff/gpe_top.toml --early $(TOP_BUILD)/5_global_place.def --out $(CI_BUILD)/early_top

# Floorplan, scan, SLVT and reset checks, each with its self-test
ci-checks: tile-place tile-views top-gpl
	$(MAKE) --no-print-directory fpcheck-tile fpcheck-top fpcheck-selftest
	$(MAKE) --no-print-directory check-slvt check-slvt-selftest slice-figure-selftest
	$(MAKE) --no-print-directory scan-tile scan-selftest
	$(MAKE) --no-print-directory fourstate fourstate-selftest

clean:
	rm -rf $(BUILD)/*
