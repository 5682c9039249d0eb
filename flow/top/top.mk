# ============================================================================
# top.mk : gpe_top synthesis, floorplan, grid and global placement
# ============================================================================

TOP_TOP   := gpe_top
TOP_BUILD := $(BUILD)/top$(GRADE_SUFFIX)
TOP_FLOW  := flow/top

# Every RTL file, package first: the tile's files declare its ports, and its
# body stays a black box.
TOP_RTL ?= rtl/gpe_pkg.sv $(filter-out rtl/gpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/gpe_top$(GRADE_SUFFIX)_flow.sdc

# The tile's abstract and timing views from the tile flow
TOP_TILE_LEF    ?= $(TILE_BUILD)/views/gpe_tile.lef
TOP_TILE_LIB    ?= $(TILE_BUILD)/views/gpe_tile_SS.lib
TOP_TILE_LIB_FF ?= $(TILE_BUILD)/views/gpe_tile_FF.lib

TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_NETLIST := $(TOP_BUILD)/synth/netlist.v
TOP_PIN_TABLE  := flow/pins/gpe_top$(GRADE_SUFFIX).csv
TOP_SPARE_PLAN := flow/spares/gpe_top$(GRADE_SUFFIX).csv

TOP_LIBS := $(LIBS_SS_MAIN) $(TOP_TILE_LIB) $(SRAM_LIBS)
TOP_LEFS := $(SRAM_LEFS) $(TOP_TILE_LEF)

TOP_STAGE_COMMON := flow/common/stage.tcl flow/common/clock_repair.tcl flow/common/common.mk \
                    $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
TOP_STAGE_VARS    = $(call kit_vars,$(TOP_LIBS),$(TOP_LEFS)) STAGE_SDC='$(TOP_SDC)' \
                    STAGE_REPORTS='$(TOP_REPORTS)'

OPENROAD ?= openroad

.PHONY: top-synth top-floorplan top-gpl top-bump-sources top-scan top-cts top-route top-final

top-synth:        $(TOP_NETLIST)
top-floorplan:    $(TOP_BUILD)/4_power_grid.odb
top-gpl:          $(TOP_BUILD)/5_global_place.odb $(TOP_BUILD)/top_gpl.png
top-bump-sources: $(TOP_FLOW)/bump_sources.toml
top-scan:         $(TOP_BUILD)/6_scan_stitch.odb
top-cts:          $(TOP_BUILD)/7_clock_tree.odb
top-route:        $(TOP_BUILD)/9_detail_route.odb
top-final:        $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/top_final.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT and RVT at the slow corner. The tile's view joins the SRAM views at
# the end of the list.
TOP_SYNTH_LIBS       = $(LIBS_SS_MAIN)
TOP_SYNTH_MACRO_LIBS = $(TOP_TILE_LIB) $(SRAM_LIBS)
TOP_SYNTH_LEFS       = $(TECH_LEF) $(CELL_LEF_LVT) $(CELL_LEF_RVT) $(TOP_LEFS)

$(eval $(call stamp_rule,$(TOP_STAMPS)/synth.sha,tools/synth_top.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB),$(TOP_SYNTH_LIBS) $(TOP_SYNTH_MACRO_LIBS)))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	@echo "top: synthesis"
	@start=$$(date +%s); \
	export SYNTH_LEFS='$(TOP_SYNTH_LEFS)' SYNTH_BLACK_BOXES='gpe_tile'; \
	$(call synth_run,tools/synth_top.tcl,$(TOP_LOGS)/synth.log,$(TOP_TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_MACRO_LIBS),$(TOP_BUILD)/synth); \
	echo "synth $$(( $$(date +%s) - start )) s" > $(TOP_BUILD)/synth/runtime.txt
	@cp $@ $(TOP_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call top_stage,NAME,PREVIOUS NAME,EXTRA INPUTS,EXTRA VARIABLES)
