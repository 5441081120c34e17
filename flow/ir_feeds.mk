# Block drop with the chip's straps moved or thinned

# Sign-off's IR check runs on each product's final layout with the assumed M8 straps moved by a
# quarter and by half of their 21.6 um pitch, and with every other strap of each net left out (the
# first or the second of each pair kept), each from a copy of the product's configuration that
# names its own feed file. The drops are estimates like sign-off's own, and no limit is judged by
# them. A run takes about ten minutes at -j 3, so run at most two at once (make -j 2 THREADS=3).
IR_FEEDS_DIR := $(BUILD)/ir-feeds
IR_FEED_VARIANTS := shift-5.4 shift-10.8 keep-first keep-second
IR_FEED_OPTIONS_shift-5.4 := --shift 5.4
IR_FEED_OPTIONS_shift-10.8 := --shift 10.8
IR_FEED_OPTIONS_keep-first := --keep first
IR_FEED_OPTIONS_keep-second := --keep second

# Products and their final layouts
# A product's layout is build/NAME/final/ime.def and its configuration signoff/ime_NAME.toml,
# unless IR_FEED_DEF_ime_NAME or IR_FEED_CONFIG_ime_NAME says otherwise.
IR_FEED_PRODUCTS := ime_iso_grid ime_fast_iso_grid ime_lp_grid ime_compact_grid

define ir_feed_product
IR_FEED_DEF_$(1) ?= $(BUILD)/$(patsubst ime_%,%,$(1))/final/ime.def
IR_FEED_CONFIG_$(1) ?= signoff/$(1).toml
endef

$(foreach product,$(IR_FEED_PRODUCTS),$(eval $(call ir_feed_product,$(product))))

IR_FEED_RUNS := $(foreach product,$(IR_FEED_PRODUCTS),$(addprefix ir-feeds-$(product)-,$(IR_FEED_VARIANTS)))
IR_FEED_TABLE = $(PYTHON) scripts/feed_table.py $(foreach product,$(IR_FEED_PRODUCTS),$(foreach variant,$(IR_FEED_VARIANTS),\
  --run $(product) $(variant) $(IR_FEEDS_DIR)/$(product)/$(variant)/signoff/report.json))

.PHONY: ir-feeds ir-feeds-table ir-feeds-table-negative $(IR_FEED_RUNS)

ir-feeds: $(IR_FEED_RUNS)
	$(IR_FEED_TABLE)

# Table of the runs already made
ir-feeds-table:
	$(IR_FEED_TABLE)

# One run: product, variant
define ir_feed_run
ir-feeds-$(1)-$(2): RUN_DIR := $(IR_FEEDS_DIR)/$(1)/$(2)
ir-feeds-$(1)-$(2):
	@mkdir -p $$(RUN_DIR)
	test -f $$(IR_FEED_DEF_$(1)) || { echo "ir-feeds: FAIL, no final layout $$(IR_FEED_DEF_$(1))"; exit 1; }
	$$(PYTHON) scripts/power_sources.py --def $$(IR_FEED_DEF_$(1)) $$(IR_FEED_OPTIONS_$(2)) --out $$(RUN_DIR)/sources.toml

# Name the variant's feed file in a copy of the configuration
	sed -E 's#"signoff/[A-Za-z0-9_]+\.sources\.toml"#"$$(RUN_DIR)/sources.toml"#' $$(IR_FEED_CONFIG_$(1)) > $$(RUN_DIR)/$(1).toml
	grep -q '"$$(RUN_DIR)/sources.toml"' $$(RUN_DIR)/$(1).toml \
	  || { echo "ir-feeds: FAIL, $$(IR_FEED_CONFIG_$(1)) names no feed file to replace"; exit 1; }

# Run the IR check alone
# A drop over the limit fails the run but still gives the figure. The old report is removed first
# so that a run that stops early cannot leave it to be read.
	rm -rf $$(RUN_DIR)/signoff
	signoff run $$(RUN_DIR)/$(1).toml --only ir --out $$(RUN_DIR)/signoff -j $$(THREADS) \
	  > $$(RUN_DIR)/signoff.log 2>&1 || true
	@tail -n 3 $$(RUN_DIR)/signoff.log
	$$(PYTHON) scripts/feed_table.py --run $(1) $(2) $$(RUN_DIR)/signoff/report.json > $$(RUN_DIR)/drops.txt
	cat $$(RUN_DIR)/drops.txt
endef

$(foreach product,$(IR_FEED_PRODUCTS),$(foreach variant,$(IR_FEED_VARIANTS),\
  $(eval $(call ir_feed_run,$(product),$(variant)))))

# Table on a whole report and on a broken and a missing one, which it must refuse
ir-feeds-table-negative:
	@mkdir -p $(IR_FEEDS_DIR)/negative
	@$(PYTHON) scripts/feed_table.py --run case whole tests/cases/scripts/ir_report.json \
	  || { echo "ir-feeds-table-negative: FAIL, the table refused a whole report"; exit 1; }
	@if $(PYTHON) scripts/feed_table.py --run case whole tests/cases/scripts/ir_report.json \
	  --run case broken tests/cases/scripts/ir_report_broken.json \
	  --run case missing $(IR_FEEDS_DIR)/negative/missing/report.json > $(IR_FEEDS_DIR)/negative/table.log 2>&1; then \
	  echo "ir-feeds-table-negative: FAIL, the table passed a broken and a missing report"; exit 1; fi
	@cat $(IR_FEEDS_DIR)/negative/table.log
	@grep -q "FAIL, tests/cases/scripts/ir_report_broken.json: drop of VDD not understood" $(IR_FEEDS_DIR)/negative/table.log \
	  && grep -q "FAIL, tests/cases/scripts/ir_report_broken.json: no drop of VSS" $(IR_FEEDS_DIR)/negative/table.log \
	  && grep -q "FAIL, $(IR_FEEDS_DIR)/negative/missing/report.json: no readable report" $(IR_FEEDS_DIR)/negative/table.log \
	  || { echo "ir-feeds-table-negative: FAIL, the table did not name each fault"; exit 1; }
	@echo "ir-feeds-table-negative: the table refused the broken and the missing report, as it must"
