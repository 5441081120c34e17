# Isolation revisions of release 1.1 and the 1.125 GHz grade

# Each revision is a logic ECO on its start's routed database before fill: the start's own hold
# ECO database. The ECO stage and a hold ECO run in the revision's folder, and the flow's final
# stages fill it and write its views there. Each target here runs the flow's target of the same
# name in that folder.
ISO_BUILD := $(BUILD)/iso
FAST_ISO_BUILD := $(BUILD)/fast_iso
ISO_SIGNOFF := signoff run signoff/ime_iso.toml
FAST_ISO_SIGNOFF := signoff run signoff/ime_fast_iso.toml
# Full-load cell power may rise 1% over the start's in run R05 (25.58 mW for 1.1, 27.45 mW for the
# grade); idle and merge-only power must stay below the start's there.
ISO_POWER_BOUNDS := FULL_POWER_MAX_MW=25.84 IDLE_POWER_BELOW_MW=1.9050 MERGE_POWER_BELOW_MW=2.1954
FAST_ISO_POWER_BOUNDS := FULL_POWER_MAX_MW=27.72 IDLE_POWER_BELOW_MW=1.7324 MERGE_POWER_BELOW_MW=2.0403
# A revision's make runs in its start's folder, so that every stage up to the start is the
# start's own, and puts its ECO, final stages, views and power runs in the revision's folder.
ISO_FOLDERS = ISO_DIR=$(1) FINAL_DIR=$(1)/final FINISH_INPUT=$(1)/eco/5_5_iso_hold.odb VIEWS_DIR=$(1)/views \
	POWER_RUNS_DIR=$(1)/signoff SIGNOFF_BUILD=$(1) CHECKS_DIR=$(1)/checks \
	HOLD_CELL_LISTS="$(wildcard $(2)/eco/eco_hold_cells.txt $(1)/eco/eco_hold_cells.txt)"
ISO_MAKE = $(MAKE) --no-print-directory $(call ISO_FOLDERS,$(ISO_BUILD),$(BUILD)) SIGNOFF="$(ISO_SIGNOFF)" \
	DESIGN_FILE=design_iso.json $(ISO_POWER_BOUNDS)
FAST_ISO_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(FAST_BUILD) CONSTRAINTS_DIR=constraints/fast \
	GRADE_SETTINGS=flow/fast/settings.tcl PINS_DEF=$(FLOORPLAN_DEF) $(call ISO_FOLDERS,$(FAST_ISO_BUILD),$(FAST_BUILD)) \
	SIGNOFF="$(FAST_ISO_SIGNOFF)" DESIGN_FILE=design_fast_iso.json $(FAST_ISO_POWER_BOUNDS) \
	LAYOUT_PICTURE=$(FAST_ISO_BUILD)/layout.png

ISO_TARGETS := isolation-netlist isolation-netlist-equiv isolation-netlist-negative isolation-start isolation-place isolation-eco gds checks views views-abstract views-check views-arcs views-reset-arcs views-reset-assertion views-reset-assertion-negative views-negative views-route views-route-negative views-route-covered \
	layout-picture power-ratios
.PHONY: signoff-iso signoff-fast-iso iso-final fast-iso-final iso-power-breakdowns fast-iso-power-breakdowns \
	iso-lef-compare fast-iso-lef-compare fast-power-breakdowns \
	$(addprefix iso-,$(ISO_TARGETS)) $(addprefix fast-iso-,$(ISO_TARGETS))

$(addprefix iso-,$(ISO_TARGETS)): iso-%:
	$(ISO_MAKE) $*

$(addprefix fast-iso-,$(ISO_TARGETS)): fast-iso-%: $(FLOORPLAN_DEF)
	$(FAST_ISO_MAKE) $*

# Stages of a revision
ifneq ($(ISO_DIR),)
ISO_START_DB := $(HOLD_ECO_DB)
ISO_ECO_DIR := $(ISO_DIR)/eco
ISO_DB := $(ISO_ECO_DIR)/5_4_iso.odb
ISO_HOLD_DB := $(ISO_ECO_DIR)/5_5_iso_hold.odb
ISO_NETLIST := $(ISO_DIR)/netlist/ime.v
ISO_START_DEF := $(ISO_DIR)/start/ime.def

