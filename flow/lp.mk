# Low-power build of the 1.0625 GHz block

# The low-power build runs at the core clock of release 1.0 from a patched copy of the frozen RTL,
# with its own settings and build folder. Every stage of the flow serves it unchanged; each target
# here runs the flow's target of the same name in the build's folder.
LP_BUILD := $(BUILD)/lp
LP_RTL_DIR := $(LP_BUILD)/rtl
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
LP_NEW_FILES := $(addprefix $(LP_RTL_DIR)/,$(shell sed -n '/^--- \/dev\/null/ { n; s|^+++ b/rtl/||p }' $(LP_PATCHES)))
LP_SIGNOFF := signoff run signoff/ime_lp.toml
# Full-load cell power target: 10% below release 1.1's 25.58 mW (run R02)
LP_FULL_POWER_MAX_MW := 23.0
# The pins are copied from the floorplan of 1.0, and the routing stage repairs hold on the
# detailed wires as in the 1.125 GHz grade.
LP_ECO_DB := $(LP_BUILD)/eco/5_3_hold_route.odb
LP_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(LP_BUILD) RTL_DIR=$(LP_RTL_DIR) RTL_EXTRA="$(LP_NEW_FILES)" \
	GRADE_SETTINGS=flow/lp/settings.tcl SIGNOFF="$(LP_SIGNOFF)" FINISH_INPUT=$(LP_ECO_DB) \
	PINS_DEF=$(FLOORPLAN_DEF) DESIGN_FILE=design_lp.json FULL_POWER_MAX_MW=$(LP_FULL_POWER_MAX_MW) \
	PROBE_MONITORS=tb/lp/ime_tb_idle_clocks.sv OUTLINE_FLOORPLAN_DEF=$(FLOORPLAN_DEF)

LP_TARGETS := synth place picture path-classes path-classes-final equiv-place early check-layout check-layout-negative cts route \
	hold-eco gds checks views views-abstract views-check views-arcs views-reset-arcs views-reset-assertion views-reset-assertion-negative views-negative views-route views-route-negative views-route-covered layout-picture bench-probe xcheck power-ratios power-breakdown \
	isolation-check isolation-check-negative
.PHONY: lp-rtl signoff-lp lp-power-breakdowns lp-final lp-mutants lp-lef-compare lp-bench-probe-negative $(addprefix lp-,$(LP_TARGETS))

$(addprefix lp-,$(LP_TARGETS)): lp-%: lp-rtl $(FLOORPLAN_DEF)
	$(LP_MAKE) $*

# Patched copy of the RTL
# Each patch of eco/lp applies in name order to a fresh copy of rtl/, and must apply exactly.
lp-rtl: $(LP_RTL_DIR)/patched

$(LP_RTL_DIR)/inputs.sha256: FORCE
	$(call record_inputs,$@,$(RTL_SOURCES) $(LP_PATCHES))

