# ============================================================================
# handoff.mk : stand-alone hand-off constraints and their check
# ============================================================================

# The sign-off constraints of each mode, read on the final layout with one
# corner's parasitics and written with every port budget a plain number.
# The numbers hold that corner's clock latencies, so each corner gets its
# own file. The timer is the one that sign-off runs: the layout tool reads
# an output delay against a reference pin 8 to 45 ps apart from it and picks
# another reference register at the top, and the timer cannot read the
# layout tool's database, so it reads the DEF.
HANDOFF_SDC_FLOW      := flow/common/handoff_sdc.tcl
HANDOFF_SDC_MODES     := func shift
HANDOFF_SDC_CORNERS   := SS FF
HANDOFF_SDC_TOLERANCE ?= 0.5
TILE_HANDOFF_SDC_DIR  := $(TILE_BUILD)/handoff_sdc

TOP_HANDOFF_BUILD     := $(TOP_BUILD)
TOP_HANDOFF_SDC_DIR   := $(TOP_HANDOFF_BUILD)/handoff_sdc
HANDOFF_CONSTRAINTS_gpe_tile := constraints
HANDOFF_CONSTRAINTS_gpe_top  := constraints

TILE_HANDOFF_SDC_VARS = HANDOFF_LEVEL=gpe_tile STAGE_IN='$(TILE_BUILD)/final.def' \
  KIT_TECH_LEF='$(TECH_LEF)' KIT_LEFS='$(CELL_LEFS)' \
  CORNER_LIBS_SS='$(LIBS_SS)' CORNER_LIBS_FF='$(LIBS_FF)' \
  HANDOFF_SPEF_SS='$(TILE_BUILD)/final_SS.spef' HANDOFF_SPEF_FF='$(TILE_BUILD)/final_FF.spef'
TOP_HANDOFF_SDC_VARS = HANDOFF_LEVEL=gpe_top STAGE_IN='$(TOP_HANDOFF_BUILD)/final.def' \
  KIT_TECH_LEF='$(TECH_LEF)' KIT_LEFS='$(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF)' \
  CORNER_LIBS_SS='$(LIBS_SS) $(TOP_TILE_LIB) $(SRAM_LIBS)' \
  CORNER_LIBS_FF='$(LIBS_FF) $(TOP_TILE_LIB_FF) $(SRAM_LIBS)' \
  HANDOFF_SPEF_SS='$(TOP_HANDOFF_BUILD)/final_SS.spef' HANDOFF_SPEF_FF='$(TOP_HANDOFF_BUILD)/final_FF.spef'

# $(call handoff_sdc_run,LOG,VARIABLES)
handoff_sdc_run = mkdir -p $(dir $(1)) && \
  env $(2) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit $(HANDOFF_SDC_FLOW) \
  > $(1) 2>&1 || { tail -20 $(1); exit 1; }

handoff_sdc_names = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(1)/$(2)$(GRADE_SUFFIX)_$(mode)_$(corner).sdc))
TILE_HANDOFF_SDCS := $(call handoff_sdc_names,$(TILE_HANDOFF_SDC_DIR),gpe_tile)
TOP_HANDOFF_SDCS  := $(call handoff_sdc_names,$(TOP_HANDOFF_SDC_DIR),gpe_top)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-selftest
handoff-sdc: $(TILE_HANDOFF_SDCS) $(TOP_HANDOFF_SDCS)

# $(call handoff_sdc_rules,LEVEL,DIR,VARIABLES,LOGS,REPORTS,EXTRA INPUTS,MODE,CORNER)
define handoff_sdc_rule
$(2)/$(1)$(GRADE_SUFFIX)_$(7)_$(8).sdc: $(HANDOFF_CONSTRAINTS_$(1))/$(1)$(GRADE_SUFFIX)_$(7).sdc $(6) $(HANDOFF_SDC_FLOW)
	@echo "$(1): hand-off constraints $(7) $(8)"
	@$$(call handoff_sdc_run,$(4)/handoff_sdc_$(7)_$(8).log,$$($(3)) \
	  HANDOFF_STEP=write HANDOFF_CORNER=$(8) STAGE_SDC='$(HANDOFF_CONSTRAINTS_$(1))/$(1)$(GRADE_SUFFIX)_$(7).sdc' HANDOFF_SDC='$$@' \
	  HANDOFF_REPORT='$(5)/handoff_sdc_$(7)_$(8)_write')
endef

$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_rule,gpe_tile,$(TILE_HANDOFF_SDC_DIR),TILE_HANDOFF_SDC_VARS,$(TILE_LOGS),$(TILE_REPORTS),$(TILE_BUILD)/final.def $(TILE_BUILD)/final_$(corner).spef,$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_rule,gpe_top,$(TOP_HANDOFF_SDC_DIR),TOP_HANDOFF_SDC_VARS,$(TOP_LOGS),$(TOP_REPORTS),$(TOP_HANDOFF_BUILD)/final.def $(TOP_HANDOFF_BUILD)/final_$(corner).spef $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF),$(mode),$(corner)))))

