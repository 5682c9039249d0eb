# ============================================================================
# common.mk : ASAP7 kit paths, libraries and stage stamps
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef
ASAP7_RC_RULES := $(ASAP7_DIR)/rcx_patterns.rules

TECH_LEF      := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF_LVT  := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
CELL_LEF_RVT  := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
CELL_LEF_SLVT := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_LEFS     := $(CELL_LEF_LVT) $(CELL_LEF_RVT) $(CELL_LEF_SLVT)

# ----------------------------------------------------------------------------
# Liberty by corner and threshold
# ----------------------------------------------------------------------------

# $(call asap7_libs,CORNER,VT) with CORNER in SS TT FF and VT in LVT RVT SLVT
asap7_libs = $(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
  AO_$(2)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
  OA_$(2)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
  SEQ_$(2)_$(1)_nldm_220123.lib)

LIBS_SS_MAIN := $(call asap7_libs,SS,LVT) $(call asap7_libs,SS,RVT)
LIBS_SS_SLVT := $(call asap7_libs,SS,SLVT)
LIBS_SS      := $(LIBS_SS_MAIN) $(LIBS_SS_SLVT)
LIBS_TT      := $(call asap7_libs,TT,LVT) $(call asap7_libs,TT,RVT) $(call asap7_libs,TT,SLVT)
LIBS_FF      := $(call asap7_libs,FF,LVT) $(call asap7_libs,FF,RVT) $(call asap7_libs,FF,SLVT)

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The kit ships typical views only, so every corner reads the same file.
SRAM_PAIR_LEF   := $(ASAP7_LEF_DIR)/fakeram_256x64.lef
SRAM_PAIR_LIB   := $(ASAP7_LIB_DIR)/fakeram_256x64.lib
SRAM_PREFIX_LEF := $(ASAP7_LEF_DIR)/fakeram7_256x32.lef
SRAM_PREFIX_LIB := $(ASAP7_LIB_DIR)/fakeram7_256x32.lib
SRAM_LEFS       := $(SRAM_PAIR_LEF) $(SRAM_PREFIX_LEF)
SRAM_LIBS       := $(SRAM_PAIR_LIB) $(SRAM_PREFIX_LIB)

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp lists the hash of each input of a stage and is rewritten only when
# one of them changes, so make redoes a stage on new content and never on a
# new date alone. A stage takes the stamp of the stage before it as an input
# in place of that stage's database, whose bytes differ from run to run.
# $(call stamp_rule,STAMP,INPUT FILES,EXTRA TEXT)
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $$(sort $(2)) > $$@.next
	@printf '%s\n' '$(3)' >> $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next; \
	 else mv $$@.next $$@; echo "stamp: $$(notdir $$@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout stage inputs
# ----------------------------------------------------------------------------

# The constraints source the sign-off helper for port budgets
SDC_HELPER_DIR := /opt/signoff

KIT_TRACKS_TCL := $(ASAP7_DIR)/openRoad/make_tracks.tcl
KIT_RC_TCL     := $(ASAP7_DIR)/setRC.tcl

# $(call kit_vars,LIBS,EXTRA LEFS) gives the variables that flow/common/stage.tcl reads
kit_vars = KIT_TECH_LEF='$(TECH_LEF)' KIT_LEFS='$(CELL_LEFS) $(2)' KIT_LIBS='$(1)' \
  KIT_RC_TCL='$(KIT_RC_TCL)' KIT_TRACKS_TCL='$(KIT_TRACKS_TCL)'
