# Motion estimator build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build
SIGNOFF := signoff run signoff/ime.toml

export TMPDIR ?= /tmp

include tools/tools.mk
include flow/flow.mk

.PHONY: all test ci cases cases-check model-test bench mutants coverage early \
        script-faults gating-synth signoff clean

all: place

# Model and generated cases
model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -x scripts tests/cases $(BUILD)/cases
	@echo "cases: tests/cases matches the model"

# Sign-off checks on the sources
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) --only coverage --out $(BUILD)/signoff/coverage -j $(THREADS)

early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(THREADS)

# Own checks on a bad input each, which they must refuse
script-faults:
	@if $(PYTHON) scripts/gating_share.py tests/cases/scripts/ungated.v; then \
	  echo "script-faults: FAIL, the gating check passed free-running flops"; exit 1; fi
	@if $(PYTHON) scripts/vt_share.py tests/cases/scripts/slvt_heavy.v; then \
	  echo "script-faults: FAIL, the Vt check passed an SLVT-heavy netlist"; exit 1; fi
	@echo "script-faults: each check refused its bad input"

# Clock-gating share of the synthesized netlist
gating-synth: $(SYNTH_NETLIST)
	$(PYTHON) scripts/gating_share.py $(SYNTH_NETLIST)

# Continuous integration
test: ci

ci: model-test cases-check script-faults mutants xcheck place equiv-place early \
    check-layout check-layout-negative gating-synth
	@echo "ci: all steps passed"

# Full sign-off from a clean build
signoff:
	$(SIGNOFF) -j $(THREADS)

clean:
	rm -rf $(BUILD)/*
