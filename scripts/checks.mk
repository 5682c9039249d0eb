# ============================================================================
# checks.mk : project checks that sign-off does not make
# ============================================================================

PYTHON          ?= python3
SLVT_NETLISTS   ?= $(TILE_BUILD)/synth.v $(TOP_BUILD)/synth.v

.PHONY: check-slvt check-slvt-final check-slvt-selftest

# SLVT share at each level
check-slvt:
	@status=0; \
	for netlist in $(SLVT_NETLISTS); do \
	  $(PYTHON) scripts/slvt_share.py $$netlist || status=1; \
	done; \
	exit $$status

# The same on the routed netlists, after the layout's threshold swaps. The
# spares that an ECO's mapping table names are logic cells of the top.
SLVT_SPARE_MAP ?= $(FPCHECK_SPARE_MAP)

check-slvt-final:
	@status=0; \
	$(PYTHON) scripts/slvt_share.py $(TILE_BUILD)/final.v || status=1; \
	$(PYTHON) scripts/slvt_share.py $(CHECK_TOP_BUILD)/final.v $(if $(SLVT_SPARE_MAP),--spare-map $(SLVT_SPARE_MAP)) \
	  || status=1; \
	exit $$status

# The script must fail on a netlist over the limit, and on one that is under
# it only if its spare cells are counted. With two RVT spares in use the
# second is under it (25%), and a table of spares that the netlist does not
# hold is refused.
check-slvt-selftest:
	@for netlist in tests/cases/slvt_over_limit.v tests/cases/slvt_spares.v; do \
	  $(PYTHON) scripts/slvt_share.py $$netlist; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "check-slvt-selftest PASS: $$netlist rejected"; \
	  else \
	    echo "check-slvt-selftest FAIL: $$netlist exit status $$status, expected 1"; \
	    exit 1; \
	  fi; \
	done
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) scripts/slvt_share.py tests/cases/slvt_spares.v --spare-map tests/cases/slvt_spare_map.csv \
	  > $(CHECKS_BUILD)/slvt_spare_map.log; \
	status=$$?; \
	cat $(CHECKS_BUILD)/slvt_spare_map.log; \
	if [ $$status -eq 0 ] && grep -q '^SLVT PASS share 25.00 %' $(CHECKS_BUILD)/slvt_spare_map.log; then \
	  echo "check-slvt-selftest PASS: used spares counted as logic cells"; \
	else \
	  echo "check-slvt-selftest FAIL: expected 25.00 % with the two used spares"; \
	  exit 1; \
	fi
	@$(PYTHON) scripts/slvt_share.py tests/cases/slvt_spares.v --spare-map tests/cases/fpcheck_top_spare_map.csv; \
	status=$$?; \
	if [ $$status -eq 2 ]; then \
	  echo "check-slvt-selftest PASS: table of absent spares refused"; \
	else \
	  echo "check-slvt-selftest FAIL: exit status $$status, expected 2"; \
	  exit 1; \
	fi

# ============================================================================
# Floorplan check and four-state simulation
# ============================================================================

CHECKS_BUILD        := $(BUILD)/checks$(GRADE_SUFFIX)
FPCHECK_KIT_LEFS     = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
FPCHECK_TILE_PLAN   ?= $(TILE_BUILD)/1_floorplan.def
FPCHECK_TILE_LEF    ?= $(TOP_TILE_LEF)
FPCHECK_TILE_PINS   ?= flow/pins/gpe_tile$(GRADE_SUFFIX).csv
FPCHECK_TOP_PINS    ?= $(TOP_PIN_TABLE)
FPCHECK_TILE_SPARES ?= flow/spares/gpe_tile$(GRADE_SUFFIX).csv
FPCHECK_TOP_SPARES  ?= flow/spares/gpe_top$(GRADE_SUFFIX).csv