# $(call handoff_sdc_check,LEVEL,VARIABLES,LOGS,REPORTS,MODE,CORNER,TIMED SDC,TAG)
# Times the sign-off constraints and the written file at one corner, one
# session each, and compares their slacks and constraints.
handoff_sdc_check = \
  $(call handoff_sdc_run,$(3)/handoff_sdc_$(5)_$(6)_source.log,$(2) HANDOFF_STEP=source \
    HANDOFF_CORNER=$(6) STAGE_SDC="$(HANDOFF_CONSTRAINTS_$(1))/$(1)$(GRADE_SUFFIX)_$(5).sdc" HANDOFF_REPORT="$(4)/handoff_sdc_$(5)_$(6)_source") && \
  $(call handoff_sdc_run,$(3)/handoff_sdc_$(5)_$(6)_$(8).log,$(2) HANDOFF_STEP=handoff \
    HANDOFF_CORNER=$(6) STAGE_SDC="$(7)" HANDOFF_REPORT="$(4)/handoff_sdc_$(5)_$(6)_$(8)") && \
  $(PYTHON) scripts/handoff_sdc_check.py --handoff-sdc $(7) \
    --signoff-sdc $(HANDOFF_CONSTRAINTS_$(1))/$(1)$(GRADE_SUFFIX)_$(5).sdc \
    --source-sdc $(4)/handoff_sdc_$(5)_$(6)_source.as_read.sdc \
    --source-slacks $(4)/handoff_sdc_$(5)_$(6)_source.slacks.txt \
    --handoff-slacks $(4)/handoff_sdc_$(5)_$(6)_$(8).slacks.txt \
    --tolerance $(HANDOFF_SDC_TOLERANCE) --label "$(1)$(GRADE_SUFFIX) $(5) $(6)" \
    --report $(4)/handoff_sdc_$(5)_$(6)_$(8)_check.txt

# Each written file, timed alone at its corner, must give the slacks of the
# sign-off constraints within HANDOFF_SDC_TOLERANCE ps at every clock, port
# and port group, and hold every constraint of the source. One target a
# level, mode and corner, so that make -j runs them side by side.
HANDOFF_SDC_CHECKS := $(foreach level,tile top,$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),handoff-sdc-check-$(level)-$(mode)-$(corner))))

.PHONY: $(HANDOFF_SDC_CHECKS)
handoff-sdc-check: $(HANDOFF_SDC_CHECKS)
	@echo "handoff-sdc-check: PASS"

# $(call handoff_sdc_check_rule,LEVEL,MODE,CORNER)
define handoff_sdc_check_rule
handoff-sdc-check-$(1)-$(2)-$(3): $$($(if $(filter tile,$(1)),TILE,TOP)_HANDOFF_SDC_DIR)/gpe_$(1)$(GRADE_SUFFIX)_$(2)_$(3).sdc
	@( $$(call handoff_sdc_check,gpe_$(1),$$($(if $(filter tile,$(1)),TILE,TOP)_HANDOFF_SDC_VARS),$$($(if $(filter tile,$(1)),TILE,TOP)_LOGS),$$($(if $(filter tile,$(1)),TILE,TOP)_REPORTS),$(2),$(3),$$<,handoff) ) \
	  > $$($(if $(filter tile,$(1)),TILE,TOP)_LOGS)/handoff_sdc_check_$(2)_$(3).log 2>&1 \
	  || { tail -30 $$($(if $(filter tile,$(1)),TILE,TOP)_LOGS)/handoff_sdc_check_$(2)_$(3).log; exit 1; }
	@tail -1 $$($(if $(filter tile,$(1)),TILE,TOP)_LOGS)/handoff_sdc_check_$(2)_$(3).log
endef

$(foreach level,tile top,$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_check_rule,$(level),$(mode),$(corner))))))

# The check must fail on the tile's func file at SS with the -max input
# delay of in_valid raised by 1 ps and the scan_in hold multicycle left out.
HANDOFF_SDC_SELFTEST := $(CHECKS_BUILD)/handoff_sdc_selftest

handoff-sdc-check-selftest: $(TILE_HANDOFF_SDC_DIR)/gpe_tile$(GRADE_SUFFIX)_func_SS.sdc
	@rm -rf $(HANDOFF_SDC_SELFTEST); mkdir -p $(HANDOFF_SDC_SELFTEST)
	@$(PYTHON) tests/cases/handoff_sdc_damaged.py $< $(HANDOFF_SDC_SELFTEST)/gpe_tile_func.sdc in_valid
	@( $(call handoff_sdc_check,gpe_tile,$(TILE_HANDOFF_SDC_VARS),$(HANDOFF_SDC_SELFTEST),$(HANDOFF_SDC_SELFTEST),func,SS,$(HANDOFF_SDC_SELFTEST)/gpe_tile_func.sdc,damaged) ) \
	  > $(HANDOFF_SDC_SELFTEST)/check.log 2>&1; \
	status=$$?; \
	log=$(HANDOFF_SDC_SELFTEST)/check.log; \
	if [ $$status -eq 1 ] \
	   && grep -qE '^  port in_valid: setup slack .*\(-(0\.99[0-9]|1\.00[0-9]) ps\)' $$log \
	   && grep -q '^  missing: set_multicycle_path -hold -from .*scan_in' $$log; then \
	  echo "handoff-sdc-check-selftest PASS: raised input delay and lost multicycle found"; \
	else \
	  tail -30 $$log; \
	  echo "handoff-sdc-check-selftest FAIL: exit status $$status, expected 1 with in_valid and the multicycle named"; \
	  exit 1; \
	fi
