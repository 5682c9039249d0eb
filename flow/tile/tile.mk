# ============================================================================
# tile.mk : gpe_tile synthesis, placement, views and equivalence
# ============================================================================

TILE_TOP   := gpe_tile
TILE_BUILD := $(BUILD)/tile
TILE_FLOW  := flow/tile

TILE_RTL ?= rtl/gpe_pkg.sv rtl/gpe_clock_gate.sv rtl/gpe_modmul.sv \
            rtl/gpe_tile_seq.sv rtl/gpe_tile_regs.sv rtl/gpe_tile.sv

# Synthesis and layout read the flow constraints, which leave scan_en free so
# that the shift paths get hold repair. The views read them without the
# input driver (GPE_TIMING_VIEWS).
TILE_SDC ?= constraints/gpe_tile_flow.sdc

TILE_SLICE_MAP := $(TILE_FLOW)/slice_map.csv
TILE_STAMPS    := $(TILE_BUILD)/stamps
TILE_LOGS      := $(TILE_BUILD)/logs
TILE_REPORTS   := $(TILE_BUILD)/reports
TILE_NETLIST   := $(TILE_BUILD)/synth.v

# A stage is redone when its script, the shared loader, the constraints, the
# stage before or the kit files that it is given change.
TILE_STAGE_COMMON := flow/common/stage.tcl $(TILE_SDC)
TILE_STAGE_VARS    = $(call kit_vars,$(LIBS_SS)) STAGE_SDC='$(TILE_SDC)' \
                     STAGE_REPORTS='$(TILE_REPORTS)'
TILE_STAGE_TEXT    = $(subst ',,$(TILE_STAGE_VARS))

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-views tile-equivalence tile tile-slice-map

tile-synth:     $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-gpl:       $(TILE_BUILD)/6_scan_stitch.odb $(TILE_REPORTS)/gpl_checks.ok
tile-place:     tile-gpl $(TILE_BUILD)/7_detail_place.odb $(TILE_REPORTS)/slice_figure.txt
tile-views:     $(TILE_BUILD)/views/gpe_tile.lef \
                $(TILE_BUILD)/views/gpe_tile_SS.lib \
                $(TILE_BUILD)/views/gpe_tile_TT.lib \
                $(TILE_BUILD)/views/gpe_tile_FF.lib
tile-equivalence:   $(TILE_BUILD)/equivalence/passed
tile:           tile-place tile-views tile-equivalence

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# SLVT twins are offered to synthesis but held to 28% of the cells.
TILE_SYNTH_LIBS = $(LIBS_SS_MAIN) $(LIBS_SS_SLVT)
TILE_SLVT_LIMIT := 28

$(eval $(call stamp_rule,$(TILE_STAMPS)/synth.sha,tools/synth_tile.tcl $(TILE_RTL) $(TILE_SDC),$(TILE_SYNTH_LIBS)))

$(TILE_NETLIST): $(TILE_STAMPS)/synth.sha
	@echo "tile: synthesis"
	@start=$$(date +%s); \
	$(call synth_run,tools/synth_tile.tcl,$(TILE_LOGS)/synth.log,$(TILE_TOP),$(TILE_RTL),$(TILE_SDC),$(TILE_SYNTH_LIBS),,$(TILE_BUILD)/synth); \
	echo "synth $$(( $$(date +%s) - start )) s" > $(TILE_BUILD)/synth/runtime.txt
	@cp $(TILE_BUILD)/synth/netlist.v $@
	@awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) / { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { share = 100 * slvt / cells; \
	        printf "cells %d slvt %d share %.1f%%\n", cells, slvt, share; \
	        if (share > $(TILE_SLVT_LIMIT)) exit 1 }' $@ > $(TILE_BUILD)/synth/slvt_share.txt; \
	status=$$?; cat $(TILE_BUILD)/synth/slvt_share.txt; \
	if [ $$status -ne 0 ]; then echo "SLVT share over $(TILE_SLVT_LIMIT)%"; rm -f $@; exit 1; fi

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call tile_stage,NAME,PREVIOUS NAME,EXTRA INPUTS)
# Runs $(TILE_FLOW)/NAME.tcl on the database of the previous stage.
define tile_stage
$(call stamp_rule,$(TILE_STAMPS)/$(1).sha,$(TILE_FLOW)/$(1).tcl $(TILE_STAGE_COMMON) $(TILE_STAMPS)/$(2).sha $(3),$(TILE_STAGE_TEXT))

$(TILE_BUILD)/$(1).odb: $(TILE_STAMPS)/$(1).sha | $(TILE_BUILD)/$(2).odb
	@echo "tile: $(1)"
	@start=$$$$(date +%s); \
	$$(call stage_run,$(TILE_FLOW)/$(1).tcl,$(TILE_LOGS)/$(1).log,$$(TILE_STAGE_VARS) STAGE_IN='$(TILE_BUILD)/$(2).odb' STAGE_OUT='$$@' $(4)); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(TILE_LOGS)/$(1).runtime