# The spares are placed in the tile's detailed placement and at the end of
# the top's scan stitch, so the checks read no earlier stage.
FPCHECK_TILE_DEF    ?= $(TILE_BUILD)/7_detail_place.def
FPCHECK_TOP_DEF     ?= $(TOP_BUILD)/6_scan_stitch.def

.PHONY: fpcheck-tile fpcheck-top fpcheck-selftest fourstate fourstate-selftest \
        fourstate-gate-selftest fourstate-irq-selftest fourstate-job-done-selftest

# A metal-only ECO of the routed top names its used spares in a mapping
# table, which holds them to their nets in place of the tie and open-output
# items. The placed top is checked without it.
FPCHECK_SPARE_MAP   ?=

# The checks read what the flow left and build nothing: a missing DEF fails.
# After routing, the same checks on the final layouts
.PHONY: fpcheck-tile-routed fpcheck-top-routed
fpcheck-tile-routed:
	@$(MAKE) --no-print-directory fpcheck-tile FPCHECK_TILE_DEF=$(TILE_BUILD)/final.def FPCHECK_TILE_ROUTED=--routed

fpcheck-top-routed:
	@$(MAKE) --no-print-directory fpcheck-top FPCHECK_TOP_DEF=$(CHECK_TOP_BUILD)/final.def \
	  FPCHECK_TOP_ROUTED='$(if $(FPCHECK_SPARE_MAP),--spare-map $(FPCHECK_SPARE_MAP))'

