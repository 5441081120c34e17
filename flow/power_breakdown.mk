# Standard-cell power by unit and class

include tools/tools.mk

# Sign-off power run, the folder of its breakdown, and the ECO's hold cell lists
POWER_DIR ?= $(LAYOUT_BUILD)/signoff/power-full
POWER_BREAKDOWN_DIR ?= $(POWER_DIR:/=)-breakdown
HOLD_CELL_LISTS ?= $(wildcard $(LAYOUT_BUILD)/eco/eco_hold_cells.txt)
PYTHON ?= python3

POWER_CLOCK_PINS = $(POWER_BREAKDOWN_DIR)/clock_pins.tsv
POWER_NEGATIVE_DIR = $(POWER_BREAKDOWN_DIR)/negative
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py $(POWER_DIR) $(addprefix --hold-cells ,$(HOLD_CELL_LISTS))

.PHONY: power-breakdown power-breakdown-negative

# Clock-pin power of every flop, by a second timer run on the same inputs
$(POWER_CLOCK_PINS): $(POWER_DIR)/power/instances.tsv flow/power_clock_pins.tcl
	@mkdir -p $(@D)
	@echo "power-breakdown: clock-pin power of every flop of $(POWER_DIR)"
	FLOW_POWER_DIR=$(POWER_DIR) FLOW_OUTPUT=$@.part \
	  $(call run_layout,flow/power_clock_pins.tcl,$(POWER_BREAKDOWN_DIR)/clock_pins.log)
	@mv $@.part $@

# Power by unit and class, with an earlier run's figures beside it if POWER_COMPARE names them
power-breakdown: $(POWER_CLOCK_PINS)
	set -o pipefail; $(POWER_BREAKDOWN) --clock-pins $(POWER_CLOCK_PINS) \
	  --json $(POWER_BREAKDOWN_DIR)/power_breakdown.json $(if $(POWER_COMPARE),--compare $(POWER_COMPARE)) \
	  | tee $(POWER_BREAKDOWN_DIR)/power_breakdown.txt

# Run the breakdown on one bad input: case, options, expected message
define power_breakdown_refuses
	@if $(POWER_BREAKDOWN) $(2) > $(POWER_NEGATIVE_DIR)/$(1).log 2>&1; then \
	  echo "power-breakdown-negative: FAIL, the breakdown passed the $(1) case"; exit 1; fi
	@grep -q "FAIL, .*$(3)" $(POWER_NEGATIVE_DIR)/$(1).log || { tail -n 3 $(POWER_NEGATIVE_DIR)/$(1).log; \
	  echo "power-breakdown-negative: FAIL, the $(1) case failed for another reason"; exit 1; }
	@echo "power-breakdown-negative: $(1): $$(grep -m1 'FAIL, ' $(POWER_NEGATIVE_DIR)/$(1).log)"
endef

# Refuse a power table short of a flop, a line that does not parse, a clock-pin table short of a
# flop, and buffers whose power no longer adds up to the report
power-breakdown-negative: $(POWER_CLOCK_PINS)
	@mkdir -p $(POWER_NEGATIVE_DIR)
	@awk -F'\t' '!dropped && $$1 ~ /reference_q/ { dropped = 1; next } { print }' \
	  $(POWER_DIR)/power/instances.tsv > $(POWER_NEGATIVE_DIR)/short.tsv
	@awk -F'\t' 'BEGIN { OFS = FS } NR == 1000 { $$3 = "0.0.1" } { print }' \
	  $(POWER_DIR)/power/instances.tsv > $(POWER_NEGATIVE_DIR)/malformed.tsv
	@awk -F'\t' '!dropped && $$1 ~ /quarter_sum_q/ { dropped = 1; next } { print }' \
	  $(POWER_CLOCK_PINS) > $(POWER_NEGATIVE_DIR)/clock_pins_short.tsv
	@awk -F'\t' 'BEGIN { OFS = FS } $$2 ~ /^BUFx/ { $$3 = sprintf("%.17g", 2 * $$3); \
	  $$6 = sprintf("%.17g", $$3 + $$4 + $$5) } { print }' \
	  $(POWER_DIR)/power/instances.tsv > $(POWER_NEGATIVE_DIR)/buffers_doubled.tsv
	$(call power_breakdown_refuses,short,--clock-pins $(POWER_CLOCK_PINS) --instances $(POWER_NEGATIVE_DIR)/short.tsv,of the netlist is not in)
	$(call power_breakdown_refuses,malformed,--clock-pins $(POWER_CLOCK_PINS) --instances $(POWER_NEGATIVE_DIR)/malformed.tsv,is not a number)
	$(call power_breakdown_refuses,clock_pins_short,--clock-pins $(POWER_NEGATIVE_DIR)/clock_pins_short.tsv,flops are missing from)
	$(call power_breakdown_refuses,buffers_doubled,--clock-pins $(POWER_CLOCK_PINS) --instances $(POWER_NEGATIVE_DIR)/buffers_doubled.tsv,off the report)
	@echo "power-breakdown-negative: the breakdown refused each bad input"
