# First window read on a final netlist

include tools/bound.mk

# The probed bench runs on a netlist through a generated top ime, which takes the window store's
# read request and the columns' operands from the netlist's own cells. A second top names the
# kind of every block that the bench checks. The run has searched, skipped and merge-only blocks.
BOUND_DIR = $(CHECKS_DIR)/bound
BOUND_RUN ?= +test=standard +cases=skip,mergeonly,fills
BOUND_MONITOR := tb/bound/ime_tb_read_kinds.sv
BOUND_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('$(DESIGN_FILE)'))['bench']['files'] if f.startswith('tb/')))")
BOUND_PERIOD = $(shell $(PYTHON) -c "import json; print(next(c['period_ns'] for c in json.load(open('$(DESIGN_FILE)'))['clocks'] if c['port'] == 'clk'))")
# The largest wait of every block kind is 6 cycles, so the bound of the negative case lies below
# it. A bound of 7 would pass. The negative case also probes column 0's operands in place of
# another column's, which is idle through a merge-only picture.
BOUND_NEGATIVE_LIMIT ?= 5
BOUND_NEGATIVE_COLUMN ?= 15

# Write the netlist's copy and its probed top into a folder: folder, further options
define bound_probes
	@mkdir -p $(1)
	@$(PYTHON) scripts/netlist_probes.py $(CHECK_NETLIST) --netlist-out $(1)/ime_netlist.v --top-out $(1)/ime_probes.sv $(2)
endef

.PHONY: netlist-bound netlist-bound-negative netlist-bounds

# The Vt copies of the kit models are named in a recipe, as the Makefile sets them after this file.
netlist-bound: $(CHECK_NETLIST)
	@$(MAKE) --no-print-directory $(VT_MODELS) > /dev/null
	@echo "netlist-bound: first window reads on $(CHECK_NETLIST), $(BOUND_RUN) at $(BOUND_PERIOD) ns"
	$(call bound_probes,$(BOUND_DIR))
	@printf '%s\n' $(NETLIST_MODELS) $(BOUND_DIR)/ime_netlist.v $(BOUND_DIR)/ime_probes.sv $(BOUND_BENCH) \
	  $(BOUND_MONITOR) > $(BOUND_DIR)/bench.f
	@start=$$(date +%s); \
	$(call run_probed_netlist_simulation,$(BOUND_DIR)/bench.f,ime_tb ime_tb_read_kinds,\
	  $(BOUND_RUN) +period_ns=$(BOUND_PERIOD),$(BOUND_DIR)/bound.log) \
	  || { tail -n 20 $(BOUND_DIR)/bound.log; echo "netlist-bound: FAIL, see $(BOUND_DIR)/bound.log"; exit 1; }; \
	echo "netlist-bound: the simulation took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) scripts/read_kinds.py $(BOUND_DIR)/bound.log
	@echo "netlist-bound: every first window read came within the bound on $(CHECK_NETLIST)"

