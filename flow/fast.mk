# The 1.125 GHz grade of the block

# The grade is the same RTL built at a core clock of 889 ps, from its own constraints and its own
# settings, in a build folder of its own. Every stage of the flow serves it unchanged; each target
# here runs the flow's target of the same name in the grade's folder.
FAST_BUILD := $(BUILD)/fast
FAST_SIGNOFF := signoff run signoff/ime_fast.toml
# The pins are copied from the floorplan of 1.0. The routing stage repairs hold on the detailed wires, and the hold ECO of release 1.1 takes what
# is left before fill.
FAST_ECO_DB := $(FAST_BUILD)/eco/5_3_hold_route.odb
FAST_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(FAST_BUILD) CONSTRAINTS_DIR=constraints/fast \
	GRADE_SETTINGS=flow/fast/settings.tcl SIGNOFF="$(FAST_SIGNOFF)" FINISH_INPUT=$(FAST_ECO_DB) \
	PINS_DEF=$(FLOORPLAN_DEF)

FAST_TARGETS := synth place picture path-classes equiv-place early check-layout check-layout-negative cts route \
	hold-eco gds checks views views-negative layout-picture
.PHONY: grade-files grade-files-check signoff-fast fast-final fast-lef-compare fast-lef-compare-negative \
	$(addprefix fast-,$(FAST_TARGETS))

$(addprefix fast-,$(FAST_TARGETS)): fast-%: $(FLOORPLAN_DEF)
	$(FAST_MAKE) $*

# Constraints and design file of the grade, written from those of 1.0
grade-files:
	$(PYTHON) scripts/grade_files.py

grade-files-check:
	$(PYTHON) scripts/grade_files.py --check

# Final views of the grade, and the routed layout of 1.0 that its footprint is judged against
fast-final: hold-eco-start $(FLOORPLAN_DEF)
	$(FAST_MAKE) gds $(FAST_BUILD)/final/ime.v

# Sign-off of the grade
# The own checks and the views run even when sign-off fails, and the target fails if any did.
signoff-fast: fast-final
	@status=0; \
	$(FAST_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(FAST_MAKE) checks || status=1; \
	$(FAST_MAKE) views || status=1; \
	$(MAKE) --no-print-directory fast-lef-compare || status=1; \
	$(MAKE) --no-print-directory fast-lef-compare-negative || status=1; \
	exit $$status

# Drop-in footprint: the grade's abstract against that of release 1.1
FAST_LEF := $(FAST_BUILD)/views/ime.lef
RELEASE_LEF := $(HOLD_ECO_VIEWS_DIR)/ime.lef
COMPARE_LEF = $(PYTHON) scripts/compare_lef.py

fast-lef-compare:
	$(MAKE) --no-print-directory hold-eco-gds
	$(HOLD_ECO_MAKE) views-write
	$(FAST_MAKE) views-write
	$(COMPARE_LEF) $(RELEASE_LEF) $(FAST_LEF)

# The comparison on a copy with one signal pin moved by a tenth of a micron, which it must refuse
fast-lef-compare-negative:
	@mkdir -p $(FAST_BUILD)/views/negative
	@perl -pe '$$pin = 1 if /^  PIN ref_tvalid$$/; if ($$pin && s/RECT ([\d.]+)/"RECT " . sprintf("%.3f", $$1 + 0.1)/e) { $$pin = 0 }' \
	  $(FAST_LEF) > $(FAST_BUILD)/views/negative/ime.lef
	@! cmp -s $(FAST_LEF) $(FAST_BUILD)/views/negative/ime.lef || { echo "fast-lef-compare-negative: FAIL, no pin was moved"; exit 1; }
	@if $(COMPARE_LEF) $(RELEASE_LEF) $(FAST_BUILD)/views/negative/ime.lef > $(FAST_BUILD)/views/negative/lef.log; then \
	  cat $(FAST_BUILD)/views/negative/lef.log; echo "fast-lef-compare-negative: FAIL, the comparison passed a moved pin"; exit 1; fi
	@grep "pin ref_tvalid has other shapes" $(FAST_BUILD)/views/negative/lef.log \
	  || { cat $(FAST_BUILD)/views/negative/lef.log; echo "fast-lef-compare-negative: FAIL, another difference was found"; exit 1; }
	@echo "fast-lef-compare-negative: the comparison failed on the moved pin, as it must"
