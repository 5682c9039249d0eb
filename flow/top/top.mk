# ============================================================================
# top.mk : gpe_top synthesis, floorplan, grid and global placement
# ============================================================================

TOP_TOP   := gpe_top
TOP_BUILD := $(BUILD)/top
TOP_FLOW  := flow/top

# Every RTL file, package first: the tile's files declare its ports, and its
# body stays a black box.
TOP_RTL ?= rtl/gpe_pkg.sv $(filter-out rtl/gpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/gpe_top_flow.sdc

# The tile's abstract and slow timing view from the tile flow
TOP_TILE_LEF ?= $(BUILD)/tile/views/gpe_tile.lef
TOP_TILE_LIB ?= $(BUILD)/tile/views/gpe_tile_SS.lib

TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_NETLIST := $(TOP_BUILD)/synth/netlist.v

TOP_LIBS := $(LIBS_SS_MAIN) $(TOP_TILE_LIB) $(SRAM_LIBS)
TOP_LEFS := $(SRAM_LEFS) $(TOP_TILE_LEF)

TOP_STAGE_COMMON := flow/common/stage.tcl flow/common/common.mk $(TOP_FLOW)/top.mk \
                    $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
TOP_STAGE_VARS    = $(call kit_vars,$(TOP_LIBS),$(TOP_LEFS)) STAGE_SDC='$(TOP_SDC)' \
                    STAGE_REPORTS='$(TOP_REPORTS)'

OPENROAD ?= openroad

.PHONY: top-synth top-floorplan top-gpl top-bump-sources

top-synth:        $(TOP_NETLIST)
top-floorplan:    $(TOP_BUILD)/4_power_grid.odb
top-gpl:          $(TOP_BUILD)/5_global_place.odb $(TOP_BUILD)/top_gpl.png
top-bump-sources: $(TOP_FLOW)/bump_sources.toml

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
# Runs $(TOP_FLOW)/NAME.tcl on the database of the previous stage.
define top_stage
$(call stamp_rule,$(TOP_STAMPS)/$(1).sha,$(TOP_FLOW)/$(1).tcl $(TOP_STAGE_COMMON) $(TOP_STAMPS)/$(2).sha $(3))

$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1).sha | $(TOP_BUILD)/$(2).odb
	@echo "top: $(1)"
	@start=$$$$(date +%s); \
	$$(call stage_run,$(TOP_FLOW)/$(1).tcl,$(TOP_LOGS)/$(1).log,$$(TOP_STAGE_VARS) STAGE_IN='$(TOP_BUILD)/$(2).odb' STAGE_OUT='$$@' $(4)); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(TOP_LOGS)/$(1).runtime
endef

$(eval $(call stamp_rule,$(TOP_STAMPS)/1_floorplan.sha,$(TOP_FLOW)/1_floorplan.tcl $(TOP_STAGE_COMMON) $(TOP_NETLIST)))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan.sha
	@echo "top: 1_floorplan"
	@start=$$(date +%s); \
	$(call stage_run,$(TOP_FLOW)/1_floorplan.tcl,$(TOP_LOGS)/1_floorplan.log,$(TOP_STAGE_VARS) STAGE_IN='$(TOP_NETLIST)' STAGE_OUT='$@'); \
	echo "1_floorplan $$(( $$(date +%s) - start )) s" > $(TOP_LOGS)/1_floorplan.runtime

$(eval $(call top_stage,2_pins,1_floorplan))
$(eval $(call top_stage,3_taps,2_pins))
$(eval $(call top_stage,4_power_grid,3_taps))
$(eval $(call top_stage,5_global_place,4_power_grid))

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
