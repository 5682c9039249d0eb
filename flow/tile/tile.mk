# ============================================================================
# tile.mk : gpe_tile synthesis, placement, views and equivalence
# ============================================================================

TILE_TOP   := gpe_tile
TILE_BUILD := $(BUILD)/tile$(GRADE_SUFFIX)
TILE_FLOW  := flow/tile

TILE_RTL ?= rtl/gpe_pkg.sv rtl/gpe_clock_gate.sv rtl/gpe_modmul.sv \
            rtl/gpe_tile_seq.sv rtl/gpe_tile_regs.sv rtl/gpe_tile.sv

# Synthesis and layout read the flow constraints, which leave scan_en free so
# that the shift paths get hold repair. The views read them without the
# input driver (GPE_TIMING_VIEWS).
TILE_SDC ?= constraints/gpe_tile$(GRADE_SUFFIX)_flow.sdc

TILE_SLICE_MAP  := $(TILE_FLOW)/slice_map.csv
TILE_SPARE_PLAN := flow/spares/gpe_tile$(GRADE_SUFFIX).csv
TILE_STAMPS     := $(TILE_BUILD)/stamps
TILE_LOGS       := $(TILE_BUILD)/logs
TILE_REPORTS    := $(TILE_BUILD)/reports
TILE_NETLIST    := $(TILE_BUILD)/synth.v

# A stage is redone when its script, the shared loader, the constraints, the
# stage before or the kit files that it is given change.
TILE_STAGE_COMMON := flow/common/stage.tcl flow/common/clock_repair.tcl $(TILE_SDC)
TILE_STAGE_VARS    = $(call kit_vars,$(LIBS_SS)) STAGE_SDC='$(TILE_SDC)' \
                     STAGE_REPORTS='$(TILE_REPORTS)'
