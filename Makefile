# Motion estimator build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build
SIGNOFF := signoff run signoff/ime.toml
RELEASE_SIGNOFF := signoff run signoff/ime_eco.toml
# --release or --record for a release run
SIGNOFF_FLAGS ?=

export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include flow/flow.mk
include flow/power_breakdown.mk
include flow/views.mk
include flow/hold_eco.mk
include flow/fast.mk
include flow/lp.mk
include flow/compact.mk
include flow/iso.mk
include flow/iso_rtl.mk
include flow/bound.mk
include flow/ir_pitch.mk
include flow/ir_feeds.mk
include flow/grid.mk
include flow/reset.mk

.PHONY: all test ci cases cases-check model-test bench mutants coverage early \
        script-faults gating-synth scan-shift scan-shift-negative xcheck-netlist \
        xcheck-netlist-negative vt-share gating-share layout-checks power-ratios checks \
        checks-negative signoff signoff-builds starts-check starts-check-negative signoff-1.0 signoff-1.1 clean

all: place

# Model and generated cases
model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -x scripts tests/cases $(BUILD)/cases
	@echo "cases: tests/cases matches the model"

# Sign-off checks on the sources
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) --only coverage --out $(BUILD)/signoff/coverage -j $(THREADS)

early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(LAYOUT_BUILD)/signoff/early -j $(THREADS)

# Own checks on a bad input each, which they must refuse
script-faults:
	@if $(PYTHON) scripts/gating_share.py tests/cases/scripts/ungated.v; then \
	  echo "script-faults: FAIL, the gating check passed free-running flops"; exit 1; fi
	@if $(PYTHON) scripts/vt_share.py tests/cases/scripts/slvt_heavy.v; then \
	  echo "script-faults: FAIL, the Vt check passed an SLVT-heavy netlist"; exit 1; fi
	@if $(PYTHON) scripts/power_ratio.py --full tests/cases/scripts/power_full.json \
	  --idle tests/cases/scripts/power_idle_high.json --merge tests/cases/scripts/power_merge.json; then \
	  echo "script-faults: FAIL, the power check passed an idle window at 22% of full load"; exit 1; fi
	@$(PYTHON) scripts/power_ratio.py --full tests/cases/scripts/power_full.json \
	  --idle tests/cases/scripts/power_idle_low.json --merge tests/cases/scripts/power_merge.json --full-max-mw 35.0 \
	  > $(BUILD)/power_target_fault.log; \
	  if [ $$? -eq 0 ] || ! grep -q "FAIL, full-load cell power of 36.0000 mW is above 35.0 mW" $(BUILD)/power_target_fault.log; then \
	  cat $(BUILD)/power_target_fault.log; echo "script-faults: FAIL, the power check passed full-load cell power above its target"; exit 1; fi
	@$(PYTHON) scripts/power_ratio.py --full tests/cases/scripts/power_full.json \
	  --idle tests/cases/scripts/power_idle_low.json --merge tests/cases/scripts/power_merge.json --idle-below-mw 1.0 \
	  > $(BUILD)/power_below_fault.log; \
	  if [ $$? -eq 0 ] || ! grep -q "FAIL, idle cell power of .* is not below 1.0 mW" $(BUILD)/power_below_fault.log; then \
	  cat $(BUILD)/power_below_fault.log; echo "script-faults: FAIL, the power check passed idle power above its bound"; exit 1; fi
	@rm -rf $(BUILD)/grade-faults && mkdir -p $(BUILD)/grade-faults && cp -r constraints eco design.json design_fast.json design_lp.json $(BUILD)/grade-faults/
	@sed -i 's/-period 889/-period 941/' $(BUILD)/grade-faults/constraints/fast/func.sdc
	@if $(PYTHON) scripts/grade_files.py --check --root $(BUILD)/grade-faults; then \
	  echo "script-faults: FAIL, the grade's file check passed constraints at the 1.0 period"; exit 1; fi
	@echo "script-faults: each check refused its bad input"

# Clock-gating share of the synthesized netlist
gating-synth: $(SYNTH_NETLIST)
	$(PYTHON) scripts/gating_share.py $(SYNTH_NETLIST)

