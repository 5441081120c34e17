# Layout flow from synthesis to placement

include tools/tools.mk

BUILD ?= build
LAYOUT_BUILD ?= $(BUILD)
THREADS ?= 8
VIEWER ?= openroad

SYNTH_DIR := $(LAYOUT_BUILD)/synth
FLOORPLAN_DIR := $(LAYOUT_BUILD)/floorplan
PLACE_DIR := $(LAYOUT_BUILD)/place
SYNTH_NETLIST := $(SYNTH_DIR)/ime.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/2_5_scan.odb
FLOORPLAN_DEF := $(FLOORPLAN_DIR)/ime.def
PLACED_DB := $(PLACE_DIR)/3_3_legalize.odb
PLACED_DEF := $(PLACE_DIR)/ime.def
PLACED_PICTURE := $(PLACE_DIR)/ime.png
# A grade of its own gives its constraints folder and a settings file that overrides flow/settings.tcl.
CONSTRAINTS_DIR ?= constraints
GRADE_SETTINGS ?=
FUNC_SDC := $(CONSTRAINTS_DIR)/func.sdc
SHIFT_SDC := $(CONSTRAINTS_DIR)/shift.sdc
# A settings file that reads another one first names it as its base, so that the stages follow both.
GRADE_SETTINGS_BASE ?=
SETTINGS := flow/settings.tcl $(GRADE_SETTINGS_BASE) $(GRADE_SETTINGS)
# A grade that drops into the place of 1.0 copies the signal pins of this DEF.
PINS_DEF ?=
export FLOW_PINS_DEF := $(PINS_DEF)
# A build on an outline of its own keeps the edge and order of each pin of this DEF.
PIN_ORDER_DEF ?=
export FLOW_PIN_ORDER_DEF := $(PIN_ORDER_DEF)

RTL_SOURCES := rtl/ime_pkg.sv $(filter-out rtl/ime_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# A build from patched RTL names the folder of its patched copy, which make writes first, and
# the files that its patches add.
RTL_DIR ?= rtl
RTL_EXTRA ?=
RTL_FILES := $(patsubst rtl/%,$(RTL_DIR)/%,$(RTL_SOURCES)) $(RTL_EXTRA)
LAYOUT_COMMON := $(SETTINGS) $(FUNC_SDC) tools/tools.mk

export FLOW_SDC := $(FUNC_SDC)
export FLOW_SHIFT_SDC := $(SHIFT_SDC)
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)
export FLOW_THREADS := $(THREADS)

.PHONY: synth floorplan place picture FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB) $(FLOORPLAN_DEF)
place: $(PLACED_DEF) $(PLACED_PICTURE)
picture: $(PLACED_PICTURE)

# Record a stage's inputs by content
# The record is rewritten only when a sum changes, so a stage reruns on new content, not on new dates.
# Each make writes its own draft, so that products built side by side can record a stage that
# they share.
define record_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); $(tool_versions); } > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); echo "inputs changed: $(1)"; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) FORCE
	$(call record_inputs,$@,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) tools/tools.mk)

# The sources are copied first, so that the equivalence check reads the same text.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) sources"
	@rm -rf $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl
	@cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@printf '%s\n' $(abspath $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))) > $(SYNTH_DIR)/files.f
	$(call run_synthesis,$@,$(FUNC_SDC),$(SYNTH_DIR)/files.f,$(SYNTH_DIR)/synth.log)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# Layout stage: name, script, input, output, report folder, further inputs
# Each stage reads the database before it and saves its own.
define layout_stage
$(4:.odb=.sha256): $(3) FORCE
	$$(call record_inputs,$$@,$(2) $(LAYOUT_COMMON) $(3) $(6))

$(4): $(4:.odb=.sha256)
	@echo "$(1): $(2)"
	@mkdir -p $(5)
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) FLOW_REPORTS=$(5) \
	  $$(call run_layout,$(2),$(5)/$(1).log)
endef

