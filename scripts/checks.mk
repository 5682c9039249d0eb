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