# Kit cell models for every Vt
# The kit models its RVT cells only, and the LVT and SLVT cells have the same function, so each
# Vt gets a copy under its own names. The flow's own flop models, written for another
# simulator, are left out.
CHECKS_DIR := $(LAYOUT_BUILD)/checks
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v)
VT_MODELS := $(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v
NETLIST_MODELS = $(KIT_CELL_MODELS) $(KIT_MODEL_DIR)/empty.v $(VT_MODELS) $(sort $(wildcard rtl/models/*.sv))

$(CHECKS_DIR)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_MODELS) > $@

# Scan shift through every chain of a netlist
# The chain report gives each chain's length to the bench.
SCAN_LENGTHS = $$(awk '{ printf "+length" $$2 "=" $$4 " " }' $(SCAN_CHAINS))

scan-shift: $(CHECK_NETLIST) $(SCAN_CHAINS) $(VT_MODELS)
	@echo "scan-shift: $(CHECK_NETLIST), chains from $(SCAN_CHAINS)"
	@printf '%s\n' $(NETLIST_MODELS) $(CHECK_NETLIST) tb/scan/ime_scan_tb.sv > $(CHECKS_DIR)/scan.f
	@$(call run_netlist_simulation,$(CHECKS_DIR)/scan.f,ime_scan_tb,\
	  $(SCAN_LENGTHS),$(CHECKS_DIR)/scan.log) \
	  || { tail -n 20 $(CHECKS_DIR)/scan.log; exit 1; }
	@grep -E "^scan: (chain [0-7]:|every)" $(CHECKS_DIR)/scan.log

# The broken netlist has the scan input of one flop tied low.
scan-shift-negative: $(CHECK_NETLIST) $(SCAN_CHAINS) $(VT_MODELS)
	@echo "scan-shift-negative: tying the scan input of the 3000th scan flop low"
	@awk '/\.SI\(/ && ++count == 3000 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)"); tied = 1 } { print } \
	  END { exit !tied }' $(CHECK_NETLIST) > $(CHECKS_DIR)/scan_broken.v
	@printf '%s\n' $(NETLIST_MODELS) $(CHECKS_DIR)/scan_broken.v tb/scan/ime_scan_tb.sv > $(CHECKS_DIR)/scan_broken.f
	@if $(call run_netlist_simulation,$(CHECKS_DIR)/scan_broken.f,ime_scan_tb,\
	  $(SCAN_LENGTHS),$(CHECKS_DIR)/scan_broken.log); then \
	  echo "scan-shift-negative: FAIL, the shift passed a broken chain"; exit 1; fi
	@grep -E "^scan: chain [0-7]: .*(differ|unknown)" $(CHECKS_DIR)/scan_broken.log \
	  || { echo "scan-shift-negative: FAIL, the run ended without finding the chain"; tail -n 20 $(CHECKS_DIR)/scan_broken.log; exit 1; }
	@echo "scan-shift-negative: the shift failed on the broken chain, as it must"

# Four-state check of a netlist after reset
xcheck-netlist: $(CHECK_NETLIST) $(VT_MODELS)
	@echo "xcheck-netlist: four-state simulation of $(CHECK_NETLIST) after reset"
	@printf '%s\n' $(NETLIST_MODELS) $(CHECK_NETLIST) tb/xcheck/ime_xcheck_tb.sv > $(CHECKS_DIR)/xcheck.f
	@$(call run_netlist_simulation,$(CHECKS_DIR)/xcheck.f,ime_xcheck_tb,,$(CHECKS_DIR)/xcheck.log) \
	  || { tail -n 20 $(CHECKS_DIR)/xcheck.log; exit 1; }
	@tail -n 2 $(CHECKS_DIR)/xcheck.log

# The broken netlist's core reset synchronizer has lost its reset, so no core flop is reset.
xcheck-netlist-negative: $(CHECK_NETLIST) $(VT_MODELS)
	@echo "xcheck-netlist-negative: removing the reset of the core reset synchronizer"
	@perl -0pe 's/(\\u_core_reset\.stages\[\d\]\S*\s+\([^;]*?\.RESETN\()[^)]*\)/$${1}1\x27b1)/g' \
	  $(CHECK_NETLIST) > $(CHECKS_DIR)/xcheck_unreset.v
	@if cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/xcheck_unreset.v; then \
	  echo "xcheck-netlist-negative: FAIL, no reset synchronizer flop was found"; exit 1; fi
	@printf '%s\n' $(NETLIST_MODELS) $(CHECKS_DIR)/xcheck_unreset.v tb/xcheck/ime_xcheck_tb.sv > $(CHECKS_DIR)/xcheck_unreset.f
	@if $(call run_netlist_simulation,$(CHECKS_DIR)/xcheck_unreset.f,ime_xcheck_tb,,$(CHECKS_DIR)/xcheck_unreset.log); then \
	  echo "xcheck-netlist-negative: FAIL, the check passed a netlist without reset"; exit 1; fi
	@grep -m 1 "unknown control output" $(CHECKS_DIR)/xcheck_unreset.log \
	  || { echo "xcheck-netlist-negative: FAIL, the run ended without an unknown output"; tail -n 20 $(CHECKS_DIR)/xcheck_unreset.log; exit 1; }
	@echo "xcheck-netlist-negative: the check failed on the netlist without reset, as it must"

# Vt mix and clock-gating share of a layout
vt-share: $(CHECK_DEF)
	$(PYTHON) scripts/vt_share.py $(CHECK_DEF)

gating-share: $(CHECK_NETLIST)
	$(PYTHON) scripts/gating_share.py $(CHECK_NETLIST)

# Own checks on one layout's views
layout-checks: check-layout vt-share gating-share scan-shift xcheck-netlist
	@echo "layout-checks: every check passed on $(CHECK_DEF) and $(CHECK_NETLIST)"

# Power of the idle and merge-only windows against full load
# Each window is one sign-off power run on the routed layout.
POWER_WINDOWS := full idle merge

# The three windows run side by side, each on a share of the threads. A build with a power target
# gives its largest full-load cell power, and a revision the idle and merge-only power to stay below.
FULL_POWER_MAX_MW ?=
IDLE_POWER_BELOW_MW ?=
MERGE_POWER_BELOW_MW ?=
POWER_THREADS ?= $(shell echo $$(( ($(THREADS) + 2) / 3 )))
# A revision built in its start's folder keeps its power runs and views in a folder of its own.
POWER_RUNS_DIR ?= $(LAYOUT_BUILD)/signoff
SIGNOFF_BUILD ?= $(LAYOUT_BUILD)

power-ratios: $(FINAL_DEF)
	@mkdir -p $(POWER_RUNS_DIR)
	@status=0; \
	for window in $(POWER_WINDOWS); do \
	  echo "power-ratios: power of the $$window window"; \
	  $(SIGNOFF) --only power -D window=$$window -D build=$(SIGNOFF_BUILD) --out $(POWER_RUNS_DIR)/power-$$window \
	    -j $(POWER_THREADS) > $(POWER_RUNS_DIR)/power-$$window.log 2>&1 & \
	done; \
	for window in $(POWER_WINDOWS); do \
	  wait -n || status=1; \
	done; \
	for window in $(POWER_WINDOWS); do \
	  tail -n 3 $(POWER_RUNS_DIR)/power-$$window.log; \
	done; \
	test $$status -eq 0 || { echo "power-ratios: FAIL, a power run failed"; exit 1; }
	$(PYTHON) scripts/power_ratio.py --full $(POWER_RUNS_DIR)/power-full/report.json \
	  --idle $(POWER_RUNS_DIR)/power-idle/report.json --merge $(POWER_RUNS_DIR)/power-merge/report.json \
	  $(if $(FULL_POWER_MAX_MW),--full-max-mw $(FULL_POWER_MAX_MW)) \
	  $(if $(IDLE_POWER_BELOW_MW),--idle-below-mw $(IDLE_POWER_BELOW_MW)) \
	  $(if $(MERGE_POWER_BELOW_MW),--merge-below-mw $(MERGE_POWER_BELOW_MW))

# Every own check on the final layout, and each check on its bad input
checks:
	$(MAKE) --no-print-directory layout-checks CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory power-ratios
	@echo "checks: every own check passed on the final layout"

checks-negative: script-faults check-layout-negative scan-shift-negative xcheck-netlist-negative
	@echo "checks-negative: every own check failed on its bad input"

# Continuous integration
test: ci

include flow/ci.mk

# Full sign-off of every product from a clean build
# The products that a slot is ordered with are the reset-crossing revisions of the register file
# grid revisions of release 1.8, one for each of release 1.7's four products: the isolation
# revisions of release 1.1 and of the 1.125 GHz grade, the low-power build and the compact build.
# Every layout is built first, one after the other: the starts of the revisions (1.0, 1.1 and the
# grade) must come out byte for byte as in run R05, the 1.7 products as in run R06, and their
# netlists and parasitics as in run R07. The reset revisions are then signed off two at a time,
# each at a pinned thread count. Each runs to the end, and the target fails if any failed.
SIGNOFF_PAIR_THREADS ?= 7

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-builds || status=1; \
	$(MAKE) --no-print-directory starts-check || status=1; \
	$(MAKE) --no-print-directory starts-check-negative || status=1; \
	$(MAKE) --no-print-directory views-digest-check || status=1; \
	$(MAKE) --no-print-directory views-digest-check-negative || status=1; \
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_PAIR_THREADS) signoff-iso-reset > $(BUILD)/signoff-iso-reset.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_PAIR_THREADS) signoff-fast-iso-reset > $(BUILD)/signoff-fast-iso-reset.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_PAIR_THREADS) signoff-lp-reset > $(BUILD)/signoff-lp-reset.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_PAIR_THREADS) signoff-compact-reset > $(BUILD)/signoff-compact-reset.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	for product in iso-reset fast-iso-reset lp-reset compact-reset; do \
	  echo "signoff: $$product"; grep -E "^SIGNOFF |FAIL" $(BUILD)/signoff-$$product.log | tail -n 5; \
	done; \
	exit $$status

# Every layout that sign-off judges, the layouts they start from, and the starts' netlists and
# parasitics, built one after the other
signoff-builds:
	$(MAKE) --no-print-directory iso-rtl lp-rtl hold-eco-start hold-eco-gds
	$(HOLD_ECO_MAKE) views-write
	$(MAKE) --no-print-directory iso-final
	$(MAKE) --no-print-directory fast-final
	$(MAKE) --no-print-directory fast-iso-final
	$(MAKE) --no-print-directory lp-final
	$(MAKE) --no-print-directory compact-final
	$(MAKE) --no-print-directory grid-final
	$(MAKE) --no-print-directory reset-rtl reset-netlists reset-final
	$(ISO_MAKE) views-write
	$(FAST_ISO_MAKE) views-write
	$(LP_MAKE) views-write
	$(COMPACT_MAKE) views-write

# The routed DEF of 1.0, the ECO DEF of 1.1 and the final DEFs of the grade, the low-power build
# and the compact build against those of run R05, and the final DEFs of the four products against
# those of run R06
STARTS_SUMS := runs/r05_layouts.sha256 runs/r06_layouts.sha256
# A GDS holds the dates it was written, so the products' GDS are compared without them.
PRODUCT_GDS_DIGESTS := runs/r06_gds.digest

starts-check:
	@status=0; \
	for sums in $(STARTS_SUMS); do \
	  sha256sum --check --strict $$sums || { echo "starts-check: FAIL, a layout differs from those of $$sums"; status=1; }; \
	done; \
	$(PYTHON) scripts/gds_digest.py --check $(PRODUCT_GDS_DIGESTS) \
	  || { echo "starts-check: FAIL, a product's GDS differs from run R06's"; status=1; }; \
	exit $$status
	@echo "starts-check: the starts are those of run R05, and the four products' DEF and GDS those of run R06"

# The check on a sum that does not match, which it must refuse, for each file of sums
starts-check-negative:
	@mkdir -p $(BUILD)/starts-negative
	@for sums in $(STARTS_SUMS); do \
	  sed '1 s/^./0/; 1 s/^00/01/' $$sums > $(BUILD)/starts-negative/sums; \
	  if sha256sum --check --strict --quiet $(BUILD)/starts-negative/sums > /dev/null 2>&1; then \
	    echo "starts-check-negative: FAIL, the check passed a changed sum of $$sums"; exit 1; fi; \
	  echo "starts-check-negative: the check refused a changed sum of $$sums, as it must"; \
	done
	@sed '1 s/^./0/; 1 s/^00/01/' $(PRODUCT_GDS_DIGESTS) > $(BUILD)/starts-negative/digests
	@if $(PYTHON) scripts/gds_digest.py --check $(BUILD)/starts-negative/digests > $(BUILD)/starts-negative/digests.log 2>&1; then \
	  echo "starts-check-negative: FAIL, the check passed a changed GDS digest"; exit 1; fi
	@grep -m 1 DIFFERS $(BUILD)/starts-negative/digests.log
	@echo "starts-check-negative: the check refused a changed GDS digest, as it must"

# Netlists and parasitics of the four products against those of run R07
# A SPEF holds the date it was written, so its date line is left out of the sum.
VIEW_DIGESTS := runs/r07_views.digest
VIEW_DIGEST_FILES := $(foreach product,iso fast_iso lp compact,$(foreach file,ime.v ime_pg.v ime_SS.spef ime_FF.spef,$(product)/views/$(file)))
view_digest = grep -v '^\*DATE ' $(1) | sha256sum | cut -c1-64

.PHONY: views-digests views-digest-check views-digest-check-negative

views-digests:
	@{ echo "# Sums of the products' netlists and SPEF of run R07, without the SPEF date, written by make views-digests"; \
	  for path in $(VIEW_DIGEST_FILES); do \
	    test -s $(BUILD)/$$path || { echo "views-digests: FAIL, no $(BUILD)/$$path" >&2; exit 1; }; \
	    echo "$$($(call view_digest,$(BUILD)/$$path))  $$path"; \
	  done; } > $(VIEW_DIGESTS).new && mv $(VIEW_DIGESTS).new $(VIEW_DIGESTS)
	@echo "views-digests: wrote $(VIEW_DIGESTS)"

views-digest-check:
	@$(call check_view_digests,$(VIEW_DIGESTS))
	@echo "views-digest-check: the four products' netlists and SPEF are those of run R07"

views-digest-check-negative:
	@mkdir -p $(BUILD)/starts-negative
	@sed '2 s/^./0/; 2 s/^00/01/' $(VIEW_DIGESTS) > $(BUILD)/starts-negative/view_digests
	@if ( $(call check_view_digests,$(BUILD)/starts-negative/view_digests) ) > $(BUILD)/starts-negative/view_digests.log 2>&1; then \
	  echo "views-digest-check-negative: FAIL, the check passed a changed sum"; exit 1; fi
	@grep -m 1 "DIFFERS" $(BUILD)/starts-negative/view_digests.log
	@echo "views-digest-check-negative: the check refused a changed sum, as it must"

# Compare each listed file's sum: file of sums
define check_view_digests
status=0; count=0; \
while read sum path; do \
  case "$$sum" in '#'*|'') continue ;; esac; \
  count=$$((count + 1)); \
  if [ ! -s $(BUILD)/$$path ]; then echo "views-digest-check: FAIL, no $(BUILD)/$$path"; status=1; \
  elif [ "$$($(call view_digest,$(BUILD)/$$path))" = "$$sum" ]; then echo "$$path: OK"; \
  else echo "$$path: DIFFERS"; status=1; fi; \
done < $(1); \
[ $$count -eq $(words $(VIEW_DIGEST_FILES)) ] || { echo "views-digest-check: FAIL, $(1) lists $$count files"; status=1; }; \
exit $$status
endef

# Sign-off of release 1.1
# Release 1.1 is the hold ECO on the routed layout of 1.0, which is rebuilt first. The own checks
# and the views run on the ECO's layout even when sign-off fails, and the target fails if any did.
signoff-1.1: hold-eco-gds
	@status=0; \
	$(RELEASE_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory hold-eco-checks || status=1; \
	$(MAKE) --no-print-directory hold-eco-views || status=1; \
	exit $$status

# Sign-off of release 1.0 on its own layout
signoff-1.0: $(FINAL_GDS)
	@status=0; \
	$(SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
