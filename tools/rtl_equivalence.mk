# ============================================================================
# rtl_equivalence.mk : RTL against release 1.2's patched sources
# ============================================================================

RTL_EQUIVALENCE_BUILD   := $(BUILD)/rtl_equivalence
RTL_EQUIVALENCE_RELEASE ?= e22cf73
RTL_EQUIVALENCE_PATCH   ?= eco/interrupt/rtl.patch
RTL_EQUIVALENCE_FAULTS  ?= $(sort $(wildcard tests/cases/interrupt_fault_*.patch))
RTL_EQUIVALENCE_LIBS     = $(LIBS_SS_MAIN) $(SRAM_LIBS)
RTL_EQUIVALENCE_THREADS ?= 2
RTL_EQUIVALENCE_WALL    ?= 600

# $(call rtl_equivalence_run,DIR,GOLDEN RTL FOLDER,CANDIDATE RTL FOLDER)
rtl_equivalence_run = EQCHECK_WALL=$(RTL_EQUIVALENCE_WALL) EQCHECK_THREADS=$(RTL_EQUIVALENCE_THREADS) \
  $(TOOLS_DIR)/rtl_equivalence.sh $(1) gpe_top $(2) $(3) '$(RTL_EQUIVALENCE_LIBS)' gpe_tile 'clk fclk'

.PHONY: rtl-equivalence rtl-equivalence-release rtl-equivalence-selftest

# Release sources from the commit and its patch, as the release was built
rtl-equivalence-release:
	@rm -rf $(RTL_EQUIVALENCE_BUILD)/release
	@mkdir -p $(RTL_EQUIVALENCE_BUILD)/release
	@git archive -o $(RTL_EQUIVALENCE_BUILD)/release.tar $(RTL_EQUIVALENCE_RELEASE) rtl
	@git show $(RTL_EQUIVALENCE_RELEASE):$(RTL_EQUIVALENCE_PATCH) > $(RTL_EQUIVALENCE_BUILD)/release.patch
	@tar -xf $(RTL_EQUIVALENCE_BUILD)/release.tar -C $(RTL_EQUIVALENCE_BUILD)/release
	@patch -p1 -F0 -s --no-backup-if-mismatch -d $(RTL_EQUIVALENCE_BUILD)/release \
	  -i $(abspath $(RTL_EQUIVALENCE_BUILD)/release.patch)

# The RTL against the release, every register paired by name
rtl-equivalence: rtl-equivalence-release
	@echo "rtl equivalence: rtl against $(RTL_EQUIVALENCE_RELEASE) with $(RTL_EQUIVALENCE_PATCH)"
	@$(call rtl_equivalence_run,$(RTL_EQUIVALENCE_BUILD)/run,$(RTL_EQUIVALENCE_BUILD)/release/rtl,rtl) \
	  > $(RTL_EQUIVALENCE_BUILD)/run.log 2>&1; \
	status=$$?; \
	cat $(RTL_EQUIVALENCE_BUILD)/run.log; \
	if [ $$status -eq 0 ]; then \
	  echo "rtl-equivalence PASS"; \
	else \
	  echo "rtl-equivalence FAIL: exit status $$status"; \
	  exit 1; \
	fi

# Each interrupt fault, applied to a copy of the RTL, must be found unequal
rtl-equivalence-selftest: rtl-equivalence-release
	@test -n "$(RTL_EQUIVALENCE_FAULTS)" || { echo "rtl-equivalence-selftest FAIL: no fault patches"; exit 1; }
	@status=0; \
	for fault in $(RTL_EQUIVALENCE_FAULTS); do \
	  case_dir=$(RTL_EQUIVALENCE_BUILD)/selftest/$$(basename $$fault .patch); \
	  rm -rf $$case_dir; mkdir -p $$case_dir; cp -r rtl $$case_dir/rtl; \
	  if ! patch -p1 -F0 -s --no-backup-if-mismatch -d $$case_dir -i $(CURDIR)/$$fault; then \
	    echo "rtl-equivalence-selftest FAIL: $$fault does not apply"; status=1; continue; \
	  fi; \
	  $(call rtl_equivalence_run,$$case_dir/run,$(RTL_EQUIVALENCE_BUILD)/release/rtl,$$case_dir/rtl) \
	    > $$case_dir/run.log 2>&1; \
	  result=$$?; \
	  cat $$case_dir/run.log; \
	  if [ $$result -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$case_dir/run.log; then \
	    echo "rtl-equivalence-selftest PASS: $$fault found unequal"; \
	  else \
	    echo "rtl-equivalence-selftest FAIL: $$fault, exit status $$result, expected 1 with a difference"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
