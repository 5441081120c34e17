# Register file grid revisions of the four products

# Each revision is a metal-only ECO on its product's final layout. Its make runs in the
# product's own folders, so every stage up to the start is the product's, and puts the ECO's
# final database, views, checks and power runs in the revision's folder.
ISO_GRID_BUILD := $(BUILD)/iso_grid
FAST_ISO_GRID_BUILD := $(BUILD)/fast_iso_grid
LP_GRID_BUILD := $(BUILD)/lp_grid
COMPACT_GRID_BUILD := $(BUILD)/compact_grid
GRID_FOLDERS = FINAL_DIR=$(1)/final VIEWS_DIR=$(1)/views POWER_RUNS_DIR=$(1)/signoff SIGNOFF_BUILD=$(1) \
	CHECKS_DIR=$(1)/checks LAYOUT_PICTURE=$(1)/layout.png GRID_START_DB=$(2)/final/6_1_finish.odb \
	SIGNOFF="signoff run signoff/$(3).toml"
ISO_GRID_MAKE = $(ISO_MAKE) $(call GRID_FOLDERS,$(ISO_GRID_BUILD),$(ISO_BUILD),ime_iso_grid) \
	HOLD_CELL_LISTS="$(wildcard $(BUILD)/eco/eco_hold_cells.txt $(ISO_BUILD)/eco/eco_hold_cells.txt)"
FAST_ISO_GRID_MAKE = $(FAST_ISO_MAKE) $(call GRID_FOLDERS,$(FAST_ISO_GRID_BUILD),$(FAST_ISO_BUILD),ime_fast_iso_grid) \
	HOLD_CELL_LISTS="$(wildcard $(FAST_BUILD)/eco/eco_hold_cells.txt $(FAST_ISO_BUILD)/eco/eco_hold_cells.txt)"
LP_GRID_MAKE = $(LP_MAKE) $(call GRID_FOLDERS,$(LP_GRID_BUILD),$(LP_BUILD),ime_lp_grid)
COMPACT_GRID_MAKE = $(COMPACT_MAKE) $(call GRID_FOLDERS,$(COMPACT_GRID_BUILD),$(COMPACT_BUILD),ime_compact_grid)

GRID_TARGETS := gds checks views views-abstract views-check views-arcs views-reset-arcs views-reset-assertion \
	views-reset-assertion-negative views-negative views-route views-route-negative views-route-covered layout-picture power-ratios power-breakdown
.PHONY: grid-final signoff-grid $(foreach product,iso fast-iso lp compact,$(product)-grid-final signoff-$(product)-grid \
	$(product)-grid-netlist-check $(product)-grid-lef-check $(product)-grid-power-breakdowns $(addprefix $(product)-grid-,$(GRID_TARGETS))) grid-netlist-check-negative

$(addprefix iso-grid-,$(GRID_TARGETS)): iso-grid-%:
	$(ISO_GRID_MAKE) $*

$(addprefix fast-iso-grid-,$(GRID_TARGETS)): fast-iso-grid-%: $(FLOORPLAN_DEF)
	$(FAST_ISO_GRID_MAKE) $*

$(addprefix lp-grid-,$(GRID_TARGETS)): lp-grid-%: lp-rtl $(FLOORPLAN_DEF)
	$(LP_GRID_MAKE) $*

$(addprefix compact-grid-,$(GRID_TARGETS)): compact-grid-%: lp-rtl $(FLOORPLAN_DEF)
	$(COMPACT_GRID_MAKE) $*

# Final layouts of the revisions
# Each starts from its product's final layout, which must be built first (make signoff-builds).
grid-final: iso-grid-final fast-iso-grid-final lp-grid-final compact-grid-final

iso-grid-final:
	$(ISO_GRID_MAKE) gds $(ISO_GRID_BUILD)/final/ime.v

fast-iso-grid-final:
	$(FAST_ISO_GRID_MAKE) gds $(FAST_ISO_GRID_BUILD)/final/ime.v

lp-grid-final:
	$(LP_GRID_MAKE) gds $(LP_GRID_BUILD)/final/ime.v

compact-grid-final:
	$(COMPACT_GRID_MAKE) gds $(COMPACT_GRID_BUILD)/final/ime.v

# The revision's netlist against its product's, byte for byte
grid_netlist_compare = cmp $(1)/final/ime.v $(2)/final/ime.v \
	&& echo "grid-netlist-check: $(1)/final/ime.v equals $(2)/final/ime.v"