# The bench's copy has its bound lowered, and every block kind must fail at the probe. The
# misplaced column probe must fail the operand check.
netlist-bound-negative: $(CHECK_NETLIST)
	@$(MAKE) --no-print-directory $(VT_MODELS) > /dev/null
	@echo "netlist-bound-negative: the bench with a bound of $(BOUND_NEGATIVE_LIMIT) cycles on $(CHECK_NETLIST)"
	$(call bound_probes,$(BOUND_DIR)/negative,--wrong-column $(BOUND_NEGATIVE_COLUMN))
	@sed -E 's/^(\s*localparam int READ_BOUND = )8;/\1$(BOUND_NEGATIVE_LIMIT);/' tb/ime_tb.sv > $(BOUND_DIR)/negative/ime_tb.sv
	@grep -q "localparam int READ_BOUND = $(BOUND_NEGATIVE_LIMIT);" $(BOUND_DIR)/negative/ime_tb.sv \
	  || { echo "netlist-bound-negative: FAIL, the bench's bound was not found"; exit 1; }
	@printf '%s\n' $(NETLIST_MODELS) $(BOUND_DIR)/negative/ime_netlist.v $(BOUND_DIR)/negative/ime_probes.sv \
	  $(patsubst tb/ime_tb.sv,$(BOUND_DIR)/negative/ime_tb.sv,$(BOUND_BENCH)) $(BOUND_MONITOR) > $(BOUND_DIR)/negative/bench.f
	@start=$$(date +%s); \
	if $(call run_probed_netlist_simulation,$(BOUND_DIR)/negative/bench.f,ime_tb ime_tb_read_kinds,\
	  $(BOUND_RUN) +period_ns=$(BOUND_PERIOD),$(BOUND_DIR)/negative/bound.log); then \
	  echo "netlist-bound-negative: FAIL, the check passed reads past a bound of $(BOUND_NEGATIVE_LIMIT) cycles"; exit 1; fi; \
	echo "netlist-bound-negative: the simulation took $$(( $$(date +%s) - start )) s"
	@grep -m 3 "first read its window" $(BOUND_DIR)/negative/bound.log \
	  || { tail -n 20 $(BOUND_DIR)/negative/bound.log; echo "netlist-bound-negative: FAIL, the run ended without a read past the bound"; exit 1; }
	@$(PYTHON) scripts/read_kinds.py $(BOUND_DIR)/negative/bound.log --failures \
	  || { echo "netlist-bound-negative: FAIL, a block kind did not fail at the probe"; exit 1; }
	@grep -m 1 "bench: column $(BOUND_NEGATIVE_COLUMN) is idle, but its operand registers changed" $(BOUND_DIR)/negative/bound.log \
	  || { echo "netlist-bound-negative: FAIL, the operand check passed column 0's operands as column $(BOUND_NEGATIVE_COLUMN)'s"; exit 1; }
	@echo "netlist-bound-negative: every block kind failed past the lowered bound, and the misplaced probe failed, as they must"

# Final netlist of each product
ISO_BOUND_NETLIST ?= $(ISO_BUILD)/final/ime.v
FAST_ISO_BOUND_NETLIST ?= $(FAST_ISO_BUILD)/final/ime.v
LP_BOUND_NETLIST ?= $(LP_BUILD)/final/ime.v
COMPACT_BOUND_NETLIST ?= $(COMPACT_BUILD)/final/ime.v

BOUND_TARGETS := netlist-bound netlist-bound-negative
.PHONY: $(foreach product,iso fast-iso lp compact,$(addprefix $(product)-,$(BOUND_TARGETS)))

$(addprefix iso-,$(BOUND_TARGETS)): iso-%:
	$(ISO_MAKE) $* CHECK_NETLIST=$(ISO_BOUND_NETLIST)

$(addprefix fast-iso-,$(BOUND_TARGETS)): fast-iso-%:
	$(FAST_ISO_MAKE) $* CHECK_NETLIST=$(FAST_ISO_BOUND_NETLIST)

$(addprefix lp-,$(BOUND_TARGETS)): lp-%:
	$(LP_MAKE) $* CHECK_NETLIST=$(LP_BOUND_NETLIST)

$(addprefix compact-,$(BOUND_TARGETS)): compact-%:
	$(COMPACT_MAKE) $* CHECK_NETLIST=$(COMPACT_BOUND_NETLIST)

# Every product and its negative case, one after the other
# Each runs to the end, and the target fails if any failed.
netlist-bounds:
	@failed=""; \
	for product in iso fast-iso lp compact; do \
	  for target in $(BOUND_TARGETS); do \
	    $(MAKE) --no-print-directory $$product-$$target || failed="$$failed $$product-$$target"; \
	  done; \
	done; \
	test -z "$$failed" || { echo "netlist-bounds: FAIL:$$failed"; exit 1; }
	@echo "netlist-bounds: every product's netlist met the bound, and each negative case failed"