# Runs $(TOP_FLOW)/NAME.tcl on the database of the previous stage. Its stamp
# holds the stage's variables too, so a changed library list redoes it.
define top_stage
$(call stamp_rule,$(TOP_STAMPS)/$(1).sha,$(TOP_FLOW)/$(1).tcl $(TOP_STAGE_COMMON) $(TOP_STAMPS)/$(2).sha $(3),$(subst ',,$(TOP_STAGE_VARS) $(4)))

$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1).sha | $(TOP_BUILD)/$(2).odb
	@echo "top: $(1)"
	@start=$$$$(date +%s); \
	$$(call stage_run,$(TOP_FLOW)/$(1).tcl,$(TOP_LOGS)/$(1).log,$$(TOP_STAGE_VARS) STAGE_IN='$(TOP_BUILD)/$(2).odb' STAGE_OUT='$$@' $(4)); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(TOP_LOGS)/$(1).runtime
endef

$(eval $(call stamp_rule,$(TOP_STAMPS)/1_floorplan.sha,$(TOP_FLOW)/1_floorplan.tcl $(TOP_STAGE_COMMON) $(TOP_NETLIST),$(subst ',,$(TOP_STAGE_VARS))))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan.sha
	@echo "top: 1_floorplan"
	@start=$$(date +%s); \
	$(call stage_run,$(TOP_FLOW)/1_floorplan.tcl,$(TOP_LOGS)/1_floorplan.log,$(TOP_STAGE_VARS) STAGE_IN='$(TOP_NETLIST)' STAGE_OUT='$@'); \
	echo "1_floorplan $$(( $$(date +%s) - start )) s" > $(TOP_LOGS)/1_floorplan.runtime

$(eval $(call top_stage,2_pins,1_floorplan,$(TOP_PIN_TABLE),PIN_TABLE=$(TOP_PIN_TABLE)))
$(eval $(call top_stage,3_taps,2_pins))
$(eval $(call top_stage,4_power_grid,3_taps))
$(eval $(call top_stage,5_global_place,4_power_grid))
$(eval $(call top_stage,6_scan_stitch,5_global_place,flow/common/spares.tcl $(TOP_SPARE_PLAN),SPARE_PLAN='$(TOP_SPARE_PLAN)'))

# The shift simulation reads the stitched netlist (scan-top).
$(TOP_BUILD)/6_scan_stitch.v: $(TOP_BUILD)/6_scan_stitch.odb ;

# From the clock tree on, every stage times the slow and the fast corner.
TOP_CORNER_VARS = CORNER_LIBS_SS='$(LIBS_SS_MAIN) $(TOP_TILE_LIB) $(SRAM_LIBS)' \
                  CORNER_LIBS_FF='$(call asap7_libs,FF,LVT) $(call asap7_libs,FF,RVT) $(TOP_TILE_LIB_FF) $(SRAM_LIBS)' \
                  TILE_LIB_SS='$(TOP_TILE_LIB)' TILE_LIB_FF='$(TOP_TILE_LIB_FF)' \
                  KIT_RC_RULES='$(ASAP7_RC_RULES)'
TOP_CORNER_INPUTS = $(TOP_FLOW)/corners.tcl $(TOP_TILE_LIB_FF)

$(eval $(call top_stage,7_clock_tree,6_scan_stitch,$(TOP_CORNER_INPUTS),$(TOP_CORNER_VARS)))
$(eval $(call top_stage,8_global_route,7_clock_tree,$(TOP_CORNER_INPUTS),$(TOP_CORNER_VARS)))
$(eval $(call top_stage,9_detail_route,8_global_route,$(TOP_CORNER_INPUTS) $(TOP_FLOW)/clock_split.tcl,$(TOP_CORNER_VARS)))

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# The sign-off configuration's power sources, generated from the grid and
# kept with the flow
$(TOP_FLOW)/bump_sources.toml: $(TOP_BUILD)/4_power_grid.odb $(TOP_FLOW)/bump_sources.tcl
	@echo "top: bump feed points"
	@$(call stage_run,$(TOP_FLOW)/bump_sources.tcl,$(TOP_LOGS)/bump_sources.log,$(TOP_STAGE_VARS) STAGE_IN='$<' BUMP_SOURCES='$@')

# ----------------------------------------------------------------------------
# Picture of the placed top
# ----------------------------------------------------------------------------

$(TOP_BUILD)/top_gpl.png: $(TOP_BUILD)/5_global_place.odb $(TOP_FLOW)/picture.tcl
	@echo "top: picture"
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(TOP_BUILD)/5_global_place.def' PICTURE='$@' \
	  $(call kit_vars,,$(TOP_LEFS)) \
	  $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Final database, netlist, parasitics
# ----------------------------------------------------------------------------

$(eval $(call stamp_rule,$(TOP_STAMPS)/final.sha,$(TOP_FLOW)/10_final.tcl flow/common/spares.tcl $(TOP_STAGE_COMMON) $(TOP_STAMPS)/9_detail_route.sha $(TOP_CORNER_INPUTS),$(subst ',,$(TOP_STAGE_VARS) $(TOP_CORNER_VARS))))

$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/final.sha | $(TOP_BUILD)/9_detail_route.odb
	@echo "top: 10_final"
	@start=$$(date +%s); \
	$(call stage_run,$(TOP_FLOW)/10_final.tcl,$(TOP_LOGS)/10_final.log,$(TOP_STAGE_VARS) STAGE_IN='$(TOP_BUILD)/9_detail_route.odb' STAGE_OUT='$@' $(TOP_CORNER_VARS)); \
	echo "10_final $$(( $$(date +%s) - start )) s" > $(TOP_LOGS)/10_final.runtime

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Streamed by KLayout from the DEF with the platform's layer map. The cell
# and tile layouts are read where they lie. The kit has no layout of the
# SRAMs, so they stay empty cells, as the sign-off decks take them.
TOP_TILE_GDS ?= $(TILE_BUILD)/views/gpe_tile.gds
TOP_CELL_GDS := $(addprefix $(ASAP7_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
KLAYOUT      ?= klayout

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_FLOW)/gds.py $(TOP_TILE_GDS)
	@echo "top: GDS"
	@$(KLAYOUT) -zz -r $(TOP_FLOW)/gds.py \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF))" \
	  -rd def_file=$(abspath $(TOP_BUILD)/final.def) \
	  -rd gds_files="$(abspath $(TOP_CELL_GDS) $(TOP_TILE_GDS))" \
	  -rd empty_cells='fakeram.*' \
	  -rd out_file=$(abspath $@) > $(TOP_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Picture of the final top
# ----------------------------------------------------------------------------

# 0.5 um a pixel gives about 800 pixels over the die's height. The signal
# layers are shown, the supply layers above them are not.
$(TOP_BUILD)/top_final.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	@echo "top: final picture"
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(TOP_BUILD)/final.def' PICTURE='$@' PICTURE_RESOLUTION=0.5 \
	  PICTURE_LAYERS='M2 M3 M4 M5 M6 M7' \
	  $(call kit_vars,,$(TOP_LEFS)) \
	  $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture_final.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture_final.log; exit 1; }

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# The routed top and the routed tile's netlist and parasitics, read under
# each tile instance, in both modes at SS and FF, one session each. Any
# negative slack fails. The timer is sta: the layout tool reads a block's
# parasitics under its instance only in a linked hierarchy, and then finds
# no such instance.
TILE_FINAL_NETLIST ?= $(TILE_BUILD)/final.v
TILE_FINAL_SPEF    ?= $(TILE_BUILD)/final
FLAT_MODES         := func shift
FLAT_CORNERS       := SS FF
STA                ?= sta

# The routed top that the checks from here on read, with its constraints.
CHECK_TOP_BUILD   ?= $(TOP_BUILD)
CHECK_TOP_REPORTS ?= $(TOP_REPORTS)
CHECK_TOP_LOGS    ?= $(TOP_LOGS)
CHECK_SDC_DIR     ?= constraints
FLAT_ENDPOINTS    ?=

# Least hold slack of flat timing in every mode and corner, in ps: the
# specification's bar (section 8.3), which sign-off's hold goal also holds
FLAT_HOLD_BAR     ?= 2.0

FLAT_VARS = CORNER_LIBS_SS='$(LIBS_SS) $(SRAM_LIBS)' CORNER_LIBS_FF='$(LIBS_FF) $(SRAM_LIBS)' \
  TOP_NETLIST='$(CHECK_TOP_BUILD)/final.v' TOP_SPEF_SS='$(CHECK_TOP_BUILD)/final_SS.spef' \
  TOP_SPEF_FF='$(CHECK_TOP_BUILD)/final_FF.spef' \
  TILE_NETLIST='$(TILE_FINAL_NETLIST)' TILE_SPEF_SS='$(TILE_FINAL_SPEF)_SS.spef' TILE_SPEF_FF='$(TILE_FINAL_SPEF)_FF.spef' \
  STAGE_REPORTS='$(CHECK_TOP_REPORTS)' FLAT_ENDPOINTS='$(FLAT_ENDPOINTS)' FLAT_HOLD_BAR='$(FLAT_HOLD_BAR)'

.PHONY: top-flat-timing
top-flat-timing: $(CHECK_TOP_BUILD)/final.odb
	@mkdir -p $(CHECK_TOP_LOGS); status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    env $(FLAT_VARS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(CHECK_SDC_DIR)/gpe_top$(GRADE_SUFFIX)_$$mode.sdc \
	      $(STA) -no_init -no_splash -threads $(PNR_THREADS) -exit $(TOP_FLOW)/flat_timing.tcl \
	      > $(CHECK_TOP_LOGS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^flat |^Error|^\[ERROR' $(CHECK_TOP_LOGS)/flat_timing_$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "top-flat-timing: FAIL"; exit 1; fi; \
	echo "top-flat-timing: PASS"

# The check must fail on constraints that no layout meets, and on a hold
# bar that no layout meets
.PHONY: top-flat-timing-selftest
top-flat-timing-selftest: $(CHECK_TOP_BUILD)/final.odb
	@mkdir -p $(CHECK_TOP_LOGS); \
	env $(FLAT_VARS) STAGE_REPORTS=$(CHECK_TOP_REPORTS)/selftest FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_SDC=tests/cases/flat_timing_wide_uncertainty.sdc \
	  $(STA) -no_init -no_splash -threads $(PNR_THREADS) -exit $(TOP_FLOW)/flat_timing.tcl \
	  > $(CHECK_TOP_LOGS)/flat_timing_selftest.log 2>&1; \
	status=$$?; \
	grep -E '^flat ' $(CHECK_TOP_LOGS)/flat_timing_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^flat timing func SS: FAIL' $(CHECK_TOP_LOGS)/flat_timing_selftest.log; then \
	  echo "top-flat-timing-selftest PASS: 300 ps of uncertainty fails"; \
	else \
	  echo "top-flat-timing-selftest FAIL: exit status $$status, expected a failing func run"; \
	  exit 1; \
	fi
	@env $(FLAT_VARS) STAGE_REPORTS=$(CHECK_TOP_REPORTS)/selftest FLAT_MODE=func FLAT_CORNER=FF \
	  FLAT_SDC=$(CHECK_SDC_DIR)/gpe_top$(GRADE_SUFFIX)_func.sdc FLAT_HOLD_BAR=1000 \
	  $(STA) -no_init -no_splash -threads $(PNR_THREADS) -exit $(TOP_FLOW)/flat_timing.tcl \
	  > $(CHECK_TOP_LOGS)/flat_timing_hold_selftest.log 2>&1; \
	status=$$?; \
	grep -E '^flat ' $(CHECK_TOP_LOGS)/flat_timing_hold_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^flat timing func FF: hold slack .* under the bar of 1000 ps' \
	     $(CHECK_TOP_LOGS)/flat_timing_hold_selftest.log; then \
	  echo "top-flat-timing-selftest PASS: a hold bar of 1000 ps fails"; \
	else \
	  echo "top-flat-timing-selftest FAIL: exit status $$status, expected a hold slack under the bar"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Hold buffers by path class
# ----------------------------------------------------------------------------

# Count, area, worst hold at FF and clock arrival of the ends, for each class
# of paths that the routed top's hold buffers serve.
HOLD_CLASSES_SDC ?= $(TOP_SDC)

.PHONY: top-hold-classes
top-hold-classes: $(CHECK_TOP_BUILD)/final.odb
	@$(call stage_run,$(TOP_FLOW)/hold_classes.tcl,$(CHECK_TOP_LOGS)/hold_classes.log, \
	  $(call kit_vars,$(TOP_LIBS),$(TOP_LEFS)) STAGE_SDC='$(HOLD_CLASSES_SDC)' STAGE_REPORTS='$(CHECK_TOP_REPORTS)' \
	  STAGE_IN='$(CHECK_TOP_BUILD)/final.odb' HOLD_SPEF='$(CHECK_TOP_BUILD)/final_FF.spef' CORNER_LIBS_FF='$(TOP_VIEW_LIBS_FF)')
	@cat $(CHECK_TOP_REPORTS)/hold_classes.txt

# ----------------------------------------------------------------------------
# Views for chip integration
# ----------------------------------------------------------------------------

# From the routed top, each corner in its own session with that corner's
# parasitics and without the input driver.
TOP_VIEW_LIBS_SS = $(TOP_LIBS)
TOP_VIEW_LIBS_FF = $(call asap7_libs,FF,LVT) $(call asap7_libs,FF,RVT) $(TOP_TILE_LIB_FF) $(SRAM_LIBS)
TOP_VIEWS := $(TOP_BUILD)/views/gpe_top.lef $(TOP_BUILD)/views/gpe_top_SS.lib $(TOP_BUILD)/views/gpe_top_FF.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_BUILD)/views/gpe_top.lef: $(TOP_BUILD)/final.odb $(TOP_FLOW)/views.tcl
	@echo "top: abstract"
	@$(call stage_run,$(TOP_FLOW)/views.tcl,$(TOP_LOGS)/views_lef.log,$(TOP_STAGE_VARS) STAGE_IN='$<' VIEW_LEF='$@')

$(TOP_BUILD)/views/gpe_top_%.lib: $(TOP_BUILD)/final.odb $(TOP_FLOW)/views.tcl $(TOP_SDC)
	@echo "top: timing view $*"
	@$(call stage_run,$(TOP_FLOW)/views.tcl,$(TOP_LOGS)/views_$*.log,$(call kit_vars,$(TOP_VIEW_LIBS_$*),$(TOP_LEFS)) STAGE_SDC='$(TOP_SDC)' STAGE_REPORTS='$(TOP_REPORTS)' STAGE_IN='$<' GPE_TIMING_VIEWS=1 VIEW_LIB='$@' VIEW_CORNER='$*' VIEW_SPEF='$(TOP_BUILD)/final_$*.spef')

# ----------------------------------------------------------------------------
# Views read back against flat timing
# ----------------------------------------------------------------------------

# The top's abstract and Liberty under a wrapper that takes the func
# constraints at its ports, one corner a session, against flat timing of the
# same layout, port by port. It reads what the flow left and builds nothing,
# so a missing file fails it.

# A view may be at most 2 ps more optimistic than flat timing at any port. The
# wrapper reads the view's tables at its own slews and loads, where flat
# timing has the exact ones and the port wires. On the routed top of commit
# 80b9e59 this gave at most 0.7 ps at SS and FF. 2 ps leaves room for that
# and stays under a tenth of the 28 ps setup uncertainty.
VIEW_CHECK_TOLERANCE ?= 2
VIEW_CHECK_SDC       := $(CHECK_SDC_DIR)/gpe_top$(GRADE_SUFFIX)_func.sdc
VIEW_CHECK_VARS       = STAGE_REPORTS='$(CHECK_TOP_REPORTS)' VIEW_CHECK_SDC='$(VIEW_CHECK_SDC)'

# $(call view_check_view,CORNER,LIBERTY VIEW,REPORTS,LOG)
view_check_view = $(call stage_run,$(TOP_FLOW)/view_check.tcl,$(4), \
  $(call kit_vars,$(call asap7_libs,$(1),RVT) $(SRAM_LIBS)) STAGE_REPORTS='$(3)' \
  VIEW_CHECK_SDC='$(VIEW_CHECK_SDC)' VIEW_CHECK_STEP=view VIEW_CORNER=$(1) \
  VIEW_LEF='$(CHECK_TOP_BUILD)/views/gpe_top.lef' VIEW_LIB='$(2)')

# The interrupt output, added in release 1.2, must be a timed port of the
# netlist and a pin of both views.
VIEW_CHECK_NEW_PINS := irq

.PHONY: top-view-check
top-view-check:
	@mkdir -p $(CHECK_TOP_LOGS) $(CHECK_TOP_REPORTS)
	@rm -f $(CHECK_TOP_REPORTS)/view_check*.txt
	@for corner in SS FF; do \
	  echo "top: view check, flat timing by port at $$corner"; \
	  env $(FLAT_VARS) $(VIEW_CHECK_VARS) VIEW_CHECK_STEP=flat VIEW_CORNER=$$corner \
	    $(STA) -no_init -no_splash -threads $(PNR_THREADS) -exit $(TOP_FLOW)/view_check.tcl \
	    > $(CHECK_TOP_LOGS)/view_check_flat_$$corner.log 2>&1 \
	    || { tail -20 $(CHECK_TOP_LOGS)/view_check_flat_$$corner.log; exit 1; }; \
	done
	@echo "top: view check, views at SS and FF"
	@$(call view_check_view,SS,$(CHECK_TOP_BUILD)/views/gpe_top_SS.lib,$(CHECK_TOP_REPORTS),$(CHECK_TOP_LOGS)/view_check_SS.log)
	@$(call view_check_view,FF,$(CHECK_TOP_BUILD)/views/gpe_top_FF.lib,$(CHECK_TOP_REPORTS),$(CHECK_TOP_LOGS)/view_check_FF.log)
	@env $(VIEW_CHECK_VARS) VIEW_CHECK_STEP=compare VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) \
	  $(STA) -no_init -no_splash -exit $(TOP_FLOW)/view_check.tcl > $(CHECK_TOP_LOGS)/view_check.log 2>&1; \
	status=$$?; cat $(CHECK_TOP_LOGS)/view_check.log; \
	for corner in SS FF; do \
	  for pin in $(VIEW_CHECK_NEW_PINS); do \
	    flat=$(CHECK_TOP_REPORTS)/view_check_flat_$$corner.txt; \
	    view=$(CHECK_TOP_REPORTS)/view_check_view_$$corner.txt; \
	    if grep -q "^port $$pin output$$" $$flat 2>/dev/null \
	       && grep -qE "^slack $$corner $$pin -?[0-9.]+ -?[0-9.]+$$" $$flat \
	       && grep -q "^lef $$pin output$$" $$view 2>/dev/null \
	       && grep -q "^lib $$pin output$$" $$view; then \
	      echo "view check $$corner: $$pin timed flat and a pin of both views"; \
	    else \
	      echo "view check $$corner FAIL: $$pin not a timed port of the netlist and a pin of both views"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Endpoint list and port shares for a change of period
# ----------------------------------------------------------------------------

# Every func setup endpoint at SS under ENDPOINT_THRESHOLD ps, for the tile
# alone, the top with the tile's view and flat timing, sorted into classes
# with the slack they would have ENDPOINT_PERIOD_CHANGE ps later. It reads
# the routed layouts of the grade and builds nothing. The port shares split
# each tile port path at the tile's edge, at SS for setup and FF for hold.
ENDPOINT_THRESHOLD     ?= 173
ENDPOINT_PERIOD_CHANGE ?= 143
ENDPOINT_REPORTS       := $(TOP_REPORTS)/endpoints
ENDPOINT_LIBS_SS        = $(LIBS_SS) $(SRAM_LIBS)
ENDPOINT_LIBS_FF        = $(LIBS_FF) $(SRAM_LIBS)
ENDPOINT_RUN            = $(STA) -no_init -no_splash -threads $(PNR_THREADS) -exit

.PHONY: endpoint-list port-shares
endpoint-list:
	@mkdir -p $(ENDPOINT_REPORTS)
	env ENDPOINT_LEVEL=tile ENDPOINT_CORNER=SS ENDPOINT_SDC=constraints/gpe_tile$(GRADE_SUFFIX)_func.sdc \
	  ENDPOINT_LIBS='$(ENDPOINT_LIBS_SS)' ENDPOINT_NETLIST=$(TILE_FINAL_NETLIST) ENDPOINT_SPEF=$(TILE_FINAL_SPEF)_SS.spef \
	  ENDPOINT_THRESHOLD=$(ENDPOINT_THRESHOLD) ENDPOINT_CSV=$(ENDPOINT_REPORTS)/tile_func_SS.csv \
	  $(ENDPOINT_RUN) flow/common/endpoint_list.tcl > $(ENDPOINT_REPORTS)/tile.log 2>&1
	env ENDPOINT_LEVEL=top ENDPOINT_CORNER=SS ENDPOINT_SDC=constraints/gpe_top$(GRADE_SUFFIX)_func.sdc \
	  ENDPOINT_LIBS='$(ENDPOINT_LIBS_SS) $(TOP_TILE_LIB)' ENDPOINT_NETLIST=$(TOP_BUILD)/final.v ENDPOINT_SPEF=$(TOP_BUILD)/final_SS.spef \
	  ENDPOINT_THRESHOLD=$(ENDPOINT_THRESHOLD) ENDPOINT_CSV=$(ENDPOINT_REPORTS)/top_func_SS.csv \
	  $(ENDPOINT_RUN) flow/common/endpoint_list.tcl > $(ENDPOINT_REPORTS)/top.log 2>&1
	env ENDPOINT_LEVEL=flat ENDPOINT_CORNER=SS ENDPOINT_SDC=constraints/gpe_top$(GRADE_SUFFIX)_func.sdc \
	  ENDPOINT_LIBS='$(ENDPOINT_LIBS_SS)' ENDPOINT_NETLIST=$(TOP_BUILD)/final.v ENDPOINT_SPEF=$(TOP_BUILD)/final_SS.spef \
	  ENDPOINT_TILE_NETLIST=$(TILE_FINAL_NETLIST) ENDPOINT_TILE_SPEF=$(TILE_FINAL_SPEF)_SS.spef \
	  ENDPOINT_THRESHOLD=$(ENDPOINT_THRESHOLD) ENDPOINT_CSV=$(ENDPOINT_REPORTS)/flat_func_SS.csv \
	  $(ENDPOINT_RUN) flow/common/endpoint_list.tcl > $(ENDPOINT_REPORTS)/flat.log 2>&1
	$(PYTHON) scripts/endpoint_classes.py --period-change $(ENDPOINT_PERIOD_CHANGE) \
	  --members $(ENDPOINT_REPORTS)/members.csv \
	  $(ENDPOINT_REPORTS)/tile_func_SS.csv $(ENDPOINT_REPORTS)/top_func_SS.csv $(ENDPOINT_REPORTS)/flat_func_SS.csv \
	  | tee $(ENDPOINT_REPORTS)/classes.txt

port-shares:
	@mkdir -p $(ENDPOINT_REPORTS)
	@for corner in SS FF; do \
	  env SHARES_LEVEL=tile SHARES_CORNER=$$corner SHARES_SDC=constraints/gpe_tile$(GRADE_SUFFIX)_func.sdc \
	    SHARES_LIBS="$$( [ $$corner = SS ] && echo '$(ENDPOINT_LIBS_SS)' || echo '$(ENDPOINT_LIBS_FF)' )" \
	    SHARES_NETLIST=$(TILE_FINAL_NETLIST) SHARES_SPEF=$(TILE_FINAL_SPEF)_$$corner.spef \
	    SHARES_CSV=$(ENDPOINT_REPORTS)/shares_tile_$$corner.csv \
	    $(ENDPOINT_RUN) flow/top/port_shares.tcl > $(ENDPOINT_REPORTS)/shares_tile_$$corner.log 2>&1 || exit 1; \
	  env SHARES_LEVEL=flat SHARES_CORNER=$$corner SHARES_SDC=constraints/gpe_top$(GRADE_SUFFIX)_func.sdc \
	    SHARES_LIBS="$$( [ $$corner = SS ] && echo '$(ENDPOINT_LIBS_SS)' || echo '$(ENDPOINT_LIBS_FF)' )" \
	    SHARES_NETLIST=$(TOP_BUILD)/final.v SHARES_SPEF=$(TOP_BUILD)/final_$$corner.spef \
	    SHARES_TILE_NETLIST=$(TILE_FINAL_NETLIST) SHARES_TILE_SPEF=$(TILE_FINAL_SPEF)_$$corner.spef \
	    SHARES_CSV=$(ENDPOINT_REPORTS)/shares_flat_$$corner.csv \
	    $(ENDPOINT_RUN) flow/top/port_shares.tcl > $(ENDPOINT_REPORTS)/shares_flat_$$corner.log 2>&1 || exit 1; \
	done
	@echo "port shares: $(ENDPOINT_REPORTS)/shares_*.csv"