fpcheck-tile:
	@$(PYTHON) scripts/fp_check.py tile \
	  --floorplan-def $(FPCHECK_TILE_PLAN) \
	  --placed-def    $(FPCHECK_TILE_DEF) \
	  --lef           $(FPCHECK_KIT_LEFS) \
	  --flow          $(wildcard flow/tile/*.tcl) \
	  --slice-map     flow/tile/slice_map.csv \
	  --slice-figure  scripts/slice_figure.py \
	  --pin-table     $(FPCHECK_TILE_PINS) \
	  --spare-plan    $(FPCHECK_TILE_SPARES) $(FPCHECK_TILE_ROUTED)

fpcheck-top:
	@$(PYTHON) scripts/fp_check.py top \
	  --placed-def $(FPCHECK_TOP_DEF) \
	  --lef        $(FPCHECK_KIT_LEFS) $(FPCHECK_TILE_LEF) \
	  --flow       $(wildcard flow/top/*.tcl) \
	  --pin-table  $(FPCHECK_TOP_PINS) \
	  --spare-plan $(FPCHECK_TOP_SPARES) $(FPCHECK_TOP_ROUTED)

# Every item must fail once on a bad input, and the good inputs must pass
fpcheck-selftest:
	@$(PYTHON) scripts/fp_check.py selftest \
	  --cases tests/cases/fpcheck_cases.txt \
	  --lef   $(FPCHECK_KIT_LEFS) \
	  --build $(CHECKS_BUILD)/fpcheck_selftest

FOURSTATE_BUILD := $(CHECKS_BUILD)/fourstate
FOURSTATE_RUN   ?= tests/fourstate/run.sh

# No control output unknown after reset, every clock gate open in reset
fourstate:
	@FOURSTATE_BUILD=$(FOURSTATE_BUILD) $(FOURSTATE_RUN)

# The run must fail on an output register left out of reset
fourstate-selftest:
	@mkdir -p $(CHECKS_BUILD); \
	FOURSTATE_BUILD=$(FOURSTATE_BUILD) \
	$(FOURSTATE_RUN) tests/cases/fourstate_tlast_without_reset.patch \
	  > $(CHECKS_BUILD)/fourstate_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'm_axis_tlast is x' $(CHECKS_BUILD)/fourstate_selftest.log; then \
	  echo "fourstate-selftest PASS: unknown m_axis_tlast found"; \
	else \
	  cat $(CHECKS_BUILD)/fourstate_selftest.log; \
	  echo "fourstate-selftest FAIL: exit status $$status, expected 1 with m_axis_tlast unknown"; \
	  exit 1; \
	fi

# The run must fail on a clock gate without its reset override
fourstate-gate-selftest:
	@mkdir -p $(CHECKS_BUILD); \
	FOURSTATE_BUILD=$(FOURSTATE_BUILD) \
	$(FOURSTATE_RUN) tests/cases/fourstate_carry_gate_without_override.patch \
	  > $(CHECKS_BUILD)/fourstate_gate_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'clock gate dut.u_exchange.u_carry_gate.u_icg closed in reset' \
	     $(CHECKS_BUILD)/fourstate_gate_selftest.log; then \
	  echo "fourstate-gate-selftest PASS: closed u_carry_gate found in reset"; \
	else \
	  cat $(CHECKS_BUILD)/fourstate_gate_selftest.log; \
	  echo "fourstate-gate-selftest FAIL: exit status $$status, expected 1 with u_carry_gate closed in reset"; \
	  exit 1; \
	fi

# The run must fail on irq left out of the fabric reset
fourstate-irq-selftest:
	@mkdir -p $(CHECKS_BUILD); \
	FOURSTATE_BUILD=$(FOURSTATE_BUILD) \
	$(FOURSTATE_RUN) tests/cases/fourstate_irq_without_reset.patch \
	  > $(CHECKS_BUILD)/fourstate_irq_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'irq is x' $(CHECKS_BUILD)/fourstate_irq_selftest.log; then \
	  echo "fourstate-irq-selftest PASS: unknown irq found"; \
	else \
	  cat $(CHECKS_BUILD)/fourstate_irq_selftest.log; \
	  echo "fourstate-irq-selftest FAIL: exit status $$status, expected 1 with irq unknown"; \
	  exit 1; \
	fi

# The run must fail on JOB_DONE left out of the fabric reset
fourstate-job-done-selftest:
	@mkdir -p $(CHECKS_BUILD); \
	FOURSTATE_BUILD=$(FOURSTATE_BUILD) \
	$(FOURSTATE_RUN) tests/cases/job_done_fourstate_without_reset.patch \
	  > $(CHECKS_BUILD)/fourstate_job_done_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'INT_STATUS read .*X' $(CHECKS_BUILD)/fourstate_job_done_selftest.log; then \
	  echo "fourstate-job-done-selftest PASS: unknown JOB_DONE found"; \
	else \
	  tail -20 $(CHECKS_BUILD)/fourstate_job_done_selftest.log; \
	  echo "fourstate-job-done-selftest FAIL: exit status $$status, expected 1 with an unknown INT_STATUS read"; \
	  exit 1; \
	fi

# ============================================================================
# Scan shift simulation
# ============================================================================

SCAN_BUILD         ?= $(BUILD)/scan$(GRADE_SUFFIX)
SCAN_TILE_NETLIST  ?= $(TILE_BUILD)/6_scan_stitch.v
SCAN_TOP_NETLIST   ?= $(TOP_BUILD)/6_scan_stitch.v
SCAN_SRAM_MODELS   := sim/fakeram_256x64.v sim/fakeram7_256x32.v
SCAN_RUN           := SCAN_BUILD=$(SCAN_BUILD) tests/scan/run.sh

.PHONY: scan-tile scan-top scan-selftest

# Chain lengths, chain 0 first, which the traced chains must keep: the
# tile's four of release 1.2, and the top's 33 with chain 32 on fclk, as
# traced in run R24 on the repaired control logic (both grades alike).
SCAN_TILE_LENGTHS := 566 567 566 567
SCAN_TOP_LENGTHS  ?= 716 717 716 717 716 717 716 716 716 717 716 716 716 717 716 716 \
                     716 717 716 716 716 717 716 716 716 717 716 716 716 717 716 716 397
SCAN_TOP_RELEASE  ?= run R24

# A metal-only ECO that stitches used spares into the top's chains gives
# their mapping table here, with its own lengths and release above. Spare
# flops that the table does not list must stay off the chains.
SCAN_TOP_SPARE_MAP ?=

# $(call scan_lengths,NAME,EXPECTED LENGTHS,RELEASE)
scan_lengths = traced=$$(sed -n 's/^trace chain *[0-9]*: \([0-9]*\) flops.*/\1/p' $(SCAN_BUILD)/$(1)/trace.log 2>/dev/null | tr '\n' ' '); \
  if [ "$$(echo $$traced)" = "$(strip $(2))" ]; then \
    echo "scan lengths PASS ($(1)): $(words $(2)) chains as in $(strip $(3))"; \
  else \
    echo "scan lengths FAIL ($(1)): traced $${traced:-nothing}, expected $(strip $(2))"; \
    exit 1; \
  fi

scan-tile:
	@SCAN_NAME=tile $(SCAN_RUN) $(SCAN_TILE_NETLIST) gpe_tile 4
	@$(call scan_lengths,tile,$(SCAN_TILE_LENGTHS),release 1.2)

# The tile's netlist supplies the body of every tile instance
scan-top:
	@SCAN_NAME=top SCAN_SPARE_MAP='$(SCAN_TOP_SPARE_MAP)' $(SCAN_RUN) $(SCAN_TOP_NETLIST) gpe_top 33 \
	  $(SCAN_TILE_NETLIST) $(SCAN_SRAM_MODELS)
	@$(call scan_lengths,top,$(SCAN_TOP_LENGTHS),$(SCAN_TOP_RELEASE))

# The run must fail on a moved scan input, on a spare flop in a chain, on a
# truncated netlist and on a scan_en change inside its settling time. A spare
# flop that a mapping table lists as used shifts as a chain flop, one that it
# does not list still fails, and a table of spares that the netlist lacks is
# refused.
scan-selftest:
	@mkdir -p $(SCAN_BUILD)/cases
	@python3 tests/cases/scan_spare_on_chain.py $(SCAN_TILE_NETLIST) $(SCAN_BUILD)/cases/tile_spare_on_chain.v
	@SCAN_NAME=tile_spare_on_chain $(SCAN_RUN) $(SCAN_BUILD)/cases/tile_spare_on_chain.v gpe_tile 4 \
	  > $(SCAN_BUILD)/cases/tile_spare_on_chain.log 2>&1; \
	status=$$?; \
	log=$(SCAN_BUILD)/cases/tile_spare_on_chain.log; \
	if [ $$status -eq 1 ] \
	   && grep -q '^trace chain  1: .* is driven by spare spare_t99_sdff0' $$log \
	   && [ $$(grep -c 'chain  [023]  length .* PASS' $$log) -eq 6 ]; then \
	  echo "scan-selftest PASS: spare flop in chain 1 found"; \
	else \
	  cat $$log; \
	  echo "scan-selftest FAIL: exit status $$status, expected 1 with chain 1 alone failing"; \
	  exit 1; \
	fi
	@python3 tests/cases/scan_spare_stitched.py $(SCAN_TILE_NETLIST) $(SCAN_BUILD)/cases/tile_spare_stitched.v
	@SCAN_NAME=tile_spare_stitched SCAN_SPARE_MAP=tests/cases/scan_spare_map.csv \
	  $(SCAN_RUN) $(SCAN_BUILD)/cases/tile_spare_stitched.v gpe_tile 4 \
	  > $(SCAN_BUILD)/cases/tile_spare_stitched.log 2>&1; \
	status=$$?; \
	log=$(SCAN_BUILD)/cases/tile_spare_stitched.log; \
	if [ $$status -eq 1 ] \
	   && grep -q "^trace chain  1: $$(( $(word 2,$(SCAN_TILE_LENGTHS)) + 1 )) flops" $$log \
	   && grep -q '^trace chain  2: .* is driven by spare spare_t98_sdff0' $$log \
	   && grep -q '^trace spare map: .*, used spares 1, scan flops among them 1: spare_t99_sdff0 on chain 1$$' $$log \
	   && [ $$(grep -c 'chain  [013]  length .* PASS' $$log) -eq 6 ]; then \
	  echo "scan-selftest PASS: listed spare flop shifted in chain 1, unlisted one found in chain 2"; \
	else \
	  cat $$log; \
	  echo "scan-selftest FAIL: exit status $$status, expected 1 with chain 2 alone failing"; \
	  exit 1; \
	fi
	@SCAN_NAME=tile_spare_map_absent SCAN_SPARE_MAP=tests/cases/fpcheck_top_spare_map.csv \
	  $(SCAN_RUN) $(SCAN_TILE_NETLIST) gpe_tile 4 > $(SCAN_BUILD)/cases/tile_spare_map_absent.log 2>&1; \
	status=$$?; \
	log=$(SCAN_BUILD)/cases/tile_spare_map_absent.log; \
	if [ $$status -eq 1 ] && grep -q '^scan: .* is not in gpe_tile' $$log; then \
	  echo "scan-selftest PASS: table of spares that the tile lacks refused"; \
	else \
	  cat $$log; \
	  echo "scan-selftest FAIL: exit status $$status, expected 1 with the spare map refused"; \
	  exit 1; \
	fi
	@python3 tests/cases/scan_si_moved.py $(SCAN_TILE_NETLIST) $(SCAN_BUILD)/cases/tile_si_moved.v
	@SCAN_NAME=tile_si_moved $(SCAN_RUN) $(SCAN_BUILD)/cases/tile_si_moved.v gpe_tile 4 \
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
	@SCAN_NAME=tile_truncated $(SCAN_RUN) $(SCAN_BUILD)/cases/tile_truncated.v gpe_tile 4 \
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
	@cp tests/scan/scan_tb.sv $(SCAN_BUILD)/cases/scan_tb_late.sv
	@patch -s $(SCAN_BUILD)/cases/scan_tb_late.sv < tests/cases/scan_en_late.patch
	@SCAN_NAME=tile_scan_en_late SCAN_BENCH=$(SCAN_BUILD)/cases/scan_tb_late.sv \
	  $(SCAN_RUN) $(SCAN_TILE_NETLIST) gpe_tile 4 > $(SCAN_BUILD)/cases/tile_scan_en_late.log 2>&1; \
	status=$$?; \
	log=$(SCAN_BUILD)/cases/tile_scan_en_late.log; \
	if [ $$status -eq 1 ] \
	   && [ $$(grep -c 'scan_en FAIL: clk rises 1.000 ns' $$log) -eq 4 ] \
	   && [ $$(grep -c 'scan_en FAIL: fclk rises 1.000 ns' $$log) -eq 4 ] \
	   && [ $$(grep -c 'chain  [0-3]  length .* PASS' $$log) -eq 8 ]; then \
	  echo "scan-selftest PASS: clock edges 1 ns after scan_en changed found"; \
	else \
	  cat $$log; \
	  echo "scan-selftest FAIL: exit status $$status, expected 1 with early clk and fclk edges alone"; \
	  exit 1; \
	fi

# ============================================================================
# Scan inputs in the functional mode
# ============================================================================

SCAN_NOISE_BUILD := $(abspath $(CHECKS_BUILD))/scan_noise_selftest

.PHONY: scan-noise-selftest

# The bench must fail in its scan_noise run alone on RTL that lets scan_in
# reach the input stream. The sign-off command runs on a patched copy.
scan-noise-selftest:
	@rm -rf $(SCAN_NOISE_BUILD)
	@mkdir -p $(SCAN_NOISE_BUILD)/copy
	@tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(SCAN_NOISE_BUILD)/copy
	@patch -s -p1 -d $(SCAN_NOISE_BUILD)/copy < tests/cases/scan_noise_into_stream.patch
	@cd $(SCAN_NOISE_BUILD)/copy && signoff run signoff/gpe_top.toml --only design,bench -v -j 4 \
	  --out $(SCAN_NOISE_BUILD)/signoff > $(SCAN_NOISE_BUILD)/signoff.log 2>&1; \
	status=$$?; \
	log=$(SCAN_NOISE_BUILD)/signoff.log; \
	if [ $$status -eq 1 ] \
	   && grep -q '^ *fail run/test=scan_noise' $$log \
	   && [ $$(grep -c '^ *fail run/' $$log) -eq 1 ] \
	   && [ $$(grep -c '^ *pass run/' $$log) -eq 11 ]; then \
	  echo "scan-noise-selftest PASS: scan_noise run alone failed"; \
	else \
	  cat $$log; \
	  echo "scan-noise-selftest FAIL: exit status $$status, expected 1 with the scan_noise run alone failing"; \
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

# ============================================================================
# Views of the top read back against flat timing
# ============================================================================

VIEW_CHECK_SELFTEST := $(CHECKS_BUILD)/view_check_selftest

.PHONY: top-view-check-selftest

# The check must fail on an SS view with the pin m_axis_tvalid removed and
# the setup of s_axis_tvalid made 30 ps optimistic. It reads the flat SS
# report of make top-view-check and builds nothing.
top-view-check-selftest:
	@rm -rf $(VIEW_CHECK_SELFTEST); mkdir -p $(VIEW_CHECK_SELFTEST)
	@test -s $(CHECK_TOP_REPORTS)/view_check_flat_SS.txt \
	  || { echo "top-view-check-selftest FAIL: no $(CHECK_TOP_REPORTS)/view_check_flat_SS.txt, run make top-view-check"; exit 1; }
	@cp $(CHECK_TOP_REPORTS)/view_check_flat_SS.txt $(VIEW_CHECK_SELFTEST)/
	@$(PYTHON) tests/cases/view_check_bad_view.py $(CHECK_TOP_BUILD)/views/gpe_top_SS.lib $(VIEW_CHECK_SELFTEST)/gpe_top_SS.lib
	@$(call view_check_view,SS,$(VIEW_CHECK_SELFTEST)/gpe_top_SS.lib,$(VIEW_CHECK_SELFTEST),$(VIEW_CHECK_SELFTEST)/view_SS.log)
	@env STAGE_REPORTS=$(VIEW_CHECK_SELFTEST) VIEW_CHECK_STEP=compare VIEW_CHECK_CORNERS=SS \
	  VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) \
	  $(STA) -no_init -no_splash -exit $(TOP_FLOW)/view_check.tcl > $(VIEW_CHECK_SELFTEST)/compare.log 2>&1; \
	status=$$?; \
	log=$(VIEW_CHECK_SELFTEST)/compare.log; \
	if [ $$status -eq 1 ] \
	   && grep -q '^  SS m_axis_tvalid: missing from the Liberty view' $$log \
	   && grep -qE '^  SS s_axis_tvalid: setup slack .* optimistic by (29|30|31)\.[0-9] ps' $$log; then \
	  echo "top-view-check-selftest PASS: lost pin and optimistic setup found"; \
	else \
	  cat $$log; \
	  echo "top-view-check-selftest FAIL: exit status $$status, expected 1 with m_axis_tvalid and s_axis_tvalid named"; \
	  exit 1; \
	fi

