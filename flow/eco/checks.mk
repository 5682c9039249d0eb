# ============================================================================
# checks.mk : project checks on the job-done ECO's top
# ============================================================================

# The project's own checks on the ECO top of the grade, with the patched
# constraints and sources and the tile as released. eco-checks first brings
# the ECO top and its views up to date, then runs every check and fails if
# any of them failed. Each check alone reads what the ECO layout left, so a
# missing file fails it.
ECO_CHECKS_BUILD := $(BUILD)/checks$(GRADE_SUFFIX)_eco
ECO_SDC_DIR      := $(ECO_SRC)/constraints
ECO_TOP_FILES    := final.odb final.def final.v final_SS.spef final_TT.spef final_FF.spef final.gds \
                    views/gpe_top.lef views/gpe_top_SS.lib views/gpe_top_FF.lib

# Chain lengths after the ECO: chain 32 takes the three fclk flops (394 to
# 397) and the clk chain of the hop that the spare map names takes the three
# clk flops.
ECO_SCAN_CHAIN_CLK_1060 := 1
ECO_SCAN_CHAIN_CLK_1250 := 2
ECO_SCAN_CHAIN_CLK       = $(ECO_SCAN_CHAIN_CLK_$(GRADE))
ECO_SCAN_LENGTHS = $(shell echo '$(SCAN_TOP_LENGTHS)' | awk -v clk=$(ECO_SCAN_CHAIN_CLK) \
  '{ for (i = 1; i <= NF; i++) { n = $$i; if (i == 33 || i == clk + 1) n += 3; printf "%s%d", (i > 1 ? " " : ""), n } }')

# Flat hold of the ECO top must keep this margin at FF in both modes
ECO_HOLD_MARGIN := 2.0

# The checks of release 1.3, pointed at the ECO top
ECO_MAKE = $(MAKE) --no-print-directory CHECK_TOP_BUILD=$(TOP_ECO_BUILD) \
  CHECK_TOP_REPORTS=$(TOP_ECO_REPORTS) CHECK_TOP_LOGS=$(TOP_ECO_LOGS) \
  CHECK_SDC_DIR=$(ECO_SDC_DIR) CHECKS_BUILD=$(ECO_CHECKS_BUILD)

ECO_CHECKS := eco-start-check eco-map-check eco-top-files eco-flat-timing eco-scan-top eco-fourstate \
              eco-fourstate-selftest eco-fpcheck-top eco-clock-slew eco-view-check eco-hold-classes \
              eco-slvt-final eco-sram-offset eco-mask-diff eco-drc-windows

.PHONY: eco-checks eco-views $(ECO_CHECKS)

eco-checks: eco-sources eco-top eco-views
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "eco check $$check: FAIL"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-checks $(GRADE): FAIL"; exit 1; fi; \
	echo "eco-checks $(GRADE): PASS"

# ----------------------------------------------------------------------------
# Views of the ECO top
# ----------------------------------------------------------------------------

# As for release 1.3's top: each corner in its own session with its
# parasitics, from the patched constraints.
TOP_ECO_VIEWS := $(TOP_ECO_BUILD)/views/gpe_top.lef $(TOP_ECO_BUILD)/views/gpe_top_SS.lib $(TOP_ECO_BUILD)/views/gpe_top_FF.lib

eco-views: $(TOP_ECO_VIEWS)

$(TOP_ECO_BUILD)/views/gpe_top.lef: $(TOP_ECO_BUILD)/final.odb $(TOP_FLOW)/views.tcl
	@echo "eco: abstract"
	@$(call stage_run,$(TOP_FLOW)/views.tcl,$(TOP_ECO_LOGS)/views_lef.log,$(call kit_vars,$(TOP_LIBS),$(TOP_LEFS)) \
	  STAGE_SDC='$(ECO_TOP_SDC)' STAGE_REPORTS='$(TOP_ECO_REPORTS)' STAGE_IN='$<' VIEW_LEF='$@')

$(TOP_ECO_BUILD)/views/gpe_top_%.lib: $(TOP_ECO_BUILD)/final.odb $(TOP_FLOW)/views.tcl $(BUILD)/eco/src.sha
	@echo "eco: timing view $*"
	@$(call stage_run,$(TOP_FLOW)/views.tcl,$(TOP_ECO_LOGS)/views_$*.log,$(call kit_vars,$(TOP_VIEW_LIBS_$*),$(TOP_LEFS)) \
	  STAGE_SDC='$(ECO_TOP_SDC)' STAGE_REPORTS='$(TOP_ECO_REPORTS)' STAGE_IN='$<' GPE_TIMING_VIEWS=1 VIEW_LIB='$@' \
	  VIEW_CORNER='$*' VIEW_SPEF='$(TOP_ECO_BUILD)/final_$*.spef')