# The abstract too, since the ECO adds no M7 strap and so no supply pin
grid_lef_compare = cmp $(1)/views/ime.lef $(2)/views/ime.lef \
	&& echo "grid-lef-check: $(1)/views/ime.lef equals $(2)/views/ime.lef"

iso-grid-netlist-check:
	@$(call grid_netlist_compare,$(ISO_GRID_BUILD),$(ISO_BUILD))

fast-iso-grid-netlist-check:
	@$(call grid_netlist_compare,$(FAST_ISO_GRID_BUILD),$(FAST_ISO_BUILD))

lp-grid-netlist-check:
	@$(call grid_netlist_compare,$(LP_GRID_BUILD),$(LP_BUILD))

compact-grid-netlist-check:
	@$(call grid_netlist_compare,$(COMPACT_GRID_BUILD),$(COMPACT_BUILD))

iso-grid-lef-check:
	@$(call grid_lef_compare,$(ISO_GRID_BUILD),$(ISO_BUILD))

fast-iso-grid-lef-check:
	@$(call grid_lef_compare,$(FAST_ISO_GRID_BUILD),$(FAST_ISO_BUILD))

lp-grid-lef-check:
	@$(call grid_lef_compare,$(LP_GRID_BUILD),$(LP_BUILD))

compact-grid-lef-check:
	@$(call grid_lef_compare,$(COMPACT_GRID_BUILD),$(COMPACT_BUILD))

# The compares on a netlist with one connection moved and an abstract with one shape moved,
# which they must refuse
grid-netlist-check-negative:
	@mkdir -p $(BUILD)/grid-negative/final
	@awk '/\.SI\(/ && ++count == 100 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)"); moved = 1 } { print } END { exit !moved }' \
	  $(ISO_GRID_BUILD)/final/ime.v > $(BUILD)/grid-negative/final/ime.v
	@if ( $(call grid_netlist_compare,$(BUILD)/grid-negative,$(ISO_BUILD)) ) > $(BUILD)/grid-negative/compare.log 2>&1; then \
	  echo "grid-netlist-check-negative: FAIL, the compare passed a changed netlist"; exit 1; fi
	@cat $(BUILD)/grid-negative/compare.log
	@echo "grid-netlist-check-negative: the compare refused the changed netlist, as it must"
	@mkdir -p $(BUILD)/grid-negative/views
	@sed '0,/^ *RECT / s/RECT \([0-9.]*\) /RECT 0.001 /' $(ISO_GRID_BUILD)/views/ime.lef > $(BUILD)/grid-negative/views/ime.lef
	@if ( $(call grid_lef_compare,$(BUILD)/grid-negative,$(ISO_BUILD)) ) > $(BUILD)/grid-negative/lef.log 2>&1; then \
	  echo "grid-netlist-check-negative: FAIL, the compare passed a changed abstract"; exit 1; fi
	@cat $(BUILD)/grid-negative/lef.log
	@echo "grid-netlist-check-negative: the compare refused the changed abstract, as it must"

# Sign-off of each revision
# The own checks, the views with their negative cases and the netlist compare run even when
# sign-off fails, and the target fails if any did. The netlist is the product's, so the checks
# that read only the netlist (the probed bench, the 8-cycle bound) are not run again. The power
# breakdowns show again that no logic cell of an idle column switches. The views keep going past
# a failed check, so that one miss does not hide the others.
define signoff_grid
	@status=0; \
	signoff run signoff/$(2).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory $(1)-grid-netlist-check || status=1; \
	$(MAKE) --no-print-directory $(1)-grid-checks || status=1; \
	$(MAKE) --no-print-directory --keep-going $(1)-grid-views || status=1; \
	$(MAKE) --no-print-directory $(1)-grid-lef-check || status=1; \
	$(MAKE) --no-print-directory $(1)-grid-views-negative || status=1; \
	$(MAKE) --no-print-directory $(1)-grid-views-reset-assertion-negative || status=1; \
	$(MAKE) --no-print-directory $(1)-grid-power-breakdowns || status=1; \
	$(MAKE) --no-print-directory $(1)-grid-layout-picture || status=1; \
	exit $$status
endef

# Power by unit and class of the three windows, from the power runs of the own checks
grid_power_breakdowns = \
	$(1) power-breakdown POWER_DIR=$(2)/signoff/power-full && \
	$(1) power-breakdown POWER_DIR=$(2)/signoff/power-merge && \
	$(1) power-breakdown POWER_DIR=$(2)/signoff/power-idle