# ============================================================================
# Clock slew on the final layouts
# ============================================================================

# Every pin of the clock trees of both levels, at SS and FF in both modes,
# one session each: the clock ports, buffer and gate inputs and outputs,
# tile and SRAM clock pins and register clock pins. Any pin over
# CLOCK_SLEW_LIMIT ps fails, as does a class with no pin.
CLOCK_SLEW_LIMIT  ?= 60
CLOCK_SLEW_DIR    := $(CHECKS_BUILD)/clock_slew
CLOCK_SLEW_MODES  := func shift
CLOCK_SLEW_LEVELS ?= tile top
CLOCK_SLEW_NAMED  ?=
CLOCK_SLEW_LIBS_tile_SS = $(LIBS_SS)
CLOCK_SLEW_LIBS_tile_FF = $(LIBS_FF)
CLOCK_SLEW_LIBS_top_SS  = $(TOP_LIBS)
CLOCK_SLEW_LIBS_top_FF  = $(TOP_VIEW_LIBS_FF)
CLOCK_SLEW_DB_tile      = $(TILE_BUILD)/final.odb
CLOCK_SLEW_DB_top       = $(CHECK_TOP_BUILD)/final.odb
CLOCK_SLEW_SPEF_tile    = $(TILE_BUILD)/final
CLOCK_SLEW_SPEF_top     = $(CHECK_TOP_BUILD)/final
CLOCK_SLEW_CLASSES_tile = tree_input tree_output register
CLOCK_SLEW_CLASSES_top  = tree_input tree_output tile sram register