TILE_STAGE_TEXT    = $(subst ',,$(TILE_STAGE_VARS))

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-views tile-equivalence tile tile-slice-map
.PHONY: tile-cts tile-route tile-final tile-gds tile-signoff tile-eco tile-picture

tile-synth:     $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-gpl:       $(TILE_BUILD)/6_scan_stitch.odb $(TILE_REPORTS)/gpl_checks.ok
tile-place:     tile-gpl $(TILE_BUILD)/7_detail_place.odb $(TILE_REPORTS)/slice_figure.txt
tile-views:     $(TILE_BUILD)/views/gpe_tile.lef \
                $(TILE_BUILD)/views/gpe_tile_SS.lib \
                $(TILE_BUILD)/views/gpe_tile_TT.lib \
                $(TILE_BUILD)/views/gpe_tile_FF.lib \
                $(TILE_BUILD)/views/gpe_tile.gds \
                $(TILE_REPORTS)/clock_insertion.txt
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
$(eval $(call tile_stage,7_detail_place,6_scan_stitch,$(TILE_FLOW)/vt_swap.tcl flow/common/spares.tcl $(TILE_SPARE_PLAN),SPARE_PLAN='$(TILE_SPARE_PLAN)'))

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
# Clock tree and routing
# ----------------------------------------------------------------------------

# From the clock tree on, setup is repaired at SS and hold at SS and FF in one
# session, and every stage after the tree reads the constraints with the port
# budgets counted from the mean register arrival.
TILE_CORNER_VARS = KIT_LIBS_FF='$(LIBS_FF)' SLICE_MAP='$(TILE_SLICE_MAP)'
TILE_ROUTED_VARS = $(TILE_CORNER_VARS) CLOCK_TREE_BUILT=1

# $(call tile_corner_stage,NAME,PREVIOUS NAME,EXTRA INPUTS,VARIABLES)
define tile_corner_stage
$(call stamp_rule,$(TILE_STAMPS)/$(1).sha,$(TILE_FLOW)/$(1).tcl $(TILE_FLOW)/corners.tcl $(TILE_STAGE_COMMON) $(TILE_STAMPS)/$(2).sha $(3),$(TILE_STAGE_TEXT) $(subst ',,$(4)))

$(TILE_BUILD)/$(1).odb: $(TILE_STAMPS)/$(1).sha | $(TILE_BUILD)/$(2).odb
	@echo "tile: $(1)"
	@start=$$$$(date +%s); \
	$$(call stage_run,$(TILE_FLOW)/$(1).tcl,$(TILE_LOGS)/$(1).log,$$(TILE_STAGE_VARS) STAGE_IN='$(TILE_BUILD)/$(2).odb' STAGE_OUT='$$@' $(4)); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(TILE_LOGS)/$(1).runtime
endef

$(eval $(call tile_corner_stage,8_cts,7_detail_place,$(TILE_FLOW)/vt_swap.tcl $(TILE_SLICE_MAP),$(TILE_CORNER_VARS)))
$(eval $(call tile_corner_stage,9_global_route,8_cts,$(TILE_FLOW)/vt_swap.tcl $(TILE_SLICE_MAP),$(TILE_ROUTED_VARS)))
$(eval $(call tile_corner_stage,10_detail_route,9_global_route,,$(TILE_ROUTED_VARS)))
$(eval $(call tile_corner_stage,11_final,10_detail_route,$(TILE_FLOW)/handoff.tcl flow/common/spares.tcl,$(TILE_ROUTED_VARS) KIT_RC_RULES='$(ASAP7_RC_RULES)'))

$(TILE_BUILD)/11_final.def $(TILE_BUILD)/11_final.v $(TILE_BUILD)/11_final_SS.spef \
$(TILE_BUILD)/11_final_TT.spef $(TILE_BUILD)/11_final_FF.spef: $(TILE_BUILD)/11_final.odb ;

# ----------------------------------------------------------------------------
# ECO on the routed tile
# ----------------------------------------------------------------------------

# Repairs what the whole sign-off run left, judged with that run's parasitics.
# It is built only on request (make tile-eco, or TILE_LAST=12_eco for the
# hand-off files).
TILE_ECO_PARASITICS ?= $(BUILD)/signoff_tile$(GRADE_SUFFIX)/parasitics

$(eval $(call stamp_rule,$(TILE_STAMPS)/12_eco.sha,$(TILE_FLOW)/eco.tcl $(TILE_FLOW)/corners.tcl $(TILE_FLOW)/handoff.tcl flow/common/spares.tcl $(TILE_STAGE_COMMON) $(TILE_STAMPS)/11_final.sha $(TILE_ECO_PARASITICS)/SS.spef $(TILE_ECO_PARASITICS)/FF.spef,$(TILE_STAGE_TEXT)))

$(TILE_BUILD)/12_eco.odb: $(TILE_STAMPS)/12_eco.sha | $(TILE_BUILD)/11_final.odb
	@echo "tile: 12_eco"
	@start=$$(date +%s); \
	$(call stage_run,$(TILE_FLOW)/eco.tcl,$(TILE_LOGS)/12_eco.log,$(TILE_STAGE_VARS) STAGE_IN='$(TILE_BUILD)/11_final.odb' STAGE_OUT='$@' $(TILE_ROUTED_VARS) KIT_RC_RULES='$(ASAP7_RC_RULES)' ECO_PARASITICS='$(TILE_ECO_PARASITICS)'); \
	echo "12_eco $$(( $$(date +%s) - start )) s" > $(TILE_LOGS)/12_eco.runtime

$(TILE_BUILD)/12_eco.def $(TILE_BUILD)/12_eco.v $(TILE_BUILD)/12_eco_SS.spef \
$(TILE_BUILD)/12_eco_TT.spef $(TILE_BUILD)/12_eco_FF.spef: $(TILE_BUILD)/12_eco.odb ;

tile-eco: $(TILE_BUILD)/12_eco.odb

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The last layout stage, 11_final or the ECO stage 12_eco, gives the tile's
# hand-off files, and the GDS is streamed from its DEF.
TILE_LAST ?= 11_final
TILE_HANDOFF := $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v \
                $(TILE_BUILD)/final_SS.spef $(TILE_BUILD)/final_TT.spef $(TILE_BUILD)/final_FF.spef

$(TILE_BUILD)/final.odb: $(TILE_BUILD)/$(TILE_LAST).odb
	@for kind in .def .v _SS.spef _TT.spef _FF.spef .odb; do \
	  cp $(TILE_BUILD)/$(TILE_LAST)$$kind $(TILE_BUILD)/final$$kind || exit 1; \
	done

$(filter-out %.odb,$(TILE_HANDOFF)): $(TILE_BUILD)/final.odb ;

TILE_CELL_GDS := $(addprefix $(ASAP7_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.def $(TILE_FLOW)/stream_gds.py
	@echo "tile: GDS"
	@rm -f $@
	@klayout -zz -r $(TILE_FLOW)/stream_gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lef_files='$(TECH_LEF) $(CELL_LEFS)' \
	  -rd cell_gds='$(TILE_CELL_GDS)' > $(TILE_LOGS)/gds.log 2>&1 || { tail -20 $(TILE_LOGS)/gds.log; exit 1; }
	@tail -1 $(TILE_LOGS)/gds.log

tile-cts:   $(TILE_BUILD)/8_cts.odb
tile-route: $(TILE_BUILD)/10_detail_route.odb
tile-final: $(TILE_HANDOFF) $(TILE_BUILD)/final.gds
tile-gds:   $(TILE_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# From the routed tile. Each corner in its own session, from constraints
# without set_driving_cell, which would otherwise be counted into every arc
# of the view, and with that corner's parasitics. Each session also writes
# the mean register arrival that the top balances its own registers to.
$(TILE_BUILD)/views/gpe_tile.lef: $(TILE_BUILD)/final.odb $(TILE_FLOW)/views.tcl
	@$(call stage_run,$(TILE_FLOW)/views.tcl,$(TILE_LOGS)/views_lef.log,$(TILE_STAGE_VARS) STAGE_IN='$<' VIEW_LEF='$@')

$(TILE_BUILD)/views/gpe_tile_%.lib: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final_%.spef $(TILE_FLOW)/views.tcl $(TILE_SDC)
	@$(call stage_run,$(TILE_FLOW)/views.tcl,$(TILE_LOGS)/views_$*.log,$(call kit_vars,$(LIBS_$*)) STAGE_SDC='$(TILE_SDC)' STAGE_REPORTS='$(TILE_REPORTS)' STAGE_IN='$<' GPE_TIMING_VIEWS=1 VIEW_LIB='$@' VIEW_CORNER='$*' VIEW_SPEF='$(TILE_BUILD)/final_$*.spef')
	@grep '^views:' $(TILE_LOGS)/views_$*.log

$(TILE_BUILD)/views/gpe_tile.gds: $(TILE_BUILD)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(TILE_REPORTS)/clock_insertion.txt: $(TILE_BUILD)/views/gpe_tile_SS.lib $(TILE_BUILD)/views/gpe_tile_TT.lib $(TILE_BUILD)/views/gpe_tile_FF.lib
	@for corner in SS TT FF; do head -1 $(TILE_REPORTS)/clock_insertion_$$corner.txt; done | tee $@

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

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------

# 0.085 um a pixel gives about 800 pixels over the die's width.
$(TILE_BUILD)/tile_final.png: $(TILE_BUILD)/final.def $(TILE_FLOW)/picture.tcl
	@echo "tile: picture"
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF='$<' PICTURE='$@' PICTURE_RESOLUTION=0.085 \
	  $(call kit_vars,,) \
	  openroad -no_init -no_splash -exit $(TILE_FLOW)/picture.tcl > $(TILE_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/picture.log; exit 1; }

tile-picture: $(TILE_BUILD)/tile_final.png

# One whole sign-off run at a time on this machine
tile-signoff: tile-final
	signoff run signoff/gpe_tile$(GRADE_SUFFIX).toml --out $(BUILD)/signoff_tile$(GRADE_SUFFIX)