iso-grid-power-breakdowns:
	$(call grid_power_breakdowns,$(ISO_GRID_MAKE),$(ISO_GRID_BUILD))

fast-iso-grid-power-breakdowns:
	$(call grid_power_breakdowns,$(FAST_ISO_GRID_MAKE),$(FAST_ISO_GRID_BUILD))

lp-grid-power-breakdowns:
	$(call grid_power_breakdowns,$(LP_GRID_MAKE),$(LP_GRID_BUILD))

compact-grid-power-breakdowns:
	$(call grid_power_breakdowns,$(COMPACT_GRID_MAKE),$(COMPACT_GRID_BUILD))

signoff-iso-grid: iso-grid-final
	$(call signoff_grid,iso,ime_iso_grid)

signoff-fast-iso-grid: fast-iso-grid-final
	$(call signoff_grid,fast-iso,ime_fast_iso_grid)

signoff-lp-grid: lp-grid-final
	$(call signoff_grid,lp,ime_lp_grid)

signoff-compact-grid: compact-grid-final
	$(call signoff_grid,compact,ime_compact_grid)

# Split of the worst drop of each revision's sign-off run into its M7 share and the rest
DROP_SPLIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeregfile_64x64.lef fakeram_256x128.lef fakeram_256x64.lef)
DROP_SPLIT_ime_iso_grid := $(ISO_GRID_BUILD) signoff/ime.sources.toml
DROP_SPLIT_ime_fast_iso_grid := $(FAST_ISO_GRID_BUILD) signoff/ime.sources.toml
DROP_SPLIT_ime_lp_grid := $(LP_GRID_BUILD) signoff/ime.sources.toml
DROP_SPLIT_ime_compact_grid := $(COMPACT_GRID_BUILD) signoff/ime_compact.sources.toml
DROP_SPLIT_PRODUCTS := ime_iso_grid ime_fast_iso_grid ime_lp_grid ime_compact_grid
.PHONY: drop-split drop-split-negative $(addprefix drop-split-,$(DROP_SPLIT_PRODUCTS))

drop-split: $(addprefix drop-split-,$(DROP_SPLIT_PRODUCTS))

$(addprefix drop-split-,$(DROP_SPLIT_PRODUCTS)): drop-split-%:
	@echo "drop-split: $* from $(BUILD)/signoff/$*/ir"
	$(PYTHON) scripts/drop_split.py --ir $(BUILD)/signoff/$*/ir --sources $(word 2,$(DROP_SPLIT_$*)) \
	  --def $(word 1,$(DROP_SPLIT_$*))/final/ime.def --lef $(DROP_SPLIT_LEFS) | tee $(BUILD)/signoff/$*/drop_split.txt

# The split on a map with a line cut short, which it must refuse
drop-split-negative:
	@mkdir -p $(BUILD)/grid-negative/ir
	@cp tests/cases/scripts/drop_split/VDD.current.csv $(BUILD)/grid-negative/ir/
	@head -n 3 tests/cases/scripts/drop_split/VDD.voltage.csv > $(BUILD)/grid-negative/ir/VDD.voltage.csv
	@echo "u_cur_store.u_left.u_macro,VDD,M1,4.1800" >> $(BUILD)/grid-negative/ir/VDD.voltage.csv
	@$(PYTHON) scripts/drop_split.py --ir tests/cases/scripts/drop_split --sources signoff/ime.sources.toml --nets VDD \
	  --def tests/cases/scripts/drop_split/ime.def --lef $(DROP_SPLIT_LEFS) \
	  || { echo "drop-split-negative: FAIL, the split refused a whole map"; exit 1; }
	@if $(PYTHON) scripts/drop_split.py --ir $(BUILD)/grid-negative/ir --sources signoff/ime.sources.toml --nets VDD \
	  --def tests/cases/scripts/drop_split/ime.def --lef $(DROP_SPLIT_LEFS) > $(BUILD)/grid-negative/split.log 2>&1; then \
	  echo "drop-split-negative: FAIL, the split passed a map with a line cut short"; exit 1; fi
	@grep -m 1 "line not understood" $(BUILD)/grid-negative/split.log \
	  || { cat $(BUILD)/grid-negative/split.log; echo "drop-split-negative: FAIL, the split failed for another reason"; exit 1; }
	@echo "drop-split-negative: the split refused the map with a line cut short, as it must"
