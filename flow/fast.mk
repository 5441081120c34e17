# The 1.125 GHz grade of the block

# The grade is the same RTL built at a core clock of 889 ps, from its own constraints and its own
# settings, in a build folder of its own. Every stage of the flow serves it unchanged; each target
# here runs the flow's target of the same name in the grade's folder.
FAST_BUILD := $(BUILD)/fast
FAST_SIGNOFF := signoff run signoff/ime_fast.toml
# The routing stage repairs hold on the detailed wires, and the hold ECO of release 1.1 takes what
# is left before fill.
FAST_ECO_DB := $(FAST_BUILD)/eco/5_3_hold_route.odb
FAST_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(FAST_BUILD) CONSTRAINTS_DIR=constraints/fast \
	GRADE_SETTINGS=flow/fast/settings.tcl SIGNOFF="$(FAST_SIGNOFF)" FINISH_INPUT=$(FAST_ECO_DB)

FAST_TARGETS := synth place picture path-classes equiv-place check-layout check-layout-negative cts route hold-eco gds
.PHONY: grade-files grade-files-check $(addprefix fast-,$(FAST_TARGETS))

$(addprefix fast-,$(FAST_TARGETS)): fast-%:
	$(FAST_MAKE) $*

# Constraints and design file of the grade, written from those of 1.0
grade-files:
	$(PYTHON) scripts/grade_files.py

grade-files-check:
	$(PYTHON) scripts/grade_files.py --check