.PHONY: isolation-netlist isolation-netlist-equiv isolation-netlist-negative isolation-start isolation-place isolation-eco

isolation-eco: $(ISO_HOLD_DB) $(ISO_NETLIST) $(ISO_START_DEF)

$(eval $(call layout_stage,5_4_iso,flow/iso_eco.tcl,$(ISO_START_DB),$(ISO_DB),$(ISO_ECO_DIR),flow/iso_insert.tcl $(BACKEND_INPUTS)))
$(eval $(call layout_stage,5_5_iso_hold,flow/hold_eco.tcl,$(ISO_DB),$(ISO_HOLD_DB),$(ISO_ECO_DIR),$(BACKEND_INPUTS)))

# Placement and global routing of the ECO alone, to judge it before detailed routing
isolation-place: $(ISO_START_DB)
	@mkdir -p $(ISO_ECO_DIR)/judge
	FLOW_INPUT=$(ISO_START_DB) FLOW_OUTPUT=$(ISO_ECO_DIR)/judge/5_4_iso.odb FLOW_REPORTS=$(ISO_ECO_DIR)/judge \
	  FLOW_STOP_AFTER=global_route $(call run_layout,flow/iso_eco.tcl,$(ISO_ECO_DIR)/judge/5_4_iso.log)

# The start's synthesized netlist with the same edit
isolation-netlist: $(ISO_NETLIST)

$(ISO_DIR)/netlist/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call record_inputs,$@,flow/iso_netlist.tcl flow/iso_insert.tcl $(SETTINGS) $(SYNTH_NETLIST))

$(ISO_NETLIST): $(ISO_DIR)/netlist/inputs.sha256
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_NETLIST_OUT=$@ FLOW_REPORTS=$(@D) \
	  $(call run_layout,flow/iso_netlist.tcl,$(@D)/iso_netlist.log)
	@cat $(@D)/iso_netlist_counts.txt

# The edited netlist against the start's, register by register with clock gates as enables
isolation-netlist-equiv: $(ISO_NETLIST)
	@echo "isolation-netlist-equiv: $(ISO_NETLIST) against $(SYNTH_NETLIST)"
	@$(call run_netlist_enable_equivalence,$(ISO_DIR)/netlist/equiv,$(SYNTH_NETLIST),$(ISO_NETLIST))

# The edit with one column load left on a shared net, which its own check must refuse
isolation-netlist-negative: $(SYNTH_NETLIST)
	@mkdir -p $(ISO_DIR)/netlist/negative
	@if ( FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_NETLIST_OUT=$(ISO_DIR)/netlist/negative/ime.v FLOW_REPORTS=$(ISO_DIR)/netlist/negative \
	    FLOW_ISO_SKIP_MOVES=1 $(call run_layout,flow/iso_netlist.tcl,$(ISO_DIR)/netlist/negative/iso_netlist.log) ) > /dev/null; then \
	  echo "isolation-netlist-negative: FAIL, the edit passed a column load left on a shared net"; exit 1; fi
	@grep -m 1 "1 column loads still read a shared net" $(ISO_DIR)/netlist/negative/iso_netlist.log \
	  || { echo "isolation-netlist-negative: FAIL, the edit failed for another reason"; exit 1; }
	@echo "isolation-netlist-negative: the edit's check refused the load left behind, as it must"

# DEF of the start before fill, the start of sign-off's frozen check
isolation-start: $(ISO_START_DEF)

$(ISO_DIR)/start/def.sha256: $(ISO_START_DB) FORCE
	$(call record_inputs,$@,flow/write_def.tcl $(ISO_START_DB))

$(ISO_START_DEF): $(ISO_DIR)/start/def.sha256
	FLOW_INPUT=$(ISO_START_DB) FLOW_DEF=$@ \
	  $(call run_layout,flow/write_def.tcl,$(@D)/write_def.log)
endif

