# ============================================================================
# eco.mk : job-done ECO sources, synthesis and frozen start
# ============================================================================

# Release 1.3's sources (rtl/, tb/, tests/, constraints/) are never edited.
# The ECO's changes are patches in eco/job_done/, applied in this order to a
# copy in the build folder, which both grades share.
ECO_NAME    := job_done
ECO_DIR     := eco/$(ECO_NAME)
ECO_PATCHES := $(wildcard $(addprefix $(ECO_DIR)/,rtl.patch tb.patch tests.patch constraints.patch))
ECO_SRC     := $(BUILD)/eco/src
ECO_BASE    := $(sort $(filter-out %__pycache__,$(wildcard rtl/*.sv tb/*.sv tests/scan/* tests/fourstate/* constraints/*.sdc)))

.PHONY: eco-sources eco-sources-selftest

eco-sources: $(BUILD)/eco/src.sha

$(eval $(call stamp_rule,$(BUILD)/eco/inputs.sha,$(ECO_BASE) $(ECO_PATCHES) flow/eco/apply_patches.sh,))

$(BUILD)/eco/src.sha: $(BUILD)/eco/inputs.sha
	@echo "eco: patched sources"
	@flow/eco/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES)
	@cp $< $@

# A patch whose context no longer matches release 1.3's files must stop
# the build, not land with an offset or fuzz.
eco-sources-selftest:
	@mkdir -p $(BUILD)/eco/selftest
	@$(PYTHON) tests/cases/eco_patch_damaged.py $(ECO_DIR)/rtl.patch $(BUILD)/eco/selftest/rtl.patch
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

# The same script, libraries and tile views as release 1.3's top. The
# netlist is the reference of the spare mapping and of the sign-off
# equivalence of the ECO layout.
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
# Release 1.3 start
# ----------------------------------------------------------------------------

# The ECO starts from release 1.3's final top DEF, which must be R21's byte
# for byte: a different start means that the released flow changed.
ECO_START_SUMS := $(ECO_DIR)/release_top.sha256

.PHONY: eco-start-check eco-start-check-selftest
eco-start-check: $(TOP_BUILD)/final.def
	@$(PYTHON) scripts/frozen_start.py --sums $(ECO_START_SUMS) --key top$(GRADE_SUFFIX) --def $<

# A start that differs in one byte must be refused
eco-start-check-selftest: $(TOP_BUILD)/final.def
	@mkdir -p $(BUILD)/eco/selftest
	@sed '0,/^DESIGN /s/^DESIGN .*/&\n# one changed line/' $< > $(BUILD)/eco/selftest/final$(GRADE_SUFFIX).def
	@$(PYTHON) scripts/frozen_start.py --sums $(ECO_START_SUMS) --key top$(GRADE_SUFFIX) \
	  --def $(BUILD)/eco/selftest/final$(GRADE_SUFFIX).def > $(BUILD)/eco/selftest/start.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^frozen start FAIL' $(BUILD)/eco/selftest/start.log; then \
	  echo "eco-start-check-selftest PASS: a changed start DEF was refused"; \
	else \
	  cat $(BUILD)/eco/selftest/start.log; \
	  echo "eco-start-check-selftest FAIL: exit status $$status, expected 1"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

# The committed tables are the generator's output on release 1.3's final
# netlist and DEF of the grade; eco-map-check writes them again and compares.
ECO_LOGIC     := $(ECO_DIR)/spare_logic.py
ECO_MAP       := $(ECO_DIR)/spare_map$(GRADE_SUFFIX).csv
ECO_RECONNECT := $(ECO_DIR)/reconnect$(GRADE_SUFFIX).csv
ECO_MAP_LIBS   = $(LIBS_SS)

.PHONY: eco-map eco-map-check
eco-map: $(TOP_BUILD)/final.def
	@$(PYTHON) scripts/eco_spare_map.py --logic $(ECO_LOGIC) --netlist $(TOP_BUILD)/final.v --def $(TOP_BUILD)/final.def \
	  --plan $(TOP_SPARE_PLAN) --liberty $(ECO_MAP_LIBS) --map $(ECO_MAP) --reconnect $(ECO_RECONNECT)

eco-map-check: $(TOP_BUILD)/final.def
	@mkdir -p $(TOP_ECO_BUILD)/map
	@$(PYTHON) scripts/eco_spare_map.py --logic $(ECO_LOGIC) --netlist $(TOP_BUILD)/final.v --def $(TOP_BUILD)/final.def \
	  --plan $(TOP_SPARE_PLAN) --liberty $(ECO_MAP_LIBS) \
	  --map $(TOP_ECO_BUILD)/map/spare_map.csv --reconnect $(TOP_ECO_BUILD)/map/reconnect.csv
	@cmp -s $(TOP_ECO_BUILD)/map/spare_map.csv $(ECO_MAP) && cmp -s $(TOP_ECO_BUILD)/map/reconnect.csv $(ECO_RECONNECT) \
	  || { echo "eco-map-check FAIL: the committed tables differ from the generator's"; exit 1; }
	@echo "eco-map-check PASS: $(ECO_MAP) and $(ECO_RECONNECT) as generated"

# ----------------------------------------------------------------------------
# Layout change
# ----------------------------------------------------------------------------

# Connect in the released database, route the touched nets in a scratch
# session with every other wire held, splice their wiring into the
# connected DEF, then write the database, netlist and parasitics.
.PHONY: eco-top
eco-top: $(TOP_ECO_BUILD)/final.def $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/eco_spares.png

ECO_STAGE_VARS = $(call kit_vars,$(TOP_LIBS),$(TOP_LEFS)) STAGE_SDC='$(ECO_TOP_SDC)' \
                 STAGE_REPORTS='$(TOP_ECO_REPORTS)' $(TOP_CORNER_VARS)

$(eval $(call stamp_rule,$(TOP_ECO_STAMPS)/connect.sha,scripts/frozen_start.py $(ECO_START_SUMS) flow/eco/1_connect.tcl flow/common/stage.tcl $(TOP_STAMPS)/final.sha $(ECO_MAP) $(ECO_RECONNECT),))

$(TOP_ECO_BUILD)/1_connect.def: $(TOP_ECO_STAMPS)/connect.sha | $(TOP_BUILD)/final.odb
	@echo "eco: connect on release 1.3's top"
	@$(PYTHON) scripts/frozen_start.py --sums $(ECO_START_SUMS) --key top$(GRADE_SUFFIX) --def $(TOP_BUILD)/final.def
	@$(call stage_run,flow/eco/1_connect.tcl,$(TOP_ECO_LOGS)/1_connect.log,STAGE_REPORTS='$(TOP_ECO_REPORTS)' \
	  STAGE_IN='$(TOP_BUILD)/final.odb' STAGE_OUT='$@' ECO_MAP='$(ECO_MAP)' ECO_RECONNECT='$(ECO_RECONNECT)' \
	  ECO_TOUCHED='$(TOP_ECO_BUILD)/touched.txt')
	@grep '^eco connect:' $(TOP_ECO_LOGS)/1_connect.log

$(TOP_ECO_BUILD)/2_route.def: $(TOP_ECO_BUILD)/1_connect.def flow/eco/2_route.tcl
	@echo "eco: route of the touched nets"
	@$(call stage_run,flow/eco/2_route.tcl,$(TOP_ECO_LOGS)/2_route.log,$(call kit_vars,,$(TOP_LEFS)) \
	  STAGE_REPORTS='$(TOP_ECO_REPORTS)' STAGE_IN='$<' STAGE_OUT='$(TOP_ECO_BUILD)/2_route_scratch.def' \
	  ECO_TOUCHED='$(TOP_ECO_BUILD)/touched.txt')
	@grep '^eco route:' $(TOP_ECO_LOGS)/2_route.log
	@grep -q '^eco route: 0 violations left' $(TOP_ECO_LOGS)/2_route.log \
	  || { echo "eco route FAIL: violations left"; exit 1; }
	@$(PYTHON) scripts/def_splice.py --base $< --routed $(TOP_ECO_BUILD)/2_route_scratch.def \
	  --nets $(TOP_ECO_BUILD)/touched.txt --out $@

$(eval $(call stamp_rule,$(TOP_ECO_STAMPS)/final.sha,flow/eco/3_final.tcl flow/eco/2_route.tcl scripts/def_splice.py flow/common/spares.tcl $(TOP_FLOW)/corners.tcl $(TOP_ECO_STAMPS)/connect.sha $(BUILD)/eco/src.sha $(TOP_CORNER_INPUTS),$(subst ',,$(ECO_STAGE_VARS))))

$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_STAMPS)/final.sha
	@$(MAKE) --no-print-directory $(TOP_ECO_BUILD)/2_route.def
	@echo "eco: final database, netlist and parasitics"
	@$(call stage_run,flow/eco/3_final.tcl,$(TOP_ECO_LOGS)/3_final.log,$(ECO_STAGE_VARS) \
	  STAGE_IN='$(TOP_ECO_BUILD)/2_route.def' STAGE_OUT='$@' ECO_MAP='$(ECO_MAP)' SPARE_MAP='$(ECO_MAP)')
	@cp $(TOP_ECO_BUILD)/2_route.def $(TOP_ECO_BUILD)/final.def
	@grep '^eco ' $(TOP_ECO_LOGS)/3_final.log || true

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
include flow/eco/checks.mk

# ----------------------------------------------------------------------------
# Picture of the used spares
# ----------------------------------------------------------------------------

.PHONY: eco-picture
eco-picture: $(TOP_ECO_BUILD)/eco_spares.png

$(TOP_ECO_BUILD)/eco_spares.png: $(TOP_ECO_BUILD)/final.def flow/eco/picture.tcl $(ECO_MAP)
	@echo "eco: picture of the used spares"
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF='$<' PICTURE='$@' PICTURE_MAP='$(ECO_MAP)' \
	  PICTURE_NETS='$(TOP_ECO_BUILD)/touched.txt' $(call kit_vars,,$(TOP_LEFS)) \
	  $(OPENROAD) -gui -no_init -no_splash flow/eco/picture.tcl > $(TOP_ECO_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_ECO_LOGS)/picture.log; exit 1; }
