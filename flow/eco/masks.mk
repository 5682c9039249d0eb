# ============================================================================
# masks.mk : changed-mask list of the metal-only ECO
# ============================================================================

# Layer names come from the kit's KLayout views. The layer properties name
# most layers, and the technology's LEF/DEF map names the die area.
MASK_LAYER_MAPS ?= $(ASAP7_DIR)/KLayout/asap7.lyp $(ASAP7_DIR)/KLayout/asap7.lyt
MASK_THREADS    ?= 4

MASK_REFERENCE ?= $(TOP_BUILD)/final.gds
MASK_REVISED   ?= $(TOP_ECO_BUILD)/final.gds
MASK_REPORT    ?= $(TOP_ECO_REPORTS)/mask_diff.txt
MASK_REGIONS   ?= $(TOP_ECO_REPORTS)/mask_regions.csv

# $(call mask_diff_run,REFERENCE,REVISED,REPORT,REGIONS)
mask_diff_run = $(PYTHON) scripts/mask_diff.py --reference $(1) --revised $(2) --top $(TOP_TOP) \
  $(addprefix --layer-map ,$(MASK_LAYER_MAPS)) --threads $(MASK_THREADS) \
  --report $(3) --regions $(4)

.PHONY: eco-mask-diff eco-mask-diff-selftest

# ----------------------------------------------------------------------------
# Release 1.3 against the ECO
# ----------------------------------------------------------------------------

# Neither GDS is a prerequisite, so this never restreams release 1.3's top.
# A missing file fails the script.
eco-mask-diff:
	@mkdir -p $(dir $(MASK_REPORT)) $(dir $(MASK_REGIONS))
	@echo "eco: mask XOR of $(MASK_REVISED) against $(MASK_REFERENCE)"
	@$(call mask_diff_run,$(MASK_REFERENCE),$(MASK_REVISED),$(MASK_REPORT),$(MASK_REGIONS))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

MASK_SELFTEST := $(BUILD)/eco/mask_selftest

# $(call mask_selftest_case,CASE,EXIT STATUS,TEXT IN THE VERDICT)
mask_selftest_case = \
  $(call mask_diff_run,$(MASK_SELFTEST)/reference.gds,$(MASK_SELFTEST)/$(1).gds,$(MASK_SELFTEST)/$(1).txt,$(MASK_SELFTEST)/$(1).csv) \
    > $(MASK_SELFTEST)/$(1).log 2>&1; \
  status=$$?; \
  verdict=$$(tail -1 $(MASK_SELFTEST)/$(1).log); \
  if [ $$status -eq $(2) ] && [[ $$verdict == "mask diff $(if $(filter 0,$(2)),PASS,FAIL): "*'$(3)'* ]]; then \
    echo "  $(1): exit $$status, $${verdict:0:100}"; \
  else \
    cat $(MASK_SELFTEST)/$(1).log; \
    echo "  $(1): exit $$status, expected $(2) with '$(3)'"; \
    failed=1; \
  fi

# The metal-only revision must pass. A moved cell must fail on its base
# layers, and so must a moved memory, which has no shapes, a layer missing
# from the maps and every input that cannot be read.
eco-mask-diff-selftest:
	@rm -rf $(MASK_SELFTEST)
	@$(PYTHON) tests/cases/mask_diff_cases.py $(MASK_SELFTEST)
	@failed=0; \
	$(call mask_selftest_case,reference,0,no layer differs); \
	$(call mask_selftest_case,metal_only,0,2 layers differ); \
	$(call mask_selftest_case,moved_cell,1,Active drawing (11/0)); \
	$(call mask_selftest_case,moved_memory,1,base layers differ: cells without shapes); \
	$(call mask_selftest_case,unknown_layer,1,base layers differ: not in layer map (63/0)); \
	$(call mask_selftest_case,other_top,1,no cell $(TOP_TOP)); \
	$(call mask_selftest_case,not_gds,1,cannot read); \
	$(call mask_selftest_case,missing,1,no file); \
	if [ $$failed -eq 0 ]; then \
	  echo "eco-mask-diff-selftest PASS"; \
	else \
	  echo "eco-mask-diff-selftest FAIL"; \
	  exit 1; \
	fi
