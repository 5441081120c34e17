# Hold ECO on the routed layout of release 1.0

# The ECO starts from the routed database of 1.0 and leaves every stage of 1.0 as it is. Its fill,
# netlist, GDS and views are made by the final stages of the flow, pointed at the ECO's folder.
HOLD_ECO_DIR := $(LAYOUT_BUILD)/eco
HOLD_ECO_DB := $(HOLD_ECO_DIR)/5_3_hold_route.odb
HOLD_ECO_START_DEF := $(HOLD_ECO_DIR)/start/ime.def
HOLD_ECO_FINAL_DIR := $(HOLD_ECO_DIR)/final
HOLD_ECO_VIEWS_DIR := $(HOLD_ECO_DIR)/views
HOLD_ECO_MAKE = $(MAKE) --no-print-directory FINAL_DIR=$(HOLD_ECO_FINAL_DIR) FINISH_INPUT=$(HOLD_ECO_DB) \
	VIEWS_DIR=$(HOLD_ECO_VIEWS_DIR)

.PHONY: hold-eco hold-eco-gds hold-eco-start hold-eco-checks hold-eco-views hold-eco-picture

hold-eco: $(HOLD_ECO_DB)

$(eval $(call layout_stage,5_3_hold_eco,flow/hold_eco.tcl,$(ROUTED_DB),$(HOLD_ECO_DB),$(HOLD_ECO_DIR),$(BACKEND_INPUTS)))

# Fill, DEF, netlist and GDS of the repaired layout
hold-eco-gds: $(HOLD_ECO_DB) hold-eco-start
	$(HOLD_ECO_MAKE) gds $(HOLD_ECO_FINAL_DIR)/ime.v

# DEF of the routed database of 1.0, the start of sign-off's frozen check
hold-eco-start: $(HOLD_ECO_START_DEF)

$(HOLD_ECO_DIR)/start/def.sha256: $(ROUTED_DB) FORCE
	$(call record_inputs,$@,flow/write_def.tcl $(ROUTED_DB))

$(HOLD_ECO_START_DEF): $(HOLD_ECO_DIR)/start/def.sha256
	FLOW_INPUT=$(ROUTED_DB) FLOW_DEF=$@ \
	  $(call run_layout,flow/write_def.tcl,$(HOLD_ECO_DIR)/start/write_def.log)

# Own checks, views and layout picture of the repaired layout
hold-eco-checks: hold-eco-gds
	$(HOLD_ECO_MAKE) checks SIGNOFF="$(RELEASE_SIGNOFF)"

hold-eco-views: hold-eco-gds
	$(HOLD_ECO_MAKE) views

hold-eco-picture: hold-eco-gds
	$(HOLD_ECO_MAKE) layout-picture
