# Continuous integration

# The quick checks and the builds that every group reads (the synthesis and floorplan of 1.0,
# whose pins the other builds copy, and the patched copies of the RTL) run first, one after the
# other. The rest runs in three groups side by side, each a make of its own at a pinned thread
# count, and the counts add up to 15. Each group builds in folders of its own, so no stage is
# ever built by two makes at once. A group stops at its first failure, the others run to their
# end, and the target fails if any group failed.
CI_DIR := $(BUILD)/ci

CI_shared_THREADS := 15
CI_shared_TARGETS := model-test cases-check script-faults grade-files-check ir-feeds-table-negative drop-split-negative \
	lp-rtl iso-rtl reset-rtl floorplan

CI_GROUPS := sources release lowpower

# Sign-off's bench, mutants and coverage, the RTL simulations, the reset bench (also through sign-off's
# coverage check of each reset revision) and the isolation patch's proof
CI_sources_THREADS := 7
CI_sources_TARGETS := lp-mutants mutants coverage bench-probe xcheck reset-bench reset-coverage reset-bench-negative \
	reset-bench-mend-negative reset-bench-kept-copy-negative reset-xcheck ci-frozen-synthesis iso-rtl-equiv iso-rtl-equiv-negative

# Release 1.0, the 1.125 GHz grade and the isolation revisions' netlist edit
CI_release_THREADS := 4
CI_release_TARGETS := place equiv-place early check-layout check-layout-negative gating-synth \
	fast-place fast-equiv-place fast-early fast-check-layout \
	iso-isolation-netlist-equiv iso-isolation-netlist-negative

# The low-power and compact builds
CI_lowpower_THREADS := 4
CI_lowpower_TARGETS := lp-place lp-equiv-place lp-early lp-check-layout ci-compact-synthesis \
	compact-sources-check compact-place compact-equiv-place compact-early compact-check-layout \
	compact-check-layout-area-negative

.PHONY: ci ci-shared $(addprefix ci-,$(CI_GROUPS)) ci-frozen-synthesis ci-compact-synthesis

# Copy a synthesis into a build that reads the same sources, script and constraints: from, to
# The copy keeps the file dates and points its file list at its own sources. The synthesis
# stage still compares its input record by content and runs again where that differs.
define ci_copy_synthesis
	rm -rf $(2)
	@mkdir -p $(dir $(2))
	cp -a $(1) $(2)
	@sed -i 's|$(abspath $(1))/|$(abspath $(2))/|' $(2)/files.f
endef

# The proof of the isolation patch synthesizes the frozen RTL as 1.0 does.
ci-frozen-synthesis:
	$(call ci_copy_synthesis,$(SYNTH_DIR),$(ISO_PROOF_DIR)/frozen/synth)

# The compact build synthesizes the low-power build's patched RTL.
ci-compact-synthesis:
	$(call ci_copy_synthesis,$(LP_BUILD)/synth,$(COMPACT_BUILD)/synth)

# Run a group's targets in order, each in a make of its own: group
# A target's output goes to the group's log and a line about it to the console. The group's
# mark is written only when every target passed.
define ci_run_group
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).passed
	@: > $(CI_DIR)/$(1).log
	@echo "ci $(1): $(words $(CI_$(1)_TARGETS)) targets at $(CI_$(1)_THREADS) threads, log in $(CI_DIR)/$(1).log"
	@group_start=$$(date +%s); \
	for target in $(CI_$(1)_TARGETS); do \
	  start=$$(date +%s); \
	  echo "ci $(1): $$target" >> $(CI_DIR)/$(1).log; \
	  if $(MAKE) --no-print-directory THREADS=$(CI_$(1)_THREADS) $$target >> $(CI_DIR)/$(1).log 2>&1; then \
	    echo "ci $(1): $$target passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "ci $(1): $$target FAILED after $$(( $$(date +%s) - start )) s"; exit 1; \
	  fi; \
	done; \
	echo "ci $(1): every target passed in $$(( $$(date +%s) - group_start )) s"
	@touch $(CI_DIR)/$(1).passed
endef

ci-shared:
	$(call ci_run_group,shared)

$(addprefix ci-,$(CI_GROUPS)): ci-%:
	$(call ci_run_group,$*)

# Start the groups together once the shared builds stand, and wait for all of them.
ci:
	@start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory ci-shared; then \
	  echo "ci: last lines of $(CI_DIR)/shared.log"; tail -n 40 $(CI_DIR)/shared.log; \
	  echo "ci: FAIL in the shared builds"; exit 1; \
	fi; \
	for group in $(CI_GROUPS); do \
	  $(MAKE) --no-print-directory ci-$$group & \
	done; \
	wait; \
	failed=""; \
	for group in $(CI_GROUPS); do \
	  test -f $(CI_DIR)/$$group.passed || failed="$$failed $$group"; \
	done; \
	for group in $$failed; do \
	  echo "ci: last lines of $(CI_DIR)/$$group.log"; tail -n 40 $(CI_DIR)/$$group.log; \
	done; \
	test -z "$$failed" || { echo "ci: FAIL in$$failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "ci: all steps passed in $$(( $$(date +%s) - start )) s"
