# ============================================================================
# checks.mk : project checks on the interrupt ECO's top
# ============================================================================

# The project's own sign-off checks on the ECO top of the grade, with the
# patched constraints and sources and the tile as released. Like the
# sign-off target, eco-checks first brings the ECO top and its views up to
# date, then runs every check and fails if any of them failed. Each check
# alone reads what the ECO layout left, so a missing file fails it.
ECO_CHECKS_BUILD := $(BUILD)/checks$(GRADE_SUFFIX)_eco
ECO_SDC_DIR      := $(ECO_SRC)/constraints
ECO_FROZEN_DEF   := $(TOP_BUILD)/final.def
ECO_NEW_PINS     := irq
ECO_TOP_FILES    := final.odb final.def final.v final_SS.spef final_TT.spef final_FF.spef final.gds \
                    views/gpe_top.lef views/gpe_top_SS.lib views/gpe_top_FF.lib

# Chain 32 (fclk) takes the six new flops ahead of scan_out[32]: 388 + 6.
ECO_SCAN_CHAIN_32 := 394

# The frozen check targets, pointed at the ECO top
ECO_MAKE = $(MAKE) --no-print-directory CHECK_TOP_BUILD=$(TOP_ECO_BUILD) \
  CHECK_TOP_REPORTS=$(TOP_ECO_REPORTS) CHECK_TOP_LOGS=$(TOP_ECO_LOGS) \
  CHECK_SDC_DIR=$(ECO_SDC_DIR) CHECKS_BUILD=$(ECO_CHECKS_BUILD)

# The patched constraints name irq, which a top without the ECO lacks. The
# timer only warns on such a name, so the logs are searched for it.
# $(call eco_sta_unmatched,LOG)
eco_sta_unmatched = ! grep -E '^Warning [0-9]+: .* not found\.$$' $(1) \
  || { echo "unmatched constraints in $(1): FAIL"; exit 1; }

ECO_CHECKS := eco-top-files eco-flat-timing eco-scan-top eco-fourstate eco-fourstate-irq-selftest \
              eco-fourstate-gate-selftest eco-fpcheck-top eco-clock-slew eco-view-check \
              eco-hold-classes eco-slvt-final

.PHONY: eco-checks $(ECO_CHECKS)

eco-checks: eco-sources eco-top eco-views
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "eco check $$check: FAIL"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-checks $(GRADE): FAIL"; exit 1; fi; \
	echo "eco-checks $(GRADE): PASS"

# ----------------------------------------------------------------------------
# Files of the ECO top
# ----------------------------------------------------------------------------

