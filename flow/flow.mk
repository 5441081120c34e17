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
FUNC_SDC := constraints/func.sdc

RTL_FILES := rtl/ime_pkg.sv $(filter-out rtl/ime_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LAYOUT_COMMON := flow/settings.tcl $(FUNC_SDC) tools/tools.mk

export FLOW_SDC := $(FUNC_SDC)
export FLOW_THREADS := $(THREADS)

.PHONY: synth floorplan place picture FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB) $(FLOORPLAN_DEF)
place: $(PLACED_DEF) $(PLACED_PICTURE)
picture: $(PLACED_PICTURE)

# Record a stage's inputs by content
# The record is rewritten only when a sum changes, so a stage reruns on new content, not on new dates.
define record_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); $(tool_versions); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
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

# Layout stage: name, script, input, output, report folder
# Each stage reads the database before it and saves its own.
define layout_stage
$(4:.odb=.sha256): $(3) FORCE
	$$(call record_inputs,$$@,$(2) $(LAYOUT_COMMON) $(3))

$(4): $(4:.odb=.sha256)
	@echo "$(1): $(2)"
	@mkdir -p $(5)
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) FLOW_REPORTS=$(5) \
	  $$(call run_layout,$(2),$(5)/$(1).log)
endef

$(eval $(call layout_stage,2_1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),$(FLOORPLAN_DIR)/2_1_floorplan.odb,$(FLOORPLAN_DIR)))
$(eval $(call layout_stage,2_2_macros,flow/macros.tcl,$(FLOORPLAN_DIR)/2_1_floorplan.odb,$(FLOORPLAN_DIR)/2_2_macros.odb,$(FLOORPLAN_DIR)))
$(eval $(call layout_stage,2_3_pdn,flow/pdn.tcl,$(FLOORPLAN_DIR)/2_2_macros.odb,$(FLOORPLAN_DIR)/2_3_pdn.odb,$(FLOORPLAN_DIR)))
$(eval $(call layout_stage,2_4_pins,flow/pins.tcl,$(FLOORPLAN_DIR)/2_3_pdn.odb,$(FLOORPLAN_DIR)/2_4_pins.odb,$(FLOORPLAN_DIR)))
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
	$(call record_inputs,$@,flow/picture.tcl flow/settings.tcl $(PLACED_DEF))

$(PLACED_PICTURE): $(PLACE_DIR)/picture.sha256
	@echo "picture: $@"
	FLOW_DEF=$(PLACED_DEF) FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# Floorplan check, and the proof that it fails on a bad layout
# The bad layout is the placed one with its first window bank moved into the notch.
PYTHON ?= python3
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --floorplan-def $(FLOORPLAN_DEF)

.PHONY: check-layout check-layout-negative

check-layout: $(PLACED_DEF) $(FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF)

check-layout-negative: $(PLACED_DEF) $(FLOORPLAN_DEF)
	@echo "check-layout-negative: moving the first window bank into the notch"
	@corner=$$(awk '/^DIEAREA/ { for (i = 2; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) { if (n++ % 2) { if ($$i > y) y = $$i } else if ($$i > x) x = $$i } print x - 16720, y - 84000; exit }' $(PLACED_DEF)); \
	  sed -E "0,/(fakeram_256x128 \+ FIXED \( )[0-9]+ [0-9]+/s//\1$$corner/" $(PLACED_DEF) > $(PLACE_DIR)/notch_intruder.def
	@if $(CHECK_FLOORPLAN) --def $(PLACE_DIR)/notch_intruder.def; then \
	  echo "check-layout-negative: FAIL, the check passed a bank in the notch"; exit 1; \
	else \
	  echo "check-layout-negative: the check failed on the bad layout, as it must"; \
	fi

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
