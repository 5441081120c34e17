# Reset-crossing revisions of the four grid revisions

# Each revision edits its grid revision's final layout to the RTL of the reset-crossing patch
# (eco/reset), which make applies to a copy of the isolation RTL and of the low-power RTL. As for
# the grid revisions, the revision's make runs in its product's folders with the product's own
# RTL and settings, so that no stage of the product is built again, and puts the ECO's final
# database, views, checks and power runs in the revision's folder. The patched RTL's own bench,
# synthesis and proofs run in makes of their own.
RESET_PATCHES := $(sort $(wildcard eco/reset/*.patch))
ISO_RESET_BUILD := $(BUILD)/iso_reset
FAST_ISO_RESET_BUILD := $(BUILD)/fast_iso_reset
LP_RESET_BUILD := $(BUILD)/lp_reset
COMPACT_RESET_BUILD := $(BUILD)/compact_reset
ISO_RESET_RTL_DIR := $(ISO_RESET_BUILD)/rtl
LP_RESET_RTL_DIR := $(LP_RESET_BUILD)/rtl

.PHONY: reset-rtl iso-reset-rtl lp-reset-rtl

# Patched copies of the two RTLs
# Each patch of eco/reset applies in name order to a fresh copy, and must apply exactly.
reset-rtl: iso-reset-rtl lp-reset-rtl

iso-reset-rtl: $(ISO_RESET_RTL_DIR)/patched

lp-reset-rtl: $(LP_RESET_RTL_DIR)/patched

# Copy and patch: folder of the copy, folder of the RTL it starts from, its stamp, its files
define reset_rtl_rules
$(1)/inputs.sha256: $(3) FORCE
	$$(call record_inputs,$$@,$(4) $$(RESET_PATCHES))

$(1)/patched: $(1)/inputs.sha256
	@echo "reset-rtl: $$(words $$(RESET_PATCHES)) patches on a copy of $(2)"
	@test -n "$$(RESET_PATCHES)" || { echo "reset-rtl: FAIL, eco/reset holds no patch"; exit 1; }
	@rm -f $$@ $(1)/*.sv
	@cp $(4) $(1)/
	@for patch in $$(RESET_PATCHES); do \
	  echo "reset-rtl: $$$$patch"; \
	  patch --directory=$$(dir $(1)) --strip=1 --forward --no-backup-if-mismatch --fuzz=0 --reject-file=- --quiet < $$$$patch \
	    || { echo "reset-rtl: FAIL, $$$$patch does not apply to $(2)"; exit 1; }; \
	done
	@touch $$@
endef

$(eval $(call reset_rtl_rules,$(ISO_RESET_RTL_DIR),$(ISO_RTL_DIR),$(ISO_RTL_DIR)/patched,\
  $(patsubst rtl/%,$(ISO_RTL_DIR)/%,$(RTL_SOURCES)) $(ISO_RTL_NEW_FILES)))
$(eval $(call reset_rtl_rules,$(LP_RESET_RTL_DIR),$(LP_RTL_DIR),$(LP_RTL_DIR)/patched,\
  $(patsubst rtl/%,$(LP_RTL_DIR)/%,$(RTL_SOURCES)) $(LP_NEW_FILES)))

# Files of each patched RTL, in the order of its design file
ISO_RESET_RTL_FILES = $(addprefix $(ISO_RESET_RTL_DIR)/,$(notdir $(RTL_SOURCES) $(ISO_RTL_NEW_FILES)))
LP_RESET_RTL_FILES = $(addprefix $(LP_RESET_RTL_DIR)/,$(notdir $(RTL_SOURCES) $(LP_NEW_FILES)))

# Synthesis of each patched RTL, the netlist that sign-off's equivalence check compares the
# edited layout with
ISO_RESET_SYNTH_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(ISO_RESET_BUILD)/proof RTL_DIR=$(ISO_RESET_RTL_DIR) \
	RTL_EXTRA="$(addprefix $(ISO_RESET_RTL_DIR)/,$(notdir $(ISO_RTL_NEW_FILES)))"
LP_RESET_SYNTH_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(LP_RESET_BUILD)/proof RTL_DIR=$(LP_RESET_RTL_DIR) \
	RTL_EXTRA="$(addprefix $(LP_RESET_RTL_DIR)/,$(notdir $(LP_NEW_FILES)))"

.PHONY: reset-synth iso-reset-synth lp-reset-synth

reset-synth: iso-reset-synth lp-reset-synth

iso-reset-synth: iso-reset-rtl
	$(ISO_RESET_SYNTH_MAKE) synth

lp-reset-synth: lp-reset-rtl
	$(LP_RESET_SYNTH_MAKE) synth

# The revisions' makes
RESET_FOLDERS = FINAL_DIR=$(1)/final VIEWS_DIR=$(1)/views POWER_RUNS_DIR=$(1)/signoff SIGNOFF_BUILD=$(1) \
	CHECKS_DIR=$(1)/checks LAYOUT_PICTURE=$(1)/layout.png GRID_START_DB=$(2)/final/6_1_finish.odb SCAN_CHAINS=$(1)/final/scan_chains.txt \
	RESET_START_DB=$(3)/final/6_2_grid.odb SIGNOFF="signoff run signoff/$(4).toml"
ISO_RESET_MAKE = $(ISO_MAKE) $(call RESET_FOLDERS,$(ISO_RESET_BUILD),$(ISO_BUILD),$(ISO_GRID_BUILD),ime_iso_reset) \
	HOLD_CELL_LISTS="$(wildcard $(BUILD)/eco/eco_hold_cells.txt $(ISO_BUILD)/eco/eco_hold_cells.txt)"
# The grade revision's test_mode port net also reaches a gate on the reset's late path, 25 um away,
# where a hold buffer's slow edge lengthens the timer's late delays from rst_n (flow/test_port_eco.tcl).
FAST_ISO_RESET_MAKE = $(FAST_ISO_MAKE) $(call RESET_FOLDERS,$(FAST_ISO_RESET_BUILD),$(FAST_ISO_BUILD),$(FAST_ISO_GRID_BUILD),ime_fast_iso_reset) \
	HOLD_CELL_LISTS="$(wildcard $(FAST_BUILD)/eco/eco_hold_cells.txt $(FAST_ISO_BUILD)/eco/eco_hold_cells.txt)" \
	TEST_PORT_BUFFER=BUFx2_ASAP7_75t_R
LP_RESET_MAKE = $(LP_MAKE) $(call RESET_FOLDERS,$(LP_RESET_BUILD),$(LP_BUILD),$(LP_GRID_BUILD),ime_lp_reset)
COMPACT_RESET_MAKE = $(COMPACT_MAKE) $(call RESET_FOLDERS,$(COMPACT_RESET_BUILD),$(COMPACT_BUILD),$(COMPACT_GRID_BUILD),ime_compact_reset)

RESET_TARGETS := gds checks views views-abstract views-check views-arcs views-reset-arcs views-reset-assertion \
	views-reset-assertion-negative views-negative views-route views-route-negative views-route-covered layout-picture \
	power-ratios power-breakdown
.PHONY: reset-final $(foreach product,iso fast-iso lp compact,$(product)-reset-final $(addprefix $(product)-reset-,$(RESET_TARGETS)))

$(addprefix iso-reset-,$(RESET_TARGETS)): iso-reset-%:
	$(ISO_RESET_MAKE) $*

$(addprefix fast-iso-reset-,$(RESET_TARGETS)): fast-iso-reset-%: $(FLOORPLAN_DEF)
	$(FAST_ISO_RESET_MAKE) $*

$(addprefix lp-reset-,$(RESET_TARGETS)): lp-reset-%: lp-rtl $(FLOORPLAN_DEF)
	$(LP_RESET_MAKE) $*

$(addprefix compact-reset-,$(RESET_TARGETS)): compact-reset-%: lp-rtl $(FLOORPLAN_DEF)
	$(COMPACT_RESET_MAKE) $*

# Final layouts of the revisions
# Each starts from its grid revision's final layout, which must be built first.
reset-final: iso-reset-final fast-iso-reset-final lp-reset-final compact-reset-final

iso-reset-final:
	$(ISO_RESET_MAKE) gds $(ISO_RESET_BUILD)/final/ime.v

fast-iso-reset-final:
	$(FAST_ISO_RESET_MAKE) gds $(FAST_ISO_RESET_BUILD)/final/ime.v

lp-reset-final:
	$(LP_RESET_MAKE) gds $(LP_RESET_BUILD)/final/ime.v

compact-reset-final:
	$(COMPACT_RESET_MAKE) gds $(COMPACT_RESET_BUILD)/final/ime.v

# Each revision's synthesized netlist with the same edit, the netlist that sign-off's
# equivalence check compares the edited layout with: folder, netlist of the grid revision's
# configuration
define reset_netlist_rules
$(1)/netlist/inputs.sha256: FORCE
	$$(call record_inputs,$$@,flow/reset_netlist.tcl flow/reset_insert.tcl flow/settings.tcl $(2))

$(1)/netlist/ime.v: $(1)/netlist/inputs.sha256
	@echo "reset-netlist: flow/reset_netlist.tcl on $(2)"
	FLOW_NETLIST=$(2) FLOW_NETLIST_OUT=$$@ FLOW_REPORTS=$$(@D) \
	  $$(call run_layout,flow/reset_netlist.tcl,$$(@D)/reset_netlist.log)
	@grep "^reset edit" $$(@D)/reset_netlist.log
endef

$(eval $(call reset_netlist_rules,$(ISO_RESET_BUILD),$(ISO_BUILD)/netlist/ime.v))
$(eval $(call reset_netlist_rules,$(FAST_ISO_RESET_BUILD),$(FAST_ISO_BUILD)/netlist/ime.v))
$(eval $(call reset_netlist_rules,$(LP_RESET_BUILD),$(LP_BUILD)/synth/ime.v))
$(eval $(call reset_netlist_rules,$(COMPACT_RESET_BUILD),$(COMPACT_BUILD)/synth/ime.v))

.PHONY: reset-netlists

reset-netlists: $(foreach build,$(ISO_RESET_BUILD) $(FAST_ISO_RESET_BUILD) $(LP_RESET_BUILD) $(COMPACT_RESET_BUILD),$(build)/netlist/ime.v)

# The revision's abstract against its 1.7 product's, which the grid revision's equals, byte for
# byte, since the ECO keeps every pin and supply shape of the block's edge
reset_lef_compare = cmp $(1)/views/ime.lef $(2)/views/ime.lef \
	&& echo "reset-lef-check: $(1)/views/ime.lef equals $(2)/views/ime.lef"

.PHONY: $(foreach product,iso fast-iso lp compact,signoff-$(product)-reset $(product)-reset-lef-check \
	$(product)-reset-power-breakdowns)

iso-reset-lef-check:
	@$(call reset_lef_compare,$(ISO_RESET_BUILD),$(ISO_BUILD))

fast-iso-reset-lef-check:
	@$(call reset_lef_compare,$(FAST_ISO_RESET_BUILD),$(FAST_ISO_BUILD))

lp-reset-lef-check:
	@$(call reset_lef_compare,$(LP_RESET_BUILD),$(LP_BUILD))

compact-reset-lef-check:
	@$(call reset_lef_compare,$(COMPACT_RESET_BUILD),$(COMPACT_BUILD))

iso-reset-power-breakdowns:
	$(call grid_power_breakdowns,$(ISO_RESET_MAKE),$(ISO_RESET_BUILD))

fast-iso-reset-power-breakdowns:
	$(call grid_power_breakdowns,$(FAST_ISO_RESET_MAKE),$(FAST_ISO_RESET_BUILD))

lp-reset-power-breakdowns:
	$(call grid_power_breakdowns,$(LP_RESET_MAKE),$(LP_RESET_BUILD))

compact-reset-power-breakdowns:
	$(call grid_power_breakdowns,$(COMPACT_RESET_MAKE),$(COMPACT_RESET_BUILD))

# Sign-off of each revision
# The own checks, the views with their negative cases and the abstract compare run even when
# sign-off fails, and the target fails if any did. The views keep going past a failed check, so
# that one miss does not hide the others.
define signoff_reset
	@status=0; \
	signoff run signoff/$(2).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory $(1)-reset-checks || status=1; \
	$(MAKE) --no-print-directory --keep-going $(1)-reset-views || status=1; \
	$(MAKE) --no-print-directory $(1)-reset-lef-check || status=1; \
	$(MAKE) --no-print-directory $(1)-reset-views-negative || status=1; \
	$(MAKE) --no-print-directory $(1)-reset-views-reset-assertion-negative || status=1; \
	$(MAKE) --no-print-directory $(1)-reset-power-breakdowns || status=1; \
	$(MAKE) --no-print-directory $(1)-reset-layout-picture || status=1; \
	exit $$status
endef

signoff-iso-reset: iso-reset-final
	$(call signoff_reset,iso,ime_iso_reset)

signoff-fast-iso-reset: fast-iso-reset-final
	$(call signoff_reset,fast-iso,ime_fast_iso_reset)

signoff-lp-reset: lp-reset-final
	$(call signoff_reset,lp,ime_lp_reset)

signoff-compact-reset: compact-reset-final
	$(call signoff_reset,compact,ime_compact_reset)

# Reset testbench of the configuration side
# Its own bench beside the main one: core resets in the commit handshake's tail, packets sent
# during a configuration reset, and a one-cycle configuration reset that cuts a packet. It runs
# on each patched RTL, and on the RTL of release 1.8, on which each run must fail. The long reset
# in the handshake's tail also runs on the RTL of the first patch alone, which it must fail too.
RESET_BENCH_FILES := tb/ime_tb_source.sv tb/ime_tb_result_checker.sv tb/ime_tb_port_monitor.sv \
	tb/reset/ime_reset_ring.sv tb/reset/ime_reset_tb.sv
RESET_BENCH_RUNS := core_reset_commit core_reset_picture core_reset_long_tail core_reset_kept_copy cfg_reset_packet \
	cfg_reset_cut
RESET_BENCH_DIR := $(BUILD)/reset_bench

.PHONY: reset-bench reset-bench-negative reset-bench-mend-negative reset-bench-kept-copy-negative

# Run tests on one RTL: name, its files, pass or fail expected, the tests
define reset_bench_runs
	@mkdir -p $(RESET_BENCH_DIR)/$(1)
	@printf '%s\n' $(2) $(sort $(wildcard rtl/models/*.sv)) $(sort $(wildcard tb/cells/*.sv)) $(RESET_BENCH_FILES) \
	  > $(RESET_BENCH_DIR)/$(1)/bench.f
	@status=0; \
	for test in $(4); do \
	  log=$(RESET_BENCH_DIR)/$(1)/$$test.log; \
	  $(SIM) sim --threads 2 --cache $(RESET_BENCH_DIR)/$(1)/cache -f $(RESET_BENCH_DIR)/$(1)/bench.f --top ime_reset_tb \
	    +test=$$test +period_ns=0.941 > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then outcome=pass; \
	  elif grep -q "^BENCH FAIL" $$log; then outcome=fail; \
	  else outcome=broken; fi; \
	  if [ $$outcome = $(3) ]; then \
	    echo "reset-bench: $(1) $$test: $$outcome, as it must"; \
	  else \
	    echo "reset-bench: FAIL, $(1) $$test: $$outcome (see $$log)"; grep -m 3 "BENCH FAIL\|Error" $$log; status=1; \
	  fi; \
	done; \
	exit $$status
endef

reset-bench: reset-rtl
	$(call reset_bench_runs,iso,$(ISO_RESET_RTL_FILES),pass,$(RESET_BENCH_RUNS))
	$(call reset_bench_runs,lp,$(LP_RESET_RTL_FILES),pass,$(RESET_BENCH_RUNS))

reset-bench-negative: iso-rtl
	$(call reset_bench_runs,release_1_8,$(patsubst rtl/%,$(ISO_RTL_DIR)/%,$(RTL_SOURCES)) $(ISO_RTL_NEW_FILES),fail,\
	  $(RESET_BENCH_RUNS))

# Copy of the isolation RTL with the first patch of eco/reset alone, before the long-reset mend
RESET_BENCH_FIRST_PATCH := eco/reset/reset_crossing.patch
RESET_BENCH_FIRST_RTL_DIR := $(RESET_BENCH_DIR)/first_patch/rtl
RESET_BENCH_FIRST_RTL_FILES = $(addprefix $(RESET_BENCH_FIRST_RTL_DIR)/,$(notdir $(RTL_SOURCES) $(ISO_RTL_NEW_FILES)))

$(eval $(call reset_rtl_rules,$(RESET_BENCH_FIRST_RTL_DIR),$(ISO_RTL_DIR),$(ISO_RTL_DIR)/patched,\
  $(patsubst rtl/%,$(ISO_RTL_DIR)/%,$(RTL_SOURCES)) $(ISO_RTL_NEW_FILES)))
$(addprefix $(RESET_BENCH_FIRST_RTL_DIR)/,inputs.sha256 patched): private RESET_PATCHES := $(RESET_BENCH_FIRST_PATCH)

# Fail unless the run lost the kept commit, so that a run cut short for another cause is not taken
# for the fault.
reset-bench-mend-negative: $(RESET_BENCH_FIRST_RTL_DIR)/patched
	$(call reset_bench_runs,first_patch,$(RESET_BENCH_FIRST_RTL_FILES),fail,core_reset_long_tail)
	@grep -q "write-backs for the kept commit" $(RESET_BENCH_DIR)/first_patch/core_reset_long_tail.log \
	  || { echo "reset-bench: FAIL, first_patch core_reset_long_tail did not fail on the kept commit"; exit 1; }

# Copy of the isolation RTL with the first two patches of eco/reset, before the mend of the kept
# copy, on which the shadow set rewritten inside a reset must change the picture's result
RESET_BENCH_TWO_PATCHES := eco/reset/reset_crossing.patch eco/reset/reset_long_reset.patch
RESET_BENCH_TWO_RTL_DIR := $(RESET_BENCH_DIR)/two_patches/rtl
RESET_BENCH_TWO_RTL_FILES = $(addprefix $(RESET_BENCH_TWO_RTL_DIR)/,$(notdir $(RTL_SOURCES) $(ISO_RTL_NEW_FILES)))

$(eval $(call reset_rtl_rules,$(RESET_BENCH_TWO_RTL_DIR),$(ISO_RTL_DIR),$(ISO_RTL_DIR)/patched,\
  $(patsubst rtl/%,$(ISO_RTL_DIR)/%,$(RTL_SOURCES)) $(ISO_RTL_NEW_FILES)))
$(addprefix $(RESET_BENCH_TWO_RTL_DIR)/,inputs.sha256 patched): private RESET_PATCHES := $(RESET_BENCH_TWO_PATCHES)

# Fail unless the result checker found the picture's result changed
reset-bench-kept-copy-negative: $(RESET_BENCH_TWO_RTL_DIR)/patched
	$(call reset_bench_runs,two_patches,$(RESET_BENCH_TWO_RTL_FILES),fail,core_reset_kept_copy)
	@grep -q "result checker: result 0 of case .* differs" $(RESET_BENCH_DIR)/two_patches/core_reset_kept_copy.log \
	  || { echo "reset-bench: FAIL, two_patches core_reset_kept_copy did not fail on the picture's result"; exit 1; }

# Four-state simulation of each patched RTL: no control output unknown after reset
.PHONY: reset-xcheck

reset-xcheck: reset-rtl
	$(MAKE) --no-print-directory xcheck LAYOUT_BUILD=$(ISO_RESET_BUILD)/proof RTL_DIR=$(ISO_RESET_RTL_DIR) \
	  RTL_EXTRA="$(addprefix $(ISO_RESET_RTL_DIR)/,$(notdir $(ISO_RTL_NEW_FILES)))"
	$(MAKE) --no-print-directory xcheck LAYOUT_BUILD=$(LP_RESET_BUILD)/proof RTL_DIR=$(LP_RESET_RTL_DIR) \
	  RTL_EXTRA="$(addprefix $(LP_RESET_RTL_DIR)/,$(notdir $(LP_NEW_FILES)))"

# Sign-off's coverage check of each reset revision, which runs the main bench and the reset bench
# (its extra bench) in Verilator, at the revision's own clk period. Each configuration writes to
# an output folder of its own, and the target fails if any check failed.
RESET_COVERAGE_CONFIGS := iso_reset fast_iso_reset lp_reset compact_reset

.PHONY: reset-coverage

reset-coverage: reset-rtl
	@status=0; \
	for config in $(RESET_COVERAGE_CONFIGS); do \
	  signoff run signoff/ime_$$config.toml --only coverage --out $(BUILD)/signoff/coverage_$$config \
	    -j $(THREADS) || status=1; \
	done; \
	exit $$status
