# ============================================================================
# tools.mk : synthesis, layout and equivalence commands
# ============================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS   ?= $(or $(THREADS),8)
EQCHECK_WALL  ?= 900

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synth_run,SCRIPT,LOG,TOP,RTL FILES,SDC,CELL LIBS,MACRO LIBS,OUT DIR)
# The script writes OUT/netlist.v, OUT/stages and its reports.
synth_run = mkdir -p $(8) $(dir $(2)) && \
  env SYNTH_TOP='$(3)' SYNTH_RTL='$(abspath $(4))' SYNTH_SDC='$(abspath $(5))' \
      SYNTH_LIBS='$(6)' SYNTH_MACRO_LIBS='$(7)' SYNTH_OUT='$(abspath $(8))' \
      SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' SYNTH_THREADS=$(SYNTH_THREADS) \
  $(SYNTH) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call stage_run,SCRIPT,LOG,VARIABLES)
# VARIABLES are NAME='value' words for the stage script (flow/common/stage.tcl).
stage_run = mkdir -p $(dir $(2)) && \
  env $(3) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit $(1) \
  > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# $(call stage_unmatched,LOG) fails where the constraints, as read in that
# stage, named an object that the design lacks.
stage_unmatched = ! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $(1) \
  || { echo "check unmatched_constraints: FAIL"; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equivalence_run,DIR,TOP,RTL FILES,SYNTHESIZED NETLIST,PLACED NETLIST,LIBS,STAGES DIR,TIED-OFF OUTPUTS,CONSTANTS)
# CONSTANTS is a map such as {scan_en: 0}.
equivalence_run = EQCHECK_WALL=$(EQCHECK_WALL) EQCHECK_THREADS=$(PNR_THREADS) \
  $(TOOLS_DIR)/equivalence.sh $(1) $(2) '$(abspath $(3))' $(abspath $(4)) $(abspath $(5)) \
  '$(6)' $(abspath $(7)) '$(8)' '$(9)'