endef

$(eval $(call stamp_rule,$(TILE_STAMPS)/1_floorplan.sha,$(TILE_FLOW)/1_floorplan.tcl $(TILE_STAGE_COMMON) $(TILE_NETLIST),$(TILE_STAGE_TEXT)))

$(TILE_BUILD)/1_floorplan.odb: $(TILE_STAMPS)/1_floorplan.sha
	@echo "tile: 1_floorplan"
	@start=$$(date +%s); \
	$(call stage_run,$(TILE_FLOW)/1_floorplan.tcl,$(TILE_LOGS)/1_floorplan.log,$(TILE_STAGE_VARS) STAGE_IN='$(TILE_NETLIST)' STAGE_OUT='$@'); \
	echo "1_floorplan $$(( $$(date +%s) - start )) s" > $(TILE_LOGS)/1_floorplan.runtime

$(eval $(call tile_stage,2_power_grid,1_floorplan))
$(eval $(call tile_stage,3_scan_swap,2_power_grid))
$(eval $(call tile_stage,4_slices,3_scan_swap,$(TILE_SLICE_MAP),SLICE_MAP='$(TILE_SLICE_MAP)'))
$(eval $(call tile_stage,5_global_place,4_slices))
$(eval $(call tile_stage,6_scan_stitch,5_global_place))
$(eval $(call tile_stage,7_detail_place,6_scan_stitch))

# The checks that gate a landing, on the stitched global placement
$(TILE_REPORTS)/gpl_checks.ok: $(TILE_BUILD)/6_scan_stitch.odb $(TILE_FLOW)/gpl_checks.tcl flow/common/stage.tcl
	@echo "tile: checks after global placement"
	@rm -f $@
	@$(call stage_run,$(TILE_FLOW)/gpl_checks.tcl,$(TILE_LOGS)/gpl_checks.log,$(TILE_STAGE_VARS) STAGE_IN='$<')
	@grep '^check' $(TILE_LOGS)/gpl_checks.log
	@$(call stage_unmatched,$(TILE_LOGS)/gpl_checks.log)
	@echo "check unmatched_constraints: pass"
	@touch $@

# Slice registers against their sites after detailed placement
$(TILE_REPORTS)/slice_figure.txt: $(TILE_BUILD)/7_detail_place.odb scripts/slice_figure.py $(TILE_SLICE_MAP)
	python3 scripts/slice_figure.py $(TILE_BUILD)/7_detail_place.def $(TILE_SLICE_MAP) | tee $@.next
	@mv $@.next $@

# Map regeneration after a change of the floorplan or of register names
tile-slice-map: $(TILE_BUILD)/1_floorplan.odb
	python3 $(TILE_FLOW)/make_slice_map.py $(TILE_BUILD)/1_floorplan.def > $(TILE_SLICE_MAP)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Each corner in its own session, from constraints without set_driving_cell,
# which would otherwise be counted into every arc of the view.
$(TILE_BUILD)/views/gpe_tile.lef: $(TILE_BUILD)/7_detail_place.odb $(TILE_FLOW)/views.tcl
	@$(call stage_run,$(TILE_FLOW)/views.tcl,$(TILE_LOGS)/views_lef.log,$(TILE_STAGE_VARS) STAGE_IN='$<' VIEW_LEF='$@')

$(TILE_BUILD)/views/gpe_tile_%.lib: $(TILE_BUILD)/7_detail_place.odb $(TILE_FLOW)/views.tcl $(TILE_SDC)
	@$(call stage_run,$(TILE_FLOW)/views.tcl,$(TILE_LOGS)/views_$*.log,$(call kit_vars,$(LIBS_$*)) STAGE_SDC='$(TILE_SDC)' STAGE_REPORTS='$(TILE_REPORTS)' STAGE_IN='$<' GPE_TIMING_VIEWS=1 VIEW_LIB='$@' VIEW_CORNER='$*')

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist against the RTL
# ----------------------------------------------------------------------------

# The proof is redone when either netlist, the RTL or the job changes.
$(TILE_BUILD)/6_scan_stitch.v: $(TILE_BUILD)/6_scan_stitch.odb ;

$(eval $(call stamp_rule,$(TILE_STAMPS)/equivalence.sha,$(TILE_RTL) $(TILE_NETLIST) $(TILE_BUILD)/6_scan_stitch.v tools/equivalence.sh tools/netlist_drop_ports.py,$(LIBS_SS)))

$(TILE_BUILD)/equivalence/passed: $(TILE_STAMPS)/equivalence.sha
	@echo "tile: equivalence of the placed netlist"
	@rm -f $@
	@$(call equivalence_run,$(TILE_BUILD)/equivalence,$(TILE_TOP),$(TILE_RTL),$(TILE_NETLIST),$(TILE_BUILD)/6_scan_stitch.v,$(LIBS_SS),$(TILE_BUILD)/synth/stages,scan_out,{scan_en: 0})
	@touch $@