$(LP_RTL_DIR)/patched: $(LP_RTL_DIR)/inputs.sha256
	@echo "lp-rtl: $(words $(LP_PATCHES)) patches on a copy of rtl/"
	@test -n "$(LP_PATCHES)" || { echo "lp-rtl: FAIL, eco/lp holds no patch"; exit 1; }
	@rm -f $@ $(LP_RTL_DIR)/*.sv
	@cp $(RTL_SOURCES) $(LP_RTL_DIR)/
	@for patch in $(LP_PATCHES); do \
	  echo "lp-rtl: $$patch"; \
	  patch --directory=$(LP_BUILD) --strip=1 --forward --no-backup-if-mismatch --reject-file=- --quiet < $$patch \
	    || { echo "lp-rtl: FAIL, $$patch does not apply to rtl/"; exit 1; }; \
	done
	@touch $@

$(patsubst rtl/%,$(LP_RTL_DIR)/%,$(RTL_SOURCES)) $(LP_NEW_FILES): $(LP_RTL_DIR)/patched ;

# The probed bench on broken copies of the patched RTL, which it must refuse
# Each case: name (LP_BREAK_name holds its sed expression), file, run, message that the monitor
# must print.
LP_NEGATIVE_DIR := $(LP_BUILD)/probe-negative

define lp_probe_refuses
	@rm -rf $(LP_NEGATIVE_DIR)/$(1) && mkdir -p $(LP_NEGATIVE_DIR)/$(1)
	@cp -r $(LP_RTL_DIR) $(LP_NEGATIVE_DIR)/$(1)/rtl
	@sed -i $(LP_BREAK_$(1)) $(LP_NEGATIVE_DIR)/$(1)/rtl/$(2)
	@! cmp -s $(LP_RTL_DIR)/$(2) $(LP_NEGATIVE_DIR)/$(1)/rtl/$(2) \
	  || { echo "lp-bench-probe-negative: FAIL, the $(1) case changed nothing"; exit 1; }
	@if $(LP_MAKE) bench-probe RTL_DIR=$(LP_NEGATIVE_DIR)/$(1)/rtl RTL_EXTRA=$(LP_NEGATIVE_DIR)/$(1)/rtl/ime_isolation.sv \
	    PROBE_DIR=$(LP_NEGATIVE_DIR)/$(1)/probe PROBE_RUNS="'$(3)'" > $(LP_NEGATIVE_DIR)/$(1)/probe.log 2>&1; then \
	  echo "lp-bench-probe-negative: FAIL, the probed bench passed the $(1) case"; exit 1; fi
	@grep -m 1 "$(4)" $(LP_NEGATIVE_DIR)/$(1)/probe/run1.log \
	  || { tail -n 20 $(LP_NEGATIVE_DIR)/$(1)/probe.log; echo "lp-bench-probe-negative: FAIL, the $(1) case failed for another reason"; exit 1; }
endef

LP_BREAK_column_clocks := 's/\.enable      (column_load\[c\]),/.enable      (1'"'"'b1),/'
LP_BREAK_rate_terms := 's/\.clock_enable   (column_load\[c\]),/.clock_enable   (1'"'"'b1),/'
LP_BREAK_operand_clock := 's/\.enable      (row_valid \&\& column_enable != '"'"'0),/.enable      (1'"'"'b1),/'
LP_BREAK_group_start := '/u_first_isolation/,/);/ s/\.enable   (loaded),/.enable   (1'"'"'b1),/'

lp-bench-probe-negative: lp-rtl
	$(call lp_probe_refuses,column_clocks,ime_sad_array.sv,\
	  +test=standard +cases=skip$(comma)mergeonly$(comma)fills,is idle$(comma) but its clock ran)
	$(call lp_probe_refuses,rate_terms,ime_sad_array.sv,\
	  +test=standard +cases=skip$(comma)mergeonly$(comma)fills,is idle$(comma) but its rate terms changed)
	$(call lp_probe_refuses,group_start,ime_sad_column.sv,\
	  +test=standard +cases=skip$(comma)mergeonly$(comma)fills,is idle$(comma) but its group start changed)
	$(call lp_probe_refuses,operand_clock,ime_sad_array.sv,\
	  +test=workload +case=workload,shared operand registers were clocked)
	@echo "lp-bench-probe-negative: the probed bench refused free-running column clocks, rate terms, group starts and operand registers"

# Function of the patched RTL
# Sign-off's bench and mutant checks run on the patched copy; its coverage check runs with the
# whole sign-off.
lp-mutants: lp-rtl
	$(LP_SIGNOFF) --only lock,design,bench,mutants --out $(LP_BUILD)/signoff/mutants -j $(THREADS)

# Final views of the build, and the routed layout of 1.0 that its footprint is judged against
lp-final: hold-eco-start lp-rtl $(FLOORPLAN_DEF)
	$(LP_MAKE) gds $(LP_BUILD)/final/ime.v

# Sign-off of the low-power build
# The own checks and the views run even when sign-off fails, and the target fails if any did.
signoff-lp: lp-final
	@status=0; \
	$(LP_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(LP_MAKE) checks || status=1; \
	$(MAKE) --no-print-directory lp-netlist-bound || status=1; \
	$(MAKE) --no-print-directory lp-netlist-bound-negative || status=1; \
	$(LP_MAKE) isolation-check || status=1; \
	$(LP_MAKE) isolation-check-negative || status=1; \
	$(LP_MAKE) path-classes-final PATH_SPEF=$(BUILD)/signoff/ime_lp/parasitics/SS.spef PATH_COUNT=200 || status=1; \
	$(MAKE) --no-print-directory lp-power-breakdowns || status=1; \
	$(LP_MAKE) bench-probe || status=1; \
	$(LP_MAKE) views || status=1; \
	$(LP_MAKE) views-route-negative || status=1; \
	$(MAKE) --no-print-directory lp-lef-compare || status=1; \
	exit $$status

# Power by unit and class of the three windows, full load beside that of release 1.1's isolation
# revision when its breakdown is there
RELEASE_POWER_BREAKDOWN := $(BUILD)/iso/signoff/power-full-breakdown/power_breakdown.json

lp-power-breakdowns:
	$(LP_MAKE) power-breakdown $(if $(wildcard $(RELEASE_POWER_BREAKDOWN)),POWER_COMPARE=$(RELEASE_POWER_BREAKDOWN))
	$(LP_MAKE) power-breakdown POWER_DIR=$(LP_BUILD)/signoff/power-merge
	$(LP_MAKE) power-breakdown POWER_DIR=$(LP_BUILD)/signoff/power-idle

# Drop-in footprint: the build's abstract against that of release 1.1
lp-lef-compare:
	$(MAKE) --no-print-directory hold-eco-gds
	$(HOLD_ECO_MAKE) views-write
	$(LP_MAKE) views-write
	$(COMPARE_LEF) $(RELEASE_LEF) $(LP_BUILD)/views/ime.lef

# Isolation gates kept through layout
# Every isolation gate of the synthesized netlist must stand in the final netlist under its own
# name, as the same kit AND gate. Each build runs it in its own folder.
ISOLATION_PATTERN := ^ *AND2x2_ASAP7_75t_R \\\S*isolation\.g_bit
ISOLATION_DIR = $(FINAL_DIR)/isolation

define isolation_compare
	@mkdir -p $(ISOLATION_DIR)
	@grep -E '$(ISOLATION_PATTERN)' $(SYNTH_NETLIST) | awk '{ print $$1, $$2 }' | sort > $(ISOLATION_DIR)/synth.txt
	@grep -E '$(subst _R ,_[RLS]+ ,$(ISOLATION_PATTERN))' $(1) | awk '{ print $$1, $$2 }' | sort > $(ISOLATION_DIR)/final.txt
	@test -s $(ISOLATION_DIR)/synth.txt || { echo "isolation-check: FAIL, no isolation gate in $(SYNTH_NETLIST)"; exit 1; }
	@if cmp -s $(ISOLATION_DIR)/synth.txt $(ISOLATION_DIR)/final.txt; then \
	  echo "isolation-check: all $$(wc -l < $(ISOLATION_DIR)/synth.txt) isolation gates of synthesis stand in $(1) as they were"; \
	else \
	  echo "isolation-check: FAIL, $$(comm -3 $(ISOLATION_DIR)/synth.txt $(ISOLATION_DIR)/final.txt | wc -l) lines differ between synthesis and $(1), such as:"; \
	  comm -3 $(ISOLATION_DIR)/synth.txt $(ISOLATION_DIR)/final.txt | head -n 3; exit 1; \
	fi
endef

.PHONY: isolation-check isolation-check-negative

isolation-check: $(FINAL_NETLIST)
	$(call isolation_compare,$(FINAL_NETLIST))

# The check on a copy of the final netlist with one isolation gate swapped to its LVT twin
isolation-check-negative: $(FINAL_NETLIST)
	@mkdir -p $(ISOLATION_DIR)
	@perl -pe 'if (!$$done && s/^(\s*)AND2x2_ASAP7_75t_R (\\\S*isolation\.g_bit)/$$1AND2x2_ASAP7_75t_L $$2/) { $$done = 1 }' \
	  $(FINAL_NETLIST) > $(ISOLATION_DIR)/swapped.v
	@! cmp -s $(FINAL_NETLIST) $(ISOLATION_DIR)/swapped.v || { echo "isolation-check-negative: FAIL, no gate was swapped"; exit 1; }
	@if $(MAKE) --no-print-directory isolation-check FINAL_NETLIST=$(ISOLATION_DIR)/swapped.v > $(ISOLATION_DIR)/negative.log 2>&1; then \
	  cat $(ISOLATION_DIR)/negative.log; echo "isolation-check-negative: FAIL, the check passed a swapped gate"; exit 1; fi
	@grep "FAIL, 2 lines differ" $(ISOLATION_DIR)/negative.log \
	  || { cat $(ISOLATION_DIR)/negative.log; echo "isolation-check-negative: FAIL, the check failed for another reason"; exit 1; }
	@echo "isolation-check-negative: the check failed on the swapped gate, as it must"