# ----------------------------------------------------------------------------
# Files of the ECO top
# ----------------------------------------------------------------------------

eco-top-files:
	@missing=0; \
	for file in $(addprefix $(TOP_ECO_BUILD)/,$(ECO_TOP_FILES)); do \
	  [ -s $$file ] || { echo "eco files: $$file missing or empty"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "eco files: FAIL"; exit 1; fi; \
	echo "eco files: PASS, $(words $(ECO_TOP_FILES)) files in $(TOP_ECO_BUILD)"

# ----------------------------------------------------------------------------
# Flat timing, both modes at SS and FF
# ----------------------------------------------------------------------------

# Besides the check's own verdict, hold at FF must keep ECO_HOLD_MARGIN ps.
ECO_ENDPOINTS = $(shell sed -n 's/^\(spare_[a-z0-9]*_sdff[0-9]*\),.*,D,.*/\1\/D/p' $(ECO_MAP) 2>/dev/null | sort -u)

eco-flat-timing: eco-sources
	@$(ECO_MAKE) top-flat-timing FLAT_ENDPOINTS='$(ECO_ENDPOINTS)'; status=$$?; \
	for mode in $(FLAT_MODES); do \
	  line=$$(grep -h "^flat $$mode *FF:" $(TOP_ECO_LOGS)/flat_timing_$${mode}_FF.log 2>/dev/null); \
	  hold=$$(echo "$$line" | sed -n 's/.*hold wns *\(-\{0,1\}[0-9.]*\).*/\1/p'); \
	  if [ -n "$$hold" ] && awk "BEGIN { exit !($$hold >= $(ECO_HOLD_MARGIN)) }"; then \
	    echo "eco flat hold $$mode FF: $$hold ps, at least $(ECO_HOLD_MARGIN)"; \
	  else \
	    echo "eco flat hold $$mode FF FAIL: '$${hold:-no figure}' ps, under $(ECO_HOLD_MARGIN) or unread"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift through the routed netlist
# ----------------------------------------------------------------------------

eco-scan-top:
	@$(MAKE) --no-print-directory scan-top SCAN_BUILD=$(ECO_CHECKS_BUILD)/scan SCAN_TOP_NETLIST=$(TOP_ECO_BUILD)/final.v \
	  SCAN_TOP_SPARE_MAP=$(ECO_MAP) SCAN_TOP_LENGTHS='$(ECO_SCAN_LENGTHS)' SCAN_TOP_RELEASE='release 1.4'

# ----------------------------------------------------------------------------
# Four-state simulation of the patched RTL
# ----------------------------------------------------------------------------

ECO_FOURSTATE_RUN := $(ECO_SRC)/tests/fourstate/run.sh

# The patched bench alone names JOB_DONE in its verdict.
eco-fourstate: eco-sources
	@$(ECO_MAKE) fourstate FOURSTATE_RUN=$(ECO_FOURSTATE_RUN)
	@grep -q '^fourstate PASS: .*JOB_DONE' $(ECO_CHECKS_BUILD)/fourstate/clean/sim.log \
	  || { echo "eco fourstate FAIL: the run did not check JOB_DONE"; exit 1; }

# The run must fail on JOB_DONE left out of the fabric reset
eco-fourstate-selftest: eco-sources
	@mkdir -p $(ECO_CHECKS_BUILD); \
	FOURSTATE_BUILD=$(ECO_CHECKS_BUILD)/fourstate \
	$(ECO_FOURSTATE_RUN) tests/cases/job_done_fourstate_without_reset.patch \
	  > $(ECO_CHECKS_BUILD)/fourstate_job_done_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'INT_STATUS read .*X' $(ECO_CHECKS_BUILD)/fourstate_job_done_selftest.log; then \
	  echo "eco-fourstate-selftest PASS: unknown JOB_DONE found"; \
	else \
	  tail -20 $(ECO_CHECKS_BUILD)/fourstate_job_done_selftest.log; \
	  echo "eco-fourstate-selftest FAIL: exit status $$status, expected 1 with an unknown INT_STATUS read"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Floorplan, clock slew, views, hold classes, SLVT and SRAM offsets
# ----------------------------------------------------------------------------

eco-fpcheck-top:
	@$(ECO_MAKE) fpcheck-top-routed FPCHECK_SPARE_MAP=$(ECO_MAP)

# The used spare flops' clock pins are listed with their leaves
eco-clock-slew: eco-sources
	@$(ECO_MAKE) clock-slew CLOCK_SLEW_LEVELS=top CLOCK_SLEW_NAMED='$(subst /D,/CLK,$(ECO_ENDPOINTS))'

eco-view-check: eco-sources
	@$(ECO_MAKE) top-view-check

eco-hold-classes: eco-sources
	@$(ECO_MAKE) top-hold-classes HOLD_CLASSES_SDC=$(ECO_TOP_SDC)

eco-slvt-final:
	@$(ECO_MAKE) check-slvt-final SLVT_SPARE_MAP=$(ECO_MAP)

eco-sram-offset:
	@$(ECO_MAKE) sram-offset

# ----------------------------------------------------------------------------
# DRC on every window with a changed shape
# ----------------------------------------------------------------------------

# Sign-off's DRC checks a draw of the die's windows. The windows that hold a
# changed shape of the mask XOR must each be in the whole run's draw or in
# that of one of the further seeds below, each run with its own output
# folder, ECO_DRC_PARALLEL at a time. The seeds are those that the ECO
# layouts needed (run record R22): the fewest whose draws, with the whole
# run's, hold every such window.
ECO_DRC_SEEDS_1060 ?= 8 11 14
ECO_DRC_SEEDS_1250 ?= 2 3 6 9 16 22 31 32
ECO_DRC_SEEDS       = $(ECO_DRC_SEEDS_$(GRADE))
ECO_DRC_PARALLEL   ?= 4
ECO_DRC_THREADS    ?= 4
ECO_DRC_BUILD      := $(BUILD)/drc_seeds$(GRADE_SUFFIX)_eco
ECO_DRC_DEFAULT    := $(BUILD)/signoff/gpe_top$(GRADE_SUFFIX)_eco/drc

.PHONY: eco-drc-windows eco-drc-windows-selftest
eco-drc-windows:
	@mkdir -p $(ECO_DRC_BUILD) $(TOP_ECO_LOGS)
	@printf '%s\n' $(ECO_DRC_SEEDS) | xargs -P $(ECO_DRC_PARALLEL) -I{} sh -c \
	  'signoff run signoff/gpe_top$(GRADE_SUFFIX)_eco.toml --only drc --seed {} -j $(ECO_DRC_THREADS) \
	   --out $(ECO_DRC_BUILD)/seed{} > $(TOP_ECO_LOGS)/drc_seed{}.log 2>&1'; \
	status=0; \
	for seed in $(ECO_DRC_SEEDS); do \
	  if grep -q '^PASS  drc' $(TOP_ECO_LOGS)/drc_seed$$seed.log; then \
	    echo "eco drc seed $$seed: PASS"; \
	  else \
	    grep -E '^(FAIL|ERROR) ' $(TOP_ECO_LOGS)/drc_seed$$seed.log; echo "eco drc seed $$seed: FAIL"; status=1; \
	  fi; \
	done; \
	$(PYTHON) scripts/drc_windows.py --regions $(MASK_REGIONS) --def $(TOP_ECO_BUILD)/final.def \
	  --draw default=$(ECO_DRC_DEFAULT) $(foreach seed,$(ECO_DRC_SEEDS),seed$(seed)=$(ECO_DRC_BUILD)/seed$(seed)/drc) \
	  --report $(TOP_ECO_REPORTS)/drc_windows.txt || status=1; \
	exit $$status

# The script must pass a case whose changed windows are all drawn and name
# the one window left out of the other
eco-drc-windows-selftest:
	@rm -rf $(BUILD)/eco/drc_windows_selftest; mkdir -p $(BUILD)/eco/drc_windows_selftest
	@$(PYTHON) tests/cases/drc_windows_cases.py $(BUILD)/eco/drc_windows_selftest
	@cd $(BUILD)/eco/drc_windows_selftest && \
	$(PYTHON) $(ROOT)/scripts/drc_windows.py --regions covered.csv --def die.def --draw default=drc --report covered.txt > covered.log 2>&1; \
	covered=$$?; \
	$(PYTHON) $(ROOT)/scripts/drc_windows.py --regions uncovered.csv --def die.def --draw default=drc --report uncovered.txt > uncovered.log 2>&1; \
	uncovered=$$?; \
	if [ $$covered -eq 0 ] && [ $$uncovered -eq 1 ] && grep -q 'not drawn: 1: 1/0$$' uncovered.log; then \
	  echo "eco-drc-windows-selftest PASS: window 1/0 found undrawn, the drawn case passed"; \
	else \
	  cat covered.log uncovered.log; \
	  echo "eco-drc-windows-selftest FAIL: exit statuses $$covered and $$uncovered, expected 0 and 1 with window 1/0"; \
	  exit 1; \
	fi
