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

# ----------------------------------------------------------------------------
# New logic and the layout change
# ----------------------------------------------------------------------------

# The fan-in cones of the six new registers, of the kept read terms and of
# the irq port, cut at registers and ports, which keep their names.
ECO_REGISTERS := u_ahb_regs.int_enable* u_ahb_regs.batch_done$$* u_ahb_regs.irq$$*
ECO_KEPT_NETS := u_ahb_regs.interrupt_read*
ECO_PORTS     := irq

$(TOP_ECO_BUILD)/cones.tcl: $(TOP_ECO_BUILD)/synth.v scripts/eco_cones.py
	@$(PYTHON) scripts/eco_cones.py --netlist $< --lef $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF) \
	  --registers $(foreach name,$(ECO_REGISTERS),'$(name)') --nets $(foreach name,$(ECO_KEPT_NETS),'$(name)') --ports $(ECO_PORTS) --tcl $@

.PHONY: eco-top
eco-top: $(TOP_ECO_BUILD)/final.def $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/eco_cells.png

ECO_STAGE_VARS = $(call kit_vars,$(TOP_LIBS),$(TOP_LEFS)) STAGE_SDC='$(ECO_TOP_SDC)' \
                 STAGE_REPORTS='$(TOP_ECO_REPORTS)' $(TOP_CORNER_VARS)

$(eval $(call stamp_rule,$(TOP_ECO_STAMPS)/final.sha,scripts/frozen_start.py $(ECO_FROZEN_SUMS) flow/eco/$(ECO_NAME).tcl flow/common/stage.tcl $(TOP_FLOW)/corners.tcl $(TOP_STAMPS)/final.sha $(TOP_ECO_BUILD)/cones.tcl $(BUILD)/eco/src.sha $(TOP_CORNER_INPUTS),$(subst ',,$(ECO_STAGE_VARS))))

$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_STAMPS)/final.sha | $(TOP_BUILD)/final.odb
	@echo "eco: $(ECO_NAME) on the routed top"
	@$(PYTHON) scripts/frozen_start.py --sums $(ECO_FROZEN_SUMS) --key top$(GRADE_SUFFIX) --def $(TOP_BUILD)/final.def
	@start=$$(date +%s); \
	$(call stage_run,flow/eco/$(ECO_NAME).tcl,$(TOP_ECO_LOGS)/eco.log,$(ECO_STAGE_VARS) STAGE_IN='$(TOP_BUILD)/final.odb' STAGE_OUT='$@' ECO_CONES='$(TOP_ECO_BUILD)/cones.tcl' ECO_NAMES='$(TOP_ECO_REPORTS)/eco_names.txt'); \
	echo "eco $$(( $$(date +%s) - start )) s" > $(TOP_ECO_LOGS)/eco.runtime
	@grep '^eco:' $(TOP_ECO_LOGS)/eco.log

$(TOP_ECO_BUILD)/final.def $(TOP_ECO_BUILD)/final.v: $(TOP_ECO_BUILD)/final.odb ;

$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/final.def $(TOP_FLOW)/gds.py $(TOP_TILE_GDS)
	@echo "eco: GDS"
	@$(KLAYOUT) -zz -r $(TOP_FLOW)/gds.py \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF))" \
	  -rd def_file=$(abspath $<) \
	  -rd gds_files="$(abspath $(TOP_CELL_GDS) $(TOP_TILE_GDS))" \
	  -rd empty_cells='fakeram.*' \
	  -rd out_file=$(abspath $@) > $(TOP_ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(TOP_ECO_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_ECO_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Views of the ECO top
# ----------------------------------------------------------------------------

# As for the frozen top: each corner in its own session with its
# parasitics, from the patched constraints, which hold the irq budget.
TOP_ECO_VIEWS := $(TOP_ECO_BUILD)/views/gpe_top.lef $(TOP_ECO_BUILD)/views/gpe_top_SS.lib $(TOP_ECO_BUILD)/views/gpe_top_FF.lib

.PHONY: eco-views
eco-views: $(TOP_ECO_VIEWS)

$(TOP_ECO_BUILD)/views/gpe_top.lef: $(TOP_ECO_BUILD)/final.odb $(TOP_FLOW)/views.tcl
	@echo "eco: abstract"
	@$(call stage_run,$(TOP_FLOW)/views.tcl,$(TOP_ECO_LOGS)/views_lef.log,$(call kit_vars,$(TOP_LIBS),$(TOP_LEFS)) STAGE_IN='$<' VIEW_LEF='$@')

$(TOP_ECO_BUILD)/views/gpe_top_%.lib: $(TOP_ECO_BUILD)/final.odb $(TOP_FLOW)/views.tcl $(BUILD)/eco/src.sha
	@echo "eco: timing view $*"
	@$(call stage_run,$(TOP_FLOW)/views.tcl,$(TOP_ECO_LOGS)/views_$*.log,$(call kit_vars,$(TOP_VIEW_LIBS_$*),$(TOP_LEFS)) STAGE_SDC='$(ECO_TOP_SDC)' STAGE_REPORTS='$(TOP_ECO_REPORTS)' STAGE_IN='$<' GPE_TIMING_VIEWS=1 VIEW_LIB='$@' VIEW_CORNER='$*' VIEW_SPEF='$(TOP_ECO_BUILD)/final_$*.spef')

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

# The ECO starts from the frozen top's final DEF, which must be release
# 1.1's byte for byte: a different start means that the frozen flow
# changed. The checksums are those of the release 1.1 run.
ECO_FROZEN_SUMS := eco/$(ECO_NAME)/frozen_top.sha256

.PHONY: eco-frozen-check eco-frozen-check-selftest
eco-frozen-check: $(TOP_BUILD)/final.def
	@$(PYTHON) scripts/frozen_start.py --sums $(ECO_FROZEN_SUMS) --key top$(GRADE_SUFFIX) --def $<

# A start that differs in one byte must be refused
eco-frozen-check-selftest: $(TOP_BUILD)/final.def
	@mkdir -p $(BUILD)/eco/selftest
	@sed '0,/^DESIGN /s/^DESIGN .*/&\n# one changed line/' $< > $(BUILD)/eco/selftest/final$(GRADE_SUFFIX).def
	@$(PYTHON) scripts/frozen_start.py --sums $(ECO_FROZEN_SUMS) --key top$(GRADE_SUFFIX) \
	  --def $(BUILD)/eco/selftest/final$(GRADE_SUFFIX).def > $(BUILD)/eco/selftest/frozen.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^frozen start FAIL' $(BUILD)/eco/selftest/frozen.log; then \
	  echo "eco-frozen-check-selftest PASS: a changed start DEF was refused"; \
	else \
	  cat $(BUILD)/eco/selftest/frozen.log; \
	  echo "eco-frozen-check-selftest FAIL: exit status $$status, expected 1"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Picture of the new cells
# ----------------------------------------------------------------------------

$(TOP_ECO_BUILD)/eco_cells.png: $(TOP_ECO_BUILD)/final.def flow/eco/picture.tcl
	@echo "eco: picture of the new cells"
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF='$<' PICTURE='$@' PICTURE_NAMES='$(TOP_ECO_REPORTS)/eco_names.txt' \
	  $(call kit_vars,,$(TOP_LEFS)) \
	  $(OPENROAD) -gui -no_init -no_splash flow/eco/picture.tcl > $(TOP_ECO_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_ECO_LOGS)/picture.log; exit 1; }
include flow/eco/checks.mk
