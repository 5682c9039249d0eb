# ============================================================================
# spares.mk : spare cell plans of the tile and the top
# ============================================================================

# The flow reads the committed tables. They are made again from the placed
# layouts of the grade after a change of floorplan, rows or logic mix. The
# target builds nothing, so a missing layout fails it.
SPARE_LEFS = $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF)

.PHONY: spare-plan spare-mapping
spare-plan:
	$(PYTHON) flow/spares/spare_plan.py --level tile --def $(TILE_BUILD)/6_scan_stitch.def \
	  --source $(TILE_BUILD)/6_scan_stitch.def --lef $(CELL_LEFS) --slice-map $(TILE_SLICE_MAP) \
	  > $(TILE_SPARE_PLAN).next
	@mv $(TILE_SPARE_PLAN).next $(TILE_SPARE_PLAN)
	$(PYTHON) flow/spares/spare_plan.py --level top --def $(TOP_BUILD)/5_global_place.def \
	  --source $(TOP_BUILD)/5_global_place.def --lef $(SPARE_LEFS) \
	  > $(TOP_SPARE_PLAN).next
	@mv $(TOP_SPARE_PLAN).next $(TOP_SPARE_PLAN)
	@head -3 $(TILE_SPARE_PLAN) | tail -2
	@head -3 $(TOP_SPARE_PLAN) | tail -2

# Interrupt difference of run R18 on the control band's spares
spare-mapping:
	@$(PYTHON) flow/spares/spare_plan.py --mapping

# ----------------------------------------------------------------------------
# Pictures of one spare group in each level
# ----------------------------------------------------------------------------

SPARE_PICTURE_TILE_GROUP ?= t08
SPARE_PICTURE_TOP_GROUP  ?= b00

.PHONY: spare-pictures
spare-pictures: $(TILE_REPORTS)/spare_group.png $(TOP_REPORTS)/spare_group.png

$(TILE_REPORTS)/spare_group.png: $(TILE_BUILD)/final.def flow/common/spare_picture.tcl
	@mkdir -p $(dir $@)
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF='$<' PICTURE='$@' PICTURE_GROUP=$(SPARE_PICTURE_TILE_GROUP) \
	  $(call kit_vars,,) \
	  $(OPENROAD) -gui -no_init -no_splash flow/common/spare_picture.tcl > $(TILE_LOGS)/spare_picture.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/spare_picture.log; exit 1; }

$(TOP_REPORTS)/spare_group.png: $(TOP_BUILD)/final.def flow/common/spare_picture.tcl
	@mkdir -p $(dir $@)
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF='$<' PICTURE='$@' PICTURE_GROUP=$(SPARE_PICTURE_TOP_GROUP) \
	  $(call kit_vars,,$(TOP_LEFS)) \
	  $(OPENROAD) -gui -no_init -no_splash flow/common/spare_picture.tcl > $(TOP_LOGS)/spare_picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/spare_picture.log; exit 1; }