# $(call clock_slew_run,LEVEL,CORNER,MODE,DATABASE,REPORT,LOG)
clock_slew_run = $(call stage_run,flow/common/clock_slew.tcl,$(6), \
  $(call kit_vars,$(CLOCK_SLEW_LIBS_$(1)_$(2)),) STAGE_IN='$(4)' \
  STAGE_SDC='$(CHECK_SDC_DIR)/gpe_$(1)$(GRADE_SUFFIX)_$(3).sdc' SLEW_SPEF='$(CLOCK_SLEW_SPEF_$(1))_$(2).spef' \
  SLEW_LABEL='gpe_$(1)$(GRADE_SUFFIX) $(2) $(3)' SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
  SLEW_CLASSES='$(CLOCK_SLEW_CLASSES_$(1))' SLEW_REPORT='$(5)' SLEW_NAMED='$(CLOCK_SLEW_NAMED)')

.PHONY: clock-slew clock-slew-one clock-slew-selftest
clock-slew:
	@mkdir -p $(CLOCK_SLEW_DIR); rm -f $(CLOCK_SLEW_DIR)/*.txt; status=0; \
	for level in $(CLOCK_SLEW_LEVELS); do \
	  for corner in SS FF; do \
	    for mode in $(CLOCK_SLEW_MODES); do \
	      $(MAKE) --no-print-directory clock-slew-one LEVEL=$$level CORNER=$$corner MODE=$$mode || status=1; \
	    done; \
	  done; \
	done; \
	cat $(CLOCK_SLEW_DIR)/*.txt > $(CLOCK_SLEW_DIR)/summary.rpt; \
	if [ $$status -ne 0 ]; then echo "clock-slew: FAIL"; exit 1; fi; \
	echo "clock-slew: PASS, every clock pin within $(CLOCK_SLEW_LIMIT) ps"

clock-slew-one:
	@$(call clock_slew_run,$(LEVEL),$(CORNER),$(MODE),$(CLOCK_SLEW_DB_$(LEVEL)),$(CLOCK_SLEW_DIR)/$(LEVEL)_$(CORNER)_$(MODE).txt,$(CLOCK_SLEW_DIR)/$(LEVEL)_$(CORNER)_$(MODE).log) \
	  || { cat $(CLOCK_SLEW_DIR)/$(LEVEL)_$(CORNER)_$(MODE).txt 2>/dev/null; exit 1; }
	@cat $(CLOCK_SLEW_DIR)/$(LEVEL)_$(CORNER)_$(MODE).txt

# The check must fail on a copy of the final tile whose clock buffer with
# the most register clock pins is changed to HB1xp67, with that buffer's
# output the worst buffer pin.
# The copy keeps the routed wires, so the final parasitics are read with it.
CLOCK_SLEW_SELFTEST := $(CLOCK_SLEW_DIR)/selftest

clock-slew-selftest:
	@rm -rf $(CLOCK_SLEW_SELFTEST); mkdir -p $(CLOCK_SLEW_SELFTEST)
	@$(call stage_run,tests/cases/clock_slew_weak_buffer.tcl,$(CLOCK_SLEW_SELFTEST)/weak.log, \
	  $(call kit_vars,$(LIBS_SS),) STAGE_IN='$(CLOCK_SLEW_DB_tile)' WEAK_OUT='$(CLOCK_SLEW_SELFTEST)/weak.odb')
	@grep '^weak buffer:' $(CLOCK_SLEW_SELFTEST)/weak.log
	@( $(call clock_slew_run,tile,SS,func,$(CLOCK_SLEW_SELFTEST)/weak.odb,$(CLOCK_SLEW_SELFTEST)/tile_SS_func.txt,$(CLOCK_SLEW_SELFTEST)/tile_SS_func.log) ) > /dev/null; \
	status=$$?; \
	report=$(CLOCK_SLEW_SELFTEST)/tile_SS_func.txt; \
	buffer=$$(sed -n 's/^weak buffer: \([^ ]*\) .*/\1/p' $(CLOCK_SLEW_SELFTEST)/weak.log); \
	cat $$report; \
	if [ $$status -ne 0 ] && [ -n "$$buffer" ] \
	   && grep -q ' register .* FAIL ' $$report \
	   && grep -q " tree_output .* FAIL  $$buffer/Y" $$report; then \
	  echo "clock-slew-selftest PASS: register clock pins behind the weak $$buffer over $(CLOCK_SLEW_LIMIT) ps"; \
	else \
	  echo "clock-slew-selftest FAIL: exit status $$status, expected register clock pins over $(CLOCK_SLEW_LIMIT) ps"; \
	  exit 1; \
	fi