$(eval $(call layout_stage,2_1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),$(FLOORPLAN_DIR)/2_1_floorplan.odb,$(FLOORPLAN_DIR)))
$(eval $(call layout_stage,2_2_macros,flow/macros.tcl,$(FLOORPLAN_DIR)/2_1_floorplan.odb,$(FLOORPLAN_DIR)/2_2_macros.odb,$(FLOORPLAN_DIR)))
$(eval $(call layout_stage,2_3_pdn,flow/pdn.tcl,$(FLOORPLAN_DIR)/2_2_macros.odb,$(FLOORPLAN_DIR)/2_3_pdn.odb,$(FLOORPLAN_DIR)))
$(eval $(call layout_stage,2_4_pins,flow/pins.tcl,$(FLOORPLAN_DIR)/2_3_pdn.odb,$(FLOORPLAN_DIR)/2_4_pins.odb,$(FLOORPLAN_DIR),$(PINS_DEF) $(PIN_ORDER_DEF)))
$(eval $(call layout_stage,2_5_scan,flow/scan.tcl,$(FLOORPLAN_DIR)/2_4_pins.odb,$(FLOORPLAN_DIR)/2_5_scan.odb,$(FLOORPLAN_DIR)))
$(eval $(call layout_stage,3_1_place,flow/place.tcl,$(FLOORPLAN_DB),$(PLACE_DIR)/3_1_place.odb,$(PLACE_DIR)))
$(eval $(call layout_stage,3_2_stitch,flow/scan_stitch.tcl,$(PLACE_DIR)/3_1_place.odb,$(PLACE_DIR)/3_2_stitch.odb,$(PLACE_DIR)))
$(eval $(call layout_stage,3_3_legalize,flow/legalize.tcl,$(PLACE_DIR)/3_2_stitch.odb,$(PLACED_DB),$(PLACE_DIR)))

# Floorplan view before scan and placement, for the utilization check
$(FLOORPLAN_DIR)/def.sha256: $(FLOORPLAN_DIR)/2_4_pins.odb FORCE
	$(call record_inputs,$@,flow/write_def.tcl $(FLOORPLAN_DIR)/2_4_pins.odb)

$(FLOORPLAN_DEF): $(FLOORPLAN_DIR)/def.sha256
	FLOW_INPUT=$(FLOORPLAN_DIR)/2_4_pins.odb FLOW_DEF=$@ \
	  $(call run_layout,flow/write_def.tcl,$(FLOORPLAN_DIR)/write_def.log)

# Placement reports and DEF
$(PLACE_DIR)/report.sha256: $(PLACED_DB) FORCE
	$(call record_inputs,$@,flow/report.tcl $(LAYOUT_COMMON) $(PLACED_DB))

$(PLACED_DEF): $(PLACE_DIR)/report.sha256
	@echo "reports: flow/report.tcl"
	FLOW_INPUT=$(PLACED_DB) FLOW_DEF=$@ FLOW_REPORTS=$(PLACE_DIR) \
	  $(call run_layout,flow/report.tcl,$(PLACE_DIR)/3_3_report.log)
	@cat $(PLACE_DIR)/place_figures.txt

# Picture of the placed layout
$(PLACE_DIR)/picture.sha256: $(PLACED_DEF) FORCE
	$(call record_inputs,$@,flow/picture.tcl $(SETTINGS) $(PLACED_DEF))

$(PLACED_PICTURE): $(PLACE_DIR)/picture.sha256
	@echo "picture: $@"
	FLOW_DEF=$(PLACED_DEF) FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# Netlist of the placed layout
PLACED_NETLIST := $(PLACE_DIR)/ime.v

$(PLACE_DIR)/netlist.sha256: $(PLACED_DB) FORCE
	$(call record_inputs,$@,flow/write_netlist.tcl $(SETTINGS) $(PLACED_DB))

$(PLACED_NETLIST): $(PLACE_DIR)/netlist.sha256
	@echo "netlist: $@"
	FLOW_INPUT=$(PLACED_DB) FLOW_NETLIST_OUT=$@ \
	  $(call run_layout,flow/write_netlist.tcl,$(PLACE_DIR)/write_netlist.log)

# Views for the own checks
# They are the placed layout's unless the routed ones are given.
CHECK_DEF ?= $(PLACED_DEF)
CHECK_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.txt