eco-top-files:
	@missing=0; \
	for file in $(addprefix $(TOP_ECO_BUILD)/,$(ECO_TOP_FILES)) $(ECO_FROZEN_DEF); do \
	  [ -s $$file ] || { echo "eco files: $$file missing or empty"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "eco files: FAIL"; exit 1; fi; \
	echo "eco files: PASS, $(words $(ECO_TOP_FILES)) files in $(TOP_ECO_BUILD)"

# ----------------------------------------------------------------------------
# Flat timing, both modes at SS and FF
# ----------------------------------------------------------------------------

eco-flat-timing: eco-sources
	@$(ECO_MAKE) top-flat-timing; status=$$?; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    ( $(call eco_sta_unmatched,$(TOP_ECO_LOGS)/flat_timing_$${mode}_$$corner.log) ) || status=1; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift through the routed netlist
# ----------------------------------------------------------------------------

ECO_SCAN_BUILD := $(ECO_CHECKS_BUILD)/scan

eco-scan-top:
	@$(MAKE) --no-print-directory scan-top SCAN_BUILD=$(ECO_SCAN_BUILD) SCAN_TOP_NETLIST=$(TOP_ECO_BUILD)/final.v; \
	status=$$?; \
	length=$$(sed -n 's/^trace chain 32: \([0-9]*\) flops.*/\1/p' $(ECO_SCAN_BUILD)/top/trace.log 2>/dev/null); \
	if [ "$$length" = "$(ECO_SCAN_CHAIN_32)" ]; then \
	  echo "eco scan: chain 32 has $$length flops"; \
	else \
	  echo "eco scan FAIL: chain 32 has $${length:-no traced} flops, expected $(ECO_SCAN_CHAIN_32)"; \
	  status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state simulation of the patched RTL
# ----------------------------------------------------------------------------

ECO_FOURSTATE_RUN := $(ECO_SRC)/tests/fourstate/run.sh

# The patched bench alone names irq in its verdict.
eco-fourstate: eco-sources
	@$(ECO_MAKE) fourstate FOURSTATE_RUN=$(ECO_FOURSTATE_RUN)
	@grep -q '^fourstate PASS: .*irq 0' $(ECO_CHECKS_BUILD)/fourstate/clean/sim.log \
	  || { echo "eco fourstate FAIL: the run did not check irq"; exit 1; }

# The run must fail on irq left out of the fabric reset
eco-fourstate-irq-selftest: eco-sources
	@mkdir -p $(ECO_CHECKS_BUILD); \
	FOURSTATE_BUILD=$(ECO_CHECKS_BUILD)/fourstate \
	$(ECO_FOURSTATE_RUN) tests/cases/fourstate_irq_without_reset.patch \
	  > $(ECO_CHECKS_BUILD)/fourstate_irq_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'irq is x' $(ECO_CHECKS_BUILD)/fourstate_irq_selftest.log; then \
	  echo "eco-fourstate-irq-selftest PASS: unknown irq found"; \
	else \
	  cat $(ECO_CHECKS_BUILD)/fourstate_irq_selftest.log; \
	  echo "eco-fourstate-irq-selftest FAIL: exit status $$status, expected 1 with irq unknown"; \
	  exit 1; \
	fi

eco-fourstate-gate-selftest: eco-sources
	@$(ECO_MAKE) fourstate-gate-selftest FOURSTATE_RUN=$(ECO_FOURSTATE_RUN)

# ----------------------------------------------------------------------------
# Floorplan against the frozen top
# ----------------------------------------------------------------------------

eco-fpcheck-top:
	@$(MAKE) --no-print-directory fpcheck-top FPCHECK_TOP_DEF=$(TOP_ECO_BUILD)/final.def \
	  FPCHECK_TOP_FLAGS='--frozen-def $(ECO_FROZEN_DEF) --new-pins $(ECO_NEW_PINS)'

# ----------------------------------------------------------------------------
# Clock slew of the top, both modes at SS and FF
# ----------------------------------------------------------------------------

eco-clock-slew: eco-sources
	@$(ECO_MAKE) clock-slew CLOCK_SLEW_LEVELS=top; status=$$?; \
	for corner in SS FF; do \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    ( $(call stage_unmatched,$(ECO_CHECKS_BUILD)/clock_slew/top_$${corner}_$$mode.log) ) || status=1; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Views read back against flat timing
# ----------------------------------------------------------------------------

# Besides the comparison, irq must be a port of the routed netlist, timed
# flat for setup and hold, and a pin of both views. Only the flat step is
# searched for unmatched names: the view step links the block alone, where
# the constraints on its synchronizers never match.
eco-view-check: eco-sources
	@$(ECO_MAKE) top-view-check; status=$$?; \
	for corner in SS FF; do \
	  ( $(call eco_sta_unmatched,$(TOP_ECO_LOGS)/view_check_flat_$$corner.log) ) || status=1; \
	  for pin in $(ECO_NEW_PINS); do \
	    flat=$(TOP_ECO_REPORTS)/view_check_flat_$$corner.txt; \
	    view=$(TOP_ECO_REPORTS)/view_check_view_$$corner.txt; \
	    if grep -q "^port $$pin output$$" $$flat 2>/dev/null \
	       && grep -qE "^slack $$corner $$pin -?[0-9.]+ -?[0-9.]+$$" $$flat \
	       && grep -q "^lef $$pin output$$" $$view 2>/dev/null \
	       && grep -q "^lib $$pin output$$" $$view; then \
	      echo "eco view check $$corner: $$pin timed flat and in both views"; \
	    else \
	      echo "eco view check $$corner FAIL: $$pin not a timed port of the netlist and a pin of both views"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hold buffers by class and SLVT share
# ----------------------------------------------------------------------------

eco-hold-classes: eco-sources
	@$(ECO_MAKE) top-hold-classes HOLD_CLASSES_SDC=$(ECO_TOP_SDC)
	@$(call stage_unmatched,$(TOP_ECO_LOGS)/hold_classes.log)

eco-slvt-final:
	@$(ECO_MAKE) check-slvt-final
