# Compact build of the low-power block

# The compact build is the low-power build's RTL and core clock on a smaller L outline, with a
# floorplan of its own (the plan's section on the compact build). It reads the low-power build's
# patched copy of the RTL, which make writes once, and its settings file reads the low-power
# build's first. Each target here runs the flow's target of the same name in the build's folder.
COMPACT_BUILD := $(BUILD)/compact
COMPACT_SIGNOFF := signoff run signoff/ime_compact.toml
# Full-load cell power target: the low-power build's 17.72 mW in run R04, plus 3%
COMPACT_FULL_POWER_MAX_MW := 18.25
# The pins keep the edge and order of 1.0's floorplan, and the routing stage repairs hold on the
# detailed wires as in the low-power build, whose hold ECO takes what is left before fill.
COMPACT_ECO_DB := $(COMPACT_BUILD)/eco/5_3_hold_route.odb
COMPACT_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(COMPACT_BUILD) RTL_DIR=$(LP_RTL_DIR) \
	RTL_EXTRA="$(LP_NEW_FILES)" GRADE_SETTINGS=flow/compact/settings.tcl GRADE_SETTINGS_BASE=flow/lp/settings.tcl \
	SIGNOFF="$(COMPACT_SIGNOFF)" FINISH_INPUT=$(COMPACT_ECO_DB) PIN_ORDER_DEF=$(FLOORPLAN_DEF) \
	DESIGN_FILE=design_compact.json FULL_POWER_MAX_MW=$(COMPACT_FULL_POWER_MAX_MW) \
	PROBE_MONITORS=tb/lp/ime_tb_idle_clocks.sv LAYOUT_PICTURE=doc/layout_compact.png

COMPACT_TARGETS := synth floorplan place picture path-classes path-classes-final equiv-place early check-layout check-layout-negative \
	check-layout-area-negative \
	cts route hold-eco gds checks views views-abstract views-check views-arcs views-reset-arcs views-reset-assertion views-reset-assertion-negative views-negative views-route views-route-negative views-route-covered layout-picture bench-probe xcheck power-ratios power-breakdown \
	isolation-check isolation-check-negative
.PHONY: signoff-compact compact-final compact-power-breakdowns compact-lef-check compact-lef-check-negative \
	compact-sources compact-sources-check $(addprefix compact-,$(COMPACT_TARGETS))

$(addprefix compact-,$(COMPACT_TARGETS)): compact-%: lp-rtl $(FLOORPLAN_DEF)
	$(COMPACT_MAKE) $*

# Final views of the build, and the routed layout of 1.0 that its pin order is judged against
compact-final: hold-eco-start lp-rtl $(FLOORPLAN_DEF)
	$(COMPACT_MAKE) gds $(COMPACT_BUILD)/final/ime.v

# Feed points of the static IR check on the build's own M7 supply pins
# The committed file is written from the build's floorplan; the check compares it with a fresh copy.
COMPACT_SOURCES := signoff/ime_compact.sources.toml
COMPACT_FLOORPLAN_DEF := $(COMPACT_BUILD)/floorplan/ime.def

compact-sources: lp-rtl $(FLOORPLAN_DEF)
	$(COMPACT_MAKE) floorplan
	$(PYTHON) scripts/power_sources.py --def $(COMPACT_FLOORPLAN_DEF) --out $(COMPACT_SOURCES)

compact-sources-check: lp-rtl $(FLOORPLAN_DEF)
	$(COMPACT_MAKE) floorplan
	@mkdir -p $(COMPACT_BUILD)/sources
	$(PYTHON) scripts/power_sources.py --def $(COMPACT_FLOORPLAN_DEF) --out $(COMPACT_BUILD)/sources/sources.toml
	@cmp -s $(COMPACT_BUILD)/sources/sources.toml $(COMPACT_SOURCES) \
	  || { echo "compact-sources-check: FAIL, $(COMPACT_SOURCES) is not that of the floorplan; run make compact-sources"; exit 1; }
	@echo "compact-sources-check: $(COMPACT_SOURCES) matches the build's floorplan"