# Chain report, written by the stitching stage
$(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/3_2_stitch.odb ;

# Floorplan check, and the proof that it fails on a bad layout
# The bad layout is the placed one with its first window bank moved into the notch.
# The outline was sized at the first floorplan of 1.0; a build on the frozen outline with other
# logic names that floorplan, since its own starts at another utilization.
PYTHON ?= python3
OUTLINE_FLOORPLAN_DEF ?= $(FLOORPLAN_DEF)
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py $(addprefix --settings ,$(SETTINGS)) --floorplan-def $(OUTLINE_FLOORPLAN_DEF)

.PHONY: check-layout check-layout-negative

check-layout: $(CHECK_DEF) $(FLOORPLAN_DEF) $(OUTLINE_FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN) --def $(CHECK_DEF)

check-layout-negative: $(PLACED_DEF) $(FLOORPLAN_DEF) $(OUTLINE_FLOORPLAN_DEF)
	@echo "check-layout-negative: moving the first window bank into the notch"
	@corner=$$(awk '/^DIEAREA/ { for (i = 2; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) { if (n++ % 2) { if ($$i > y) y = $$i } else if ($$i > x) x = $$i } print x - 16720, y - 84000; exit }' $(PLACED_DEF)); \
	  sed -E "0,/(fakeram_256x128 \+ FIXED \( )[0-9]+ [0-9]+/s//\1$$corner/" $(PLACED_DEF) > $(PLACE_DIR)/notch_intruder.def
	@if $(CHECK_FLOORPLAN) --def $(PLACE_DIR)/notch_intruder.def; then \
	  echo "check-layout-negative: FAIL, the check passed a bank in the notch"; exit 1; \
	else \
	  echo "check-layout-negative: the check failed on the bad layout, as it must"; \
	fi

# The check on the placed layout with the notch's inner corner moved 5.184 um east, so that the L
# grows by that much times the notch's height; a build with a limit on its L must refuse it
.PHONY: check-layout-area-negative

check-layout-area-negative: $(PLACED_DEF) $(FLOORPLAN_DEF) $(OUTLINE_FLOORPLAN_DEF)
	@echo "check-layout-area-negative: moving the notch's inner corner 5.184 um east"
	@perl -pe 'if (/^DIEAREA/) { @numbers = /(\d+)/g; $$corner = $$numbers[4]; $$moved = $$corner + 5184; s/\( $$corner /( $$moved /g }' \
	  $(PLACED_DEF) > $(PLACE_DIR)/larger_l.def
	@! cmp -s $(PLACED_DEF) $(PLACE_DIR)/larger_l.def || { echo "check-layout-area-negative: FAIL, the outline did not change"; exit 1; }
	@if $(CHECK_FLOORPLAN) --def $(PLACE_DIR)/larger_l.def > $(PLACE_DIR)/larger_l.log; then \
	  cat $(PLACE_DIR)/larger_l.log; echo "check-layout-area-negative: FAIL, the check passed a larger L"; exit 1; fi
	@grep "FAIL L area" $(PLACE_DIR)/larger_l.log \
	  || { cat $(PLACE_DIR)/larger_l.log; echo "check-layout-area-negative: FAIL, the check failed for another reason only"; exit 1; }
	@echo "check-layout-area-negative: the check failed on the larger L, as it must"

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(LAYOUT_BUILD)/equiv

.PHONY: equiv-place

equiv-place: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/inputs.sha256: $(PLACED_DB) FORCE
	$(call record_inputs,$@,$(SYNTH_DIR)/files.f $$(cat $(SYNTH_DIR)/files.f) $(PLACED_DB) flow/write_netlist.tcl tools/tools.mk)

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/inputs.sha256
	@echo "equivalence: placed netlist against the RTL"
	@rm -f $@
	@mkdir -p $(EQUIV_DIR)/in
	FLOW_INPUT=$(PLACED_DB) FLOW_NETLIST_OUT=$(EQUIV_DIR)/in/layout.v \
	  $(call run_layout,flow/write_netlist.tcl,$(EQUIV_DIR)/write_netlist.log)
	$(call run_equivalence,$(EQUIV_DIR),$$(cat $(SYNTH_DIR)/files.f),$(SYNTH_DIR)/stages)
	@touch $@

# Clock tree, routing and final views
CTS_DIR := $(LAYOUT_BUILD)/cts
ROUTE_DIR := $(LAYOUT_BUILD)/route
FINAL_DIR := $(LAYOUT_BUILD)/final
CTS_DB := $(CTS_DIR)/4_1_cts.odb
ROUTED_DB := $(ROUTE_DIR)/5_1_route.odb
# A grid revision's final database is the grid ECO's, on its start's final layout, and a reset
# revision's that of the test_mode port buffer, behind the reset-crossing ECO on its grid
# revision's.
GRID_START_DB ?=
RESET_START_DB ?=
FINAL_DB := $(FINAL_DIR)/$(if $(RESET_START_DB),6_5_test_port.odb,$(if $(GRID_START_DB),6_2_grid.odb,6_1_finish.odb))
FINAL_DEF := $(FINAL_DIR)/ime.def
FINAL_GDS := $(FINAL_DIR)/ime.gds
CLOCK_FIGURES := $(CTS_DIR)/clock_figures.txt
ROUTED_CLOCK_FIGURES := $(ROUTE_DIR)/clock_figures.txt
TOOL_SETTINGS := tools/layout_settings.tcl
BACKEND_INPUTS := flow/scenes.tcl flow/route_hold.tcl $(SHIFT_SDC) $(TOOL_SETTINGS)
PYTHON_EXE ?= python3

.PHONY: cts route finish gds

cts: $(CTS_DB) $(CLOCK_FIGURES)
route: $(ROUTED_DB) $(ROUTED_CLOCK_FIGURES)
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(eval $(call layout_stage,4_1_cts,flow/cts.tcl,$(PLACED_DB),$(CTS_DB),$(CTS_DIR),$(BACKEND_INPUTS)))
$(eval $(call layout_stage,5_1_route,flow/route.tcl,$(CTS_DB),$(ROUTED_DB),$(ROUTE_DIR),$(BACKEND_INPUTS)))

# Insertion delay, skew and clock-pin slew of each clock
# The report fails on a clock pin over the slew limit, on the tree's estimated wires and again on
# the routed ones, and the final views wait for the routed report.
$(CTS_DIR)/clock_report.sha256: $(CTS_DB) FORCE
	$(call record_inputs,$@,flow/clock_report.tcl $(LAYOUT_COMMON) $(CTS_DB))

$(CLOCK_FIGURES): $(CTS_DIR)/clock_report.sha256
	@echo "clock report: flow/clock_report.tcl"
	FLOW_INPUT=$(CTS_DB) FLOW_REPORTS=$(CTS_DIR) \
	  $(call run_layout,flow/clock_report.tcl,$(CTS_DIR)/clock_report.log)
	@cat $@

$(ROUTE_DIR)/clock_report.sha256: $(ROUTED_DB) FORCE
	$(call record_inputs,$@,flow/clock_report.tcl $(LAYOUT_COMMON) $(ROUTED_DB))

$(ROUTED_CLOCK_FIGURES): $(ROUTE_DIR)/clock_report.sha256
	@echo "clock report: flow/clock_report.tcl on the routed wires"
	FLOW_INPUT=$(ROUTED_DB) FLOW_REPORTS=$(ROUTE_DIR) FLOW_EXTRACT=1 \
	  $(call run_layout,flow/clock_report.tcl,$(ROUTE_DIR)/clock_report.log)
	@cat $@

# ECO on the routed block
# With ECO=1 the final views take the routed block after a round of repair on sign-off's
# parasitics, from the run folder that ECO_SIGNOFF names; without one the ECO extracts itself.
ECO ?= 0
ECO_SIGNOFF ?=
ECO_DB := $(ROUTE_DIR)/5_2_eco.odb
ECO_SPEF := $(if $(ECO_SIGNOFF),$(ECO_SIGNOFF)/parasitics/SS.spef $(ECO_SIGNOFF)/parasitics/FF.spef)
FINISH_INPUT := $(if $(filter 1,$(ECO)),$(ECO_DB),$(ROUTED_DB))

.PHONY: eco

eco: $(ECO_DB)

$(ROUTE_DIR)/5_2_eco.sha256: $(ROUTED_DB) FORCE
	$(call record_inputs,$@,flow/eco.tcl $(LAYOUT_COMMON) $(BACKEND_INPUTS) $(ROUTED_DB) $(ECO_SPEF))

$(ECO_DB): $(ROUTE_DIR)/5_2_eco.sha256
	@echo "5_2_eco: flow/eco.tcl $(ECO_SPEF)"
	FLOW_INPUT=$(ROUTED_DB) FLOW_OUTPUT=$@ FLOW_REPORTS=$(ROUTE_DIR) \
	  $(if $(ECO_SIGNOFF),FLOW_SPEF_SLOW=$(word 1,$(ECO_SPEF)) FLOW_SPEF_FAST=$(word 2,$(ECO_SPEF))) \
	  $(call run_layout,flow/eco.tcl,$(ROUTE_DIR)/5_2_eco.log)

# Fill, final database and DEF
ifneq ($(RESET_START_DB),)

# Reset-crossing netlist edit on the grid revision's final layout, then hold repair and fill, then
# the port buffer of test_mode
RESET_ROUTED_DB := $(FINAL_DIR)/6_3_reset_route.odb
RESET_HOLD_DB := $(FINAL_DIR)/6_4_reset_hold.odb

$(FINAL_DIR)/reset.sha256: $(RESET_START_DB) FORCE
	$(call record_inputs,$@,flow/reset_eco.tcl flow/reset_insert.tcl flow/reset/settings.tcl $(LAYOUT_COMMON) \
	  $(BACKEND_INPUTS) $(RESET_START_DB))

$(RESET_ROUTED_DB): $(FINAL_DIR)/reset.sha256
	@echo "6_3_reset: flow/reset_eco.tcl on $(RESET_START_DB)"
	FLOW_INPUT=$(RESET_START_DB) FLOW_OUTPUT=$@ FLOW_REPORTS=$(FINAL_DIR) \
	  $(call run_layout,flow/reset_eco.tcl,$(FINAL_DIR)/6_3_reset.log)
	@grep "^reset" $(FINAL_DIR)/6_3_reset.log

# The edit puts its new registers on the chains and records them again
$(FINAL_DIR)/scan_chains.txt: $(RESET_ROUTED_DB) ;

$(FINAL_DIR)/reset_hold.sha256: $(RESET_ROUTED_DB) FORCE
	$(call record_inputs,$@,flow/reset_hold.tcl flow/reset/settings.tcl $(LAYOUT_COMMON) $(BACKEND_INPUTS) $(RESET_ROUTED_DB))

$(RESET_HOLD_DB): $(FINAL_DIR)/reset_hold.sha256
	@echo "6_4_reset_hold: flow/reset_hold.tcl"
	FLOW_INPUT=$(RESET_ROUTED_DB) FLOW_OUTPUT=$@ FLOW_DEF=$(FINAL_DIR)/6_4_reset_hold.def FLOW_REPORTS=$(FINAL_DIR) \
	  $(call run_layout,flow/reset_hold.tcl,$(FINAL_DIR)/6_4_reset_hold.log)
	@grep "^reset" $(FINAL_DIR)/6_4_reset_hold.log

# Port buffer of test_mode, so that the timing models and the timer agree on the delays from
# rst_n; the kind of buffer is the product's (flow/reset.mk), and its name is an input of the stage
TEST_PORT_BUFFER ?= HB1xp67_ASAP7_75t_R

$(FINAL_DIR)/test_port_buffer.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(TEST_PORT_BUFFER)" | cmp -s - $@ || echo "$(TEST_PORT_BUFFER)" > $@

$(FINAL_DIR)/test_port.sha256: $(RESET_HOLD_DB) $(FINAL_DIR)/test_port_buffer.txt FORCE
	$(call record_inputs,$@,flow/test_port_eco.tcl flow/reset/settings.tcl $(FINAL_DIR)/test_port_buffer.txt \
	  $(LAYOUT_COMMON) $(BACKEND_INPUTS) $(RESET_HOLD_DB))

$(FINAL_DEF): $(FINAL_DIR)/test_port.sha256
	@echo "6_5_test_port: flow/test_port_eco.tcl with $(TEST_PORT_BUFFER)"
	FLOW_INPUT=$(RESET_HOLD_DB) FLOW_OUTPUT=$(FINAL_DB) FLOW_DEF=$@ FLOW_REPORTS=$(FINAL_DIR) FLOW_TEST_PORT_BUFFER=$(TEST_PORT_BUFFER) \
	  $(call run_layout,flow/test_port_eco.tcl,$(FINAL_DIR)/6_5_test_port.log)
	@grep "^test port" $(FINAL_DIR)/6_5_test_port.log
else ifeq ($(GRID_START_DB),)
$(FINAL_DIR)/finish.sha256: $(FINISH_INPUT) FORCE | $(ROUTED_CLOCK_FIGURES)
	$(call record_inputs,$@,flow/finish.tcl $(LAYOUT_COMMON) $(FINISH_INPUT))

$(FINAL_DEF): $(FINAL_DIR)/finish.sha256
	@echo "6_1_finish: flow/finish.tcl"
	FLOW_INPUT=$(FINISH_INPUT) FLOW_OUTPUT=$(FINAL_DB) FLOW_DEF=$@ FLOW_REPORTS=$(FINAL_DIR) \
	  $(call run_layout,flow/finish.tcl,$(FINAL_DIR)/6_1_finish.log)
else

# Register file straps on the start's final layout, a metal-only ECO
$(FINAL_DIR)/grid.sha256: $(GRID_START_DB) FORCE
	$(call record_inputs,$@,flow/grid_eco.tcl flow/grid/settings.tcl $(LAYOUT_COMMON) $(BACKEND_INPUTS) $(GRID_START_DB))

$(FINAL_DEF): $(FINAL_DIR)/grid.sha256
	@echo "6_2_grid: flow/grid_eco.tcl on $(GRID_START_DB)"
	FLOW_INPUT=$(GRID_START_DB) FLOW_OUTPUT=$(FINAL_DB) FLOW_DEF=$@ FLOW_REPORTS=$(FINAL_DIR) \
	  $(call run_layout,flow/grid_eco.tcl,$(FINAL_DIR)/6_2_grid.log)
	@grep "^grid:" $(FINAL_DIR)/6_2_grid.log
endif

# Netlist of the final layout
FINAL_NETLIST := $(FINAL_DIR)/ime.v

$(FINAL_DIR)/netlist.sha256: $(FINAL_DEF) FORCE
	$(call record_inputs,$@,flow/write_netlist.tcl $(SETTINGS) $(FINAL_DB))

$(FINAL_NETLIST): $(FINAL_DIR)/netlist.sha256
	@echo "netlist: $@"
	FLOW_INPUT=$(FINAL_DB) FLOW_NETLIST_OUT=$@ \
	  $(call run_layout,flow/write_netlist.tcl,$(FINAL_DIR)/write_netlist.log)

# GDS of the final DEF with the cells' layouts, merged by KLayout
$(FINAL_DIR)/gds.sha256: $(FINAL_DEF) FORCE
	$(call record_inputs,$@,flow/gds.py $(FINAL_DEF))

$(FINAL_GDS): $(FINAL_DIR)/gds.sha256
	@echo "gds: flow/gds.py"
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ ime > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -n 2 $(FINAL_DIR)/gds.log

# Worst setup paths of the placed layout by class
PATH_COUNT ?= 50

.PHONY: path-classes

path-classes: $(PLACED_DB)
	FLOW_INPUT=$(PLACED_DB) FLOW_PATHS=$(PLACE_DIR)/place_worst_paths.txt FLOW_PATH_COUNT=$(PATH_COUNT) \
	  $(call run_layout,flow/paths.tcl,$(PLACE_DIR)/paths.log)
	$(PYTHON) scripts/path_classes.py $(PLACE_DIR)/place_worst_paths.txt --count $(PATH_COUNT) \
	  | tee $(PLACE_DIR)/path_classes.txt

# Worst setup paths of the final layout by class, on sign-off's slow parasitics
# PATH_SPEF names the SPEF of a sign-off run of this layout.
PATH_SPEF ?=

.PHONY: path-classes-final

path-classes-final:
	@test -s "$(FINAL_DB)" && test -n "$(PATH_SPEF)" && test -s "$(PATH_SPEF)" \
	  || { echo "path-classes-final: FAIL, no final database $(FINAL_DB) or no parasitics (PATH_SPEF)"; exit 1; }
	FLOW_INPUT=$(FINAL_DB) FLOW_SPEF=$(PATH_SPEF) FLOW_PATHS=$(FINAL_DIR)/final_worst_paths.txt \
	  FLOW_PATH_COUNT=$(PATH_COUNT) $(call run_layout,flow/paths.tcl,$(FINAL_DIR)/paths.log)
	$(PYTHON) scripts/path_classes.py $(FINAL_DIR)/final_worst_paths.txt --count $(PATH_COUNT) \
	  | tee $(FINAL_DIR)/path_classes.txt