# ============================================================================
# SRAM clock offsets of the final top
# ============================================================================

# Every SRAM clock pin 80 to 100 ps ahead of its lane's tile registers at
# SS, and at least 40 ps at FF, as the final report of the top gives them
SRAM_OFFSET_REPORT ?= $(CHECK_TOP_REPORTS)/final_sram_offsets.txt
SRAM_OFFSET_CHECK   = $(PYTHON) scripts/sram_offset.py --count 16 --ss-window 80 100 --ff-least 40

.PHONY: sram-offset sram-offset-selftest
sram-offset:
	@$(SRAM_OFFSET_CHECK) $(SRAM_OFFSET_REPORT)

# The check must fail on a report with one pin 101.3 ps early at SS and
# another 38.5 ps at FF, naming both, and on a report cut after ten lines
sram-offset-selftest:
	@mkdir -p $(CHECKS_BUILD)/sram_offset_selftest
	@$(SRAM_OFFSET_CHECK) tests/cases/sram_offsets_out_of_window.txt > $(CHECKS_BUILD)/sram_offset_selftest/window.log; \
	status=$$?; \
	log=$(CHECKS_BUILD)/sram_offset_selftest/window.log; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^  ' $$log) -eq 2 ] \
	   && grep -q 'u_lane\[4\].u_pair.u_sram: SS early by 101.3 ps' $$log \
	   && grep -q 'u_lane\[0\].u_prefix.u_sram: FF early by 38.5 ps' $$log; then \
	  echo "sram-offset-selftest PASS: both pins outside the window found"; \
	else \
	  cat $$log; \
	  echo "sram-offset-selftest FAIL: exit status $$status, expected 1 with two named pins"; \
	  exit 1; \
	fi
	@head -n 10 tests/cases/sram_offsets_out_of_window.txt > $(CHECKS_BUILD)/sram_offset_selftest/cut.txt
	@$(SRAM_OFFSET_CHECK) $(CHECKS_BUILD)/sram_offset_selftest/cut.txt > $(CHECKS_BUILD)/sram_offset_selftest/cut.log; \
	status=$$?; \
	log=$(CHECKS_BUILD)/sram_offset_selftest/cut.log; \
	if [ $$status -eq 1 ] && grep -q '9 SRAM clock pins reported, 16 expected' $$log; then \
	  echo "sram-offset-selftest PASS: cut report refused"; \
	else \
	  cat $$log; \
	  echo "sram-offset-selftest FAIL: exit status $$status, expected 1 with 9 pins of 16"; \
	  exit 1; \
	fi
