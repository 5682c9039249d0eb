# ============================================================================
# checks.mk : project checks that sign-off does not make
# ============================================================================

PYTHON          ?= python3
SLVT_NETLISTS   ?= $(BUILD)/tile/synth.v $(BUILD)/top/synth.v

.PHONY: check-slvt check-slvt-selftest

# SLVT share at each level
check-slvt:
	@status=0; \
	for netlist in $(SLVT_NETLISTS); do \
	  $(PYTHON) scripts/slvt_share.py $$netlist || status=1; \
	done; \
	exit $$status

# The script must fail on a netlist over the limit
check-slvt-selftest:
	@$(PYTHON) scripts/slvt_share.py tests/cases/slvt_over_limit.v; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-slvt-selftest PASS: over-limit netlist rejected"; \
	else \
	  echo "check-slvt-selftest FAIL: exit status $$status, expected 1"; \
	  exit 1; \
	fi

# ============================================================================
# Floorplan check and four-state simulation
# ============================================================================

CHECKS_BUILD      := $(BUILD)/checks
FPCHECK_KIT_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
FPCHECK_TILE_PLAN ?= $(TILE_BUILD)/1_floorplan.def
FPCHECK_TILE_DEF  ?= $(TILE_BUILD)/7_detail_place.def
FPCHECK_TOP_DEF   ?= $(TOP_BUILD)/5_global_place.def
FPCHECK_TILE_LEF  ?= $(TOP_TILE_LEF)

.PHONY: fpcheck-tile fpcheck-top fpcheck-selftest fourstate fourstate-selftest

# The checks read what the flow left and build nothing: a missing DEF fails.
fpcheck-tile:
	@$(PYTHON) scripts/fp_check.py tile \
	  --floorplan-def $(FPCHECK_TILE_PLAN) \
	  --placed-def    $(FPCHECK_TILE_DEF) \
	  --lef           $(FPCHECK_KIT_LEFS) \
	  --flow          $(wildcard flow/tile/*.tcl) \
	  --slice-map     flow/tile/slice_map.csv \
	  --slice-figure  scripts/slice_figure.py

fpcheck-top:
	@$(PYTHON) scripts/fp_check.py top \
	  --placed-def $(FPCHECK_TOP_DEF) \
	  --lef        $(FPCHECK_KIT_LEFS) $(FPCHECK_TILE_LEF) \
	  --flow       $(wildcard flow/top/*.tcl)

# Every item must fail once on a bad input, and the good inputs must pass
fpcheck-selftest:
	@$(PYTHON) scripts/fp_check.py selftest \
	  --cases tests/cases/fpcheck_cases.txt \
	  --lef   $(FPCHECK_KIT_LEFS) \
	  --build $(CHECKS_BUILD)/fpcheck_selftest

# No control output unknown after reset
fourstate:
	@tests/fourstate/run.sh

# The run must fail on an output register left out of reset
fourstate-selftest:
	@mkdir -p $(CHECKS_BUILD); \
	tests/fourstate/run.sh tests/cases/fourstate_tlast_without_reset.patch \
	  > $(CHECKS_BUILD)/fourstate_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'm_axis_tlast is x' $(CHECKS_BUILD)/fourstate_selftest.log; then \
	  echo "fourstate-selftest PASS: unknown m_axis_tlast found"; \
	else \
	  cat $(CHECKS_BUILD)/fourstate_selftest.log; \
	  echo "fourstate-selftest FAIL: exit status $$status, expected 1 with m_axis_tlast unknown"; \
	  exit 1; \
	fi

# ============================================================================
# Scan shift simulation
# ============================================================================

SCAN_BUILD         := $(BUILD)/scan
SCAN_TILE_NETLIST  ?= $(TILE_BUILD)/6_scan_stitch.v
SCAN_TOP_NETLIST   ?= $(TOP_BUILD)/6_scan_stitch.v
SCAN_SRAM_MODELS   := sim/fakeram_256x64.v sim/fakeram7_256x32.v

.PHONY: scan-tile scan-top scan-selftest

scan-tile:
	@SCAN_NAME=tile tests/scan/run.sh $(SCAN_TILE_NETLIST) gpe_tile 4

# The tile's netlist supplies the body of every tile instance
scan-top:
	@SCAN_NAME=top tests/scan/run.sh $(SCAN_TOP_NETLIST) gpe_top 33 \
	  $(SCAN_TILE_NETLIST) $(SCAN_SRAM_MODELS)

# The run must fail on a moved scan input and on a truncated netlist
scan-selftest:
	@mkdir -p $(SCAN_BUILD)/cases
	@python3 tests/cases/scan_si_moved.py $(SCAN_TILE_NETLIST) $(SCAN_BUILD)/cases/tile_si_moved.v
	@SCAN_NAME=tile_si_moved tests/scan/run.sh $(SCAN_BUILD)/cases/tile_si_moved.v gpe_tile 4 \
	  > $(SCAN_BUILD)/cases/tile_si_moved.log 2>&1; \
	status=$$?; \
	log=$(SCAN_BUILD)/cases/tile_si_moved.log; \
	if [ $$status -eq 1 ] \
	   && grep -q '^trace chain  1: starts at scan_in\[2\]' $$log \
	   && [ $$(grep -c 'chain  1  length .* FAIL .* bits wrong' $$log) -eq 2 ] \
	   && [ $$(grep -c 'chain  [023]  length .* PASS' $$log) -eq 6 ]; then \
	  echo "scan-selftest PASS: moved scan input found in chain 1"; \
	else \
	  cat $$log; \
	  echo "scan-selftest FAIL: exit status $$status, expected 1 with chain 1 alone failing"; \
	  exit 1; \
	fi
	@head -n 30000 $(SCAN_TILE_NETLIST) > $(SCAN_BUILD)/cases/tile_truncated.v
	@SCAN_NAME=tile_truncated tests/scan/run.sh $(SCAN_BUILD)/cases/tile_truncated.v gpe_tile 4 \
	  > $(SCAN_BUILD)/cases/tile_truncated.log 2>&1; \
	status=$$?; \
	log=$(SCAN_BUILD)/cases/tile_truncated.log; \
	if [ $$status -eq 1 ] && grep -q 'unexpected end of file' $$log; then \
	  echo "scan-selftest PASS: truncated netlist rejected"; \
	else \
	  cat $$log; \
	  echo "scan-selftest FAIL: exit status $$status, expected 1 with the netlist unread"; \
	  exit 1; \
	fi

# ============================================================================
# Slice figure
# ============================================================================

.PHONY: slice-figure-selftest

# The figure must fail on a placement with half the slice registers moved
slice-figure-selftest:
	@$(PYTHON) scripts/slice_figure.py tests/cases/slice_figure_displaced.def \
	  tests/cases/slice_figure_displaced.csv; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "slice-figure-selftest PASS: displaced registers found"; \
	else \
	  echo "slice-figure-selftest FAIL: exit status $$status, expected 1"; \
	  exit 1; \
	fi

.PHONY: slice-figure-routed

# At least 95% of the slice registers within 2 um of their sites after routing
slice-figure-routed:
	@$(PYTHON) scripts/slice_figure.py $(TILE_BUILD)/final.def flow/tile/slice_map.csv