# Final views of each revision
iso-final:
	$(ISO_MAKE) isolation-eco gds $(ISO_BUILD)/final/ime.v

fast-iso-final: $(FLOORPLAN_DEF)
	$(FAST_ISO_MAKE) isolation-eco gds $(FAST_ISO_BUILD)/final/ime.v

# Sign-off of each revision
# The own checks, the power breakdowns and the views run even when sign-off fails, and the
# target fails if any did.
signoff-iso: iso-final
	@status=0; \
	$(ISO_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(ISO_MAKE) checks || status=1; \
	$(MAKE) --no-print-directory iso-netlist-bound || status=1; \
	$(MAKE) --no-print-directory iso-netlist-bound-negative || status=1; \
	$(MAKE) --no-print-directory iso-power-breakdowns || status=1; \
	$(MAKE) --no-print-directory iso-bench-probe || status=1; \
	$(ISO_MAKE) views || status=1; \
	$(ISO_MAKE) views-route-negative || status=1; \
	$(ISO_MAKE) layout-picture LAYOUT_PICTURE=$(ISO_BUILD)/layout.png || status=1; \
	$(MAKE) --no-print-directory iso-lef-compare || status=1; \
	exit $$status

signoff-fast-iso: fast-iso-final
	@status=0; \
	$(FAST_ISO_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(FAST_ISO_MAKE) checks || status=1; \
	$(MAKE) --no-print-directory fast-iso-netlist-bound || status=1; \
	$(MAKE) --no-print-directory fast-iso-netlist-bound-negative || status=1; \
	$(MAKE) --no-print-directory fast-iso-power-breakdowns || status=1; \
	$(FAST_ISO_MAKE) views || status=1; \
	$(FAST_ISO_MAKE) views-route-negative || status=1; \
	$(MAKE) --no-print-directory fast-iso-lef-compare || status=1; \
	exit $$status

# Power by unit and class of the three windows of each revision
iso-power-breakdowns:
	$(ISO_MAKE) power-breakdown POWER_DIR=$(ISO_BUILD)/signoff/power-full
	$(ISO_MAKE) power-breakdown POWER_DIR=$(ISO_BUILD)/signoff/power-merge
	$(ISO_MAKE) power-breakdown POWER_DIR=$(ISO_BUILD)/signoff/power-idle

fast-iso-power-breakdowns:
	$(FAST_ISO_MAKE) power-breakdown POWER_DIR=$(FAST_ISO_BUILD)/signoff/power-full
	$(FAST_ISO_MAKE) power-breakdown POWER_DIR=$(FAST_ISO_BUILD)/signoff/power-merge
	$(FAST_ISO_MAKE) power-breakdown POWER_DIR=$(FAST_ISO_BUILD)/signoff/power-idle

# The grade's own breakdowns, the figures before its revision
fast-power-breakdowns:
	$(FAST_MAKE) power-breakdown HOLD_CELL_LISTS=$(FAST_BUILD)/eco/eco_hold_cells.txt
	$(FAST_MAKE) power-breakdown POWER_DIR=$(FAST_BUILD)/signoff/power-merge HOLD_CELL_LISTS=$(FAST_BUILD)/eco/eco_hold_cells.txt
	$(FAST_MAKE) power-breakdown POWER_DIR=$(FAST_BUILD)/signoff/power-idle HOLD_CELL_LISTS=$(FAST_BUILD)/eco/eco_hold_cells.txt

# Drop-in footprint: each revision's abstract against that of release 1.1
iso-lef-compare:
	$(MAKE) --no-print-directory hold-eco-gds
	$(HOLD_ECO_MAKE) views-write
	$(ISO_MAKE) views-write
	$(COMPARE_LEF) $(RELEASE_LEF) $(ISO_BUILD)/views/ime.lef

fast-iso-lef-compare:
	$(MAKE) --no-print-directory hold-eco-gds
	$(HOLD_ECO_MAKE) views-write
	$(FAST_ISO_MAKE) views-write
	$(COMPARE_LEF) $(RELEASE_LEF) $(FAST_ISO_BUILD)/views/ime.lef
