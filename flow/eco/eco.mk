# ============================================================================
# eco.mk : interrupt ECO sources, synthesis and layout
# ============================================================================

# The frozen design (rtl/, tb/, tests/, constraints/) is never edited. The
# ECO's changes are patches in eco/interrupt/, applied in this order to a
# copy in the build folder, which both grades share.
ECO_NAME    := interrupt
ECO_PATCHES := $(addprefix eco/$(ECO_NAME)/,rtl.patch tb.patch tests.patch constraints.patch)
ECO_SRC     := $(BUILD)/eco/src
ECO_FROZEN  := $(sort $(wildcard rtl/*.sv tb/*.sv tests/scan/* tests/fourstate/* constraints/*.sdc))

.PHONY: eco-sources eco-sources-selftest

eco-sources: $(BUILD)/eco/src.sha

$(eval $(call stamp_rule,$(BUILD)/eco/inputs.sha,$(ECO_FROZEN) $(ECO_PATCHES) flow/eco/apply_patches.sh,))

$(BUILD)/eco/src.sha: $(BUILD)/eco/inputs.sha
	@echo "eco: patched sources"
	@flow/eco/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES)
	@cp $< $@

# A patch whose context no longer matches the frozen files must stop the
# build, not land with an offset or fuzz.
eco-sources-selftest:
	@mkdir -p $(BUILD)/eco/selftest
	@$(PYTHON) tests/cases/eco_patch_damaged.py eco/$(ECO_NAME)/rtl.patch $(BUILD)/eco/selftest/rtl.patch
	@flow/eco/apply_patches.sh $(BUILD)/eco/selftest/src $(BUILD)/eco/selftest/rtl.patch \
	  > $(BUILD)/eco/selftest/apply.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^eco patch FAIL' $(BUILD)/eco/selftest/apply.log; then \
	  echo "eco-sources-selftest PASS: the damaged patch was refused"; \
	else \
	  cat $(BUILD)/eco/selftest/apply.log; \
	  echo "eco-sources-selftest FAIL: exit status $$status, expected a refused patch"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same script, libraries and tile views as the frozen top. The netlist
# is what the ECO's added logic is taken from, and what the sign-off
# equivalence proves the ECO layout against.
TOP_ECO_BUILD   := $(BUILD)/top$(GRADE_SUFFIX)_eco
TOP_ECO_STAMPS  := $(TOP_ECO_BUILD)/stamps
TOP_ECO_LOGS    := $(TOP_ECO_BUILD)/logs
TOP_ECO_REPORTS := $(TOP_ECO_BUILD)/reports
ECO_RTL          = $(ECO_SRC)/rtl/gpe_pkg.sv $(filter-out $(ECO_SRC)/rtl/gpe_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_TOP_SDC     := $(ECO_SRC)/constraints/gpe_top$(GRADE_SUFFIX)_flow.sdc

.PHONY: eco-synth
eco-synth: $(TOP_ECO_BUILD)/synth.v

$(eval $(call stamp_rule,$(TOP_ECO_STAMPS)/synth.sha,tools/synth_top.tcl $(BUILD)/eco/src.sha $(TOP_TILE_LEF) $(TOP_TILE_LIB),$(TOP_SYNTH_LIBS) $(TOP_SYNTH_MACRO_LIBS) $(GRADE)))

$(TOP_ECO_BUILD)/synth.v: $(TOP_ECO_STAMPS)/synth.sha
	@echo "eco: synthesis of the patched RTL"
	@export SYNTH_LEFS='$(TOP_SYNTH_LEFS)' SYNTH_BLACK_BOXES='gpe_tile'; \
	$(call synth_run,tools/synth_top.tcl,$(TOP_ECO_LOGS)/synth.log,$(TOP_TOP),$(ECO_RTL),$(ECO_TOP_SDC),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_MACRO_LIBS),$(TOP_ECO_BUILD)/synth)
	@cp $(TOP_ECO_BUILD)/synth/netlist.v $@
