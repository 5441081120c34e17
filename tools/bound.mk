# Probed netlist simulation

# Netlist simulation of the probed bench: file list, tops, plusargs, log
# The bench is built with IME_TB_PROBE, so that it reads the window store's read request and the
# columns' operands. A run passes as run_netlist_simulation does.
BOUND_THREADS ?= 4
run_probed_netlist_simulation = $(SIM) sim -nospecify -D IME_TB_PROBE --threads $(BOUND_THREADS) -f $(1) \
	$(addprefix --top ,$(2)) $(3) > $(4) 2>&1 && grep -q "^BENCH PASS" $(4)
