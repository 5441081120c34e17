# Tool commands for the build

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

THREADS ?= 8

# Installed tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Versions, recorded with each stage's inputs
tool_versions = { $(SYNTH) --version; $(PNR) --version; } 2>&1

# Synthesis: netlist, constraints, file list, log
run_synthesis = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(4) 2>&1 \
	|| { tail -n 30 $(4); exit 1; }

# Layout step: script, log
# Stages after placement source the tool's own settings from FLOW_TOOL_SETTINGS.
run_layout = FLOW_TOOL_SETTINGS=tools/layout_settings.tcl $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	|| { tail -n 30 $(2); exit 1; }

# Netlist simulation in four states: file list, top, plusargs, log
# The kit's cell models run without their specify blocks, as the netlist carries no delays. A
# run passes when the simulator ends without an error and the bench has printed its pass line.
run_netlist_simulation = $(SIM) sim -nospecify -f $(1) --top $(2) $(3) > $(4) 2>&1 \
	&& grep -q "^BENCH PASS" $(4)

# Slow-corner Liberty of every Vt, and the memories' typical views
LIBRARY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(LIBRARY_DIR)/$(macro).lib)

# Equivalence of a layout netlist with the RTL: folder, sources, synthesis stages
# The netlist is FOLDER/in/layout.v. The scan outputs leave both sides, as the RTL ties them low
# and the layout drives them from the chains, and scan_en is held low. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs, the synthesis stages among them, one level below. Several clocks need control_rule
# off, which leaves glitches and crossings to the sign-off crossing check. Without the resets
# and the stages it found no relation between the registers.
define run_equivalence
	rm -rf $(1)/in/stages $(1)/eqcheck.work.*
	cp -r $(3) $(1)/in/stages
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/output (\[7:0\] )?scan_out;/wire $$1scan_out;/' \
	  $(1)/in/layout.v > $(1)/in/candidate.v
	$(SYNTH) ref --top ime $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ime'"; \
	  echo "verilog_design2_top: 'ime'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; } > $(1)/job.yaml
	cd "$$(readlink -f $(1))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 20 eqcheck.out; exit 1; }
	@tail -n 3 $(1)/eqcheck.out
endef
comma := ,
EQUIV_WALL_S ?= 3600

# Installed tools that the build needs
.PHONY: tools-check xcheck

tools-check:
	@for command in signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad verilator yosys; do \
	  command -v $$command > /dev/null || { echo "tools-check: FAIL, $$command is not installed"; exit 1; }; \
	done
	@echo "tools-check: every tool is installed"

# Design file of the build, for its bench runs
DESIGN_FILE ?= design.json

# Four-state simulation after reset: no control output may be unknown
XCHECK_DIR = $(LAYOUT_BUILD)/xcheck
XCHECK_FILES = $(RTL_FILES) \
	$(sort $(wildcard rtl/models/*.sv)) $(sort $(wildcard tb/cells/*.sv)) tb/xcheck/ime_xcheck_tb.sv

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/rtl.f
	@echo "xcheck: four-state simulation of the RTL after reset"
	$(SIM) sim -f $(XCHECK_DIR)/rtl.f --top ime_xcheck_tb > $(XCHECK_DIR)/rtl.log 2>&1 \
	  || { tail -n 20 $(XCHECK_DIR)/rtl.log; exit 1; }
	@grep -q "^BENCH PASS" $(XCHECK_DIR)/rtl.log || { tail -n 20 $(XCHECK_DIR)/rtl.log; exit 1; }
	@tail -n 2 $(XCHECK_DIR)/rtl.log

# Testbench with its probes of the first window read and of idle columns' operands
# Sign-off builds the bench without looking into the design, so these two checks run here, on
# the RTL, one simulation for each run of the design file. Only a run that prints its pass line passes.
PROBE_DIR = $(LAYOUT_BUILD)/bench-probe
PROBE_FILES = $(RTL_FILES) \
	$(sort $(wildcard rtl/models/*.sv)) $(sort $(wildcard tb/cells/*.sv)) \
	$(shell $(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('$(DESIGN_FILE)'))['bench']['files'] if f.startswith('tb/')))") \
	$(PROBE_MONITORS)
# A build may add monitor modules, each a top of its own beside the bench. PROBE_RUNS replaces
# the design file's runs, one quoted run a word.
PROBE_MONITORS ?=
PROBE_RUNS ?=

.PHONY: bench-probe

bench-probe:
	@mkdir -p $(PROBE_DIR)
	@printf '%s\n' $(PROBE_FILES) > $(PROBE_DIR)/bench.f
	@$(if $(PROBE_RUNS),printf '%s\n' $(PROBE_RUNS),$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(DESIGN_FILE)'))['bench']['plusargs']))") > $(PROBE_DIR)/runs.txt
	@test -s $(PROBE_DIR)/runs.txt || { echo "bench-probe: FAIL, $(DESIGN_FILE) lists no run"; exit 1; }
	@status=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  log=$(PROBE_DIR)/run$$number.log; \
	  if $(SIM) sim -D IME_TB_PROBE --threads $(THREADS) --cache $(PROBE_DIR)/cache -f $(PROBE_DIR)/bench.f --top ime_tb \
	       $(foreach monitor,$(PROBE_MONITORS),--top $(basename $(notdir $(monitor)))) $$plusargs \
	       > $$log 2>&1 && grep -q "^BENCH PASS" $$log; then \
	    echo "bench-probe: run $$number passed: $$plusargs"; \
	  else \
	    echo "bench-probe: run $$number FAILED: $$plusargs (see $$log)"; tail -n 5 $$log; status=1; \
	  fi; \
	done < $(PROBE_DIR)/runs.txt; \
	exit $$status

endif