# Sign-off of the compact build
# The own checks and the views run even when sign-off fails, and the target fails if any did.
signoff-compact: compact-final
	@status=0; \
	$(MAKE) --no-print-directory compact-sources-check || status=1; \
	$(COMPACT_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(COMPACT_MAKE) checks || status=1; \
	$(MAKE) --no-print-directory compact-netlist-bound || status=1; \
	$(MAKE) --no-print-directory compact-netlist-bound-negative || status=1; \
	$(COMPACT_MAKE) isolation-check || status=1; \
	$(COMPACT_MAKE) isolation-check-negative || status=1; \
	$(COMPACT_MAKE) path-classes-final PATH_SPEF=$(BUILD)/signoff/ime_compact/parasitics/SS.spef PATH_COUNT=200 || status=1; \
	$(MAKE) --no-print-directory compact-power-breakdowns || status=1; \
	$(COMPACT_MAKE) bench-probe || status=1; \
	$(COMPACT_MAKE) views || status=1; \
	$(COMPACT_MAKE) views-route-negative || status=1; \
	$(MAKE) --no-print-directory compact-lef-check || status=1; \
	$(MAKE) --no-print-directory compact-lef-check-negative || status=1; \
	exit $$status

# Power by unit and class of the three windows, full load beside the low-power build's
COMPACT_POWER_COMPARE := $(LP_BUILD)/signoff/power-full-breakdown/power_breakdown.json

compact-power-breakdowns:
	$(COMPACT_MAKE) power-breakdown $(if $(wildcard $(COMPACT_POWER_COMPARE)),POWER_COMPARE=$(COMPACT_POWER_COMPARE))
	$(COMPACT_MAKE) power-breakdown POWER_DIR=$(COMPACT_BUILD)/signoff/power-merge
	$(COMPACT_MAKE) power-breakdown POWER_DIR=$(COMPACT_BUILD)/signoff/power-idle

# A new abstract: its pins keep the edges and order of release 1.1's abstract
COMPACT_LEF := $(COMPACT_BUILD)/views/ime.lef

compact-lef-check:
	$(MAKE) --no-print-directory hold-eco-gds
	$(HOLD_ECO_MAKE) views-write
	$(COMPACT_MAKE) views-write
	$(COMPARE_LEF) --order-only $(RELEASE_LEF) $(COMPACT_LEF)

# The check on a copy with the shapes of two neighbouring ref_ pins swapped, which it must refuse
compact-lef-check-negative:
	@mkdir -p $(COMPACT_BUILD)/views/negative
	@perl -0pe 's/(  PIN ref_tdata\[0\]\n(?:(?!  END ).*\n)*?        RECT )([^;]+);(.*?  PIN ref_tdata\[1\]\n(?:(?!  END ).*\n)*?        RECT )([^;]+);/$$1$$4;$$3$$2;/s' \
	  $(COMPACT_LEF) > $(COMPACT_BUILD)/views/negative/ime.lef
	@! cmp -s $(COMPACT_LEF) $(COMPACT_BUILD)/views/negative/ime.lef \
	  || { echo "compact-lef-check-negative: FAIL, no pins were swapped"; exit 1; }
	@if $(COMPARE_LEF) --order-only $(RELEASE_LEF) $(COMPACT_BUILD)/views/negative/ime.lef > $(COMPACT_BUILD)/views/negative/lef.log; then \
	  cat $(COMPACT_BUILD)/views/negative/lef.log; echo "compact-lef-check-negative: FAIL, the check passed swapped pins"; exit 1; fi
	@grep "order" $(COMPACT_BUILD)/views/negative/lef.log \
	  || { cat $(COMPACT_BUILD)/views/negative/lef.log; echo "compact-lef-check-negative: FAIL, another difference was found"; exit 1; }
	@echo "compact-lef-check-negative: the check failed on the swapped pins, as it must"
