# Equivalence checks with clock gates as enables

# Equivalence with the clock gates taken as enables
# A kit clock gate then stands for the enable of the flip-flops behind it, so a register's data
# may differ in a cycle whose enable is low. The checker refuses a reference of RTL as
# candidate, so the candidate is always a netlist of synthesis. scan_en is held low and
# control_rule is off, as in run_equivalence.
ENABLE_EQUIVALENCE_KEYS = echo "verilog_design1_top: 'ime'"; \
	echo "verilog_design2_top: 'ime'"; \
	echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	echo "clock: ['clk', 'cfg_clk']"; \
	echo "control_rule: off"; \
	echo "clock_gates: as_enables"; \
	echo "constants: {scan_en: 0}"; \
	echo "report_json: 'report.json'"; \
	echo "log_file: 'eqcheck.log'"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "threads: $(THREADS)";

# RTL against its netlist from both resets: folder, sources, netlist, synthesis stages
define run_rtl_enable_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(3) $(1)/in/candidate.v
	cp -r $(4) $(1)/in/stages
	$(SYNTH) ref --top ime $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --findings $(1)/in/findings.txt \
	  -o $(1)/in/golden.v $(2) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/golden.v.boxes']"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "reset: {rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  $(ENABLE_EQUIVALENCE_KEYS) } > $(1)/job.yaml
	$(call run_equivalence_job,$(1))
endef

# Two netlists register by register, paired by name: folder, golden netlist, candidate netlist
define run_netlist_enable_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "registers: paired"; \
	  $(ENABLE_EQUIVALENCE_KEYS) } > $(1)/job.yaml
	$(call run_equivalence_job,$(1))
endef

# Run a job in its own folder and keep its verdict: folder
# FOLDER/verdict.txt gets one word for the checker's exit (0 equal, 1 different, 2 undecided,
# 3 to 5 refused), then the points that it found to differ, one a line. Only equal passes.
EQUIV_DIFFERENCES = import json; \
	report = json.load(open('report.json')); \
	name = lambda item: item if isinstance(item, str) else item.get('candidate') or item.get('golden') or str(item); \
	found = ((report.get('comparison') or {}).get('differences') or []) + ((report.get('diagnosis') or {}).get('failing') or []); \
	list(map(print, dict.fromkeys(map(name, found))))

define run_equivalence_job
	cd "$$(readlink -f $(1))" && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  case $$status in 0) verdict=equal ;; 1) verdict=different ;; 2) verdict=undecided ;; *) verdict=refused ;; esac; \
	  { echo $$verdict; test ! -s report.json || $(PYTHON) -c "$(EQUIV_DIFFERENCES)"; } > verdict.txt; \
	  test $$status -eq 0 || grep -v "search is at work" eqcheck.out | tail -n 12; \
	  grep -h "Verdict:" eqcheck.out; exit $$status; }
endef
