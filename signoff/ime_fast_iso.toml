# Motion estimator sign-off configuration, isolation revision of the 1.125 GHz grade
# A logic ECO on the routed layout of the grade isolates the rate terms and the group start in
# every column, from a patched copy of the RTL (eco/iso).
include = ["signoff/ime_fast.limits.toml", "signoff/ime.sources.toml", "signoff/ime.common.toml", "signoff/ime.crossings.toml"]
design = "design_fast_iso.json"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# Power window of the workload run: full, idle or merge
[vars]
window = "full"
# Folder of the revision's views
build = "build/fast_iso"

# The synthesized netlist is the grade's with the same edit as the layout
[files]
synth = "$build/netlist/ime.v"
def = "$build/final/ime.def"
gds = "$build/final/ime.gds"

# The start is the layout of the grade before fill, so fill cells count as added.
[frozen]
start = "$build/start/ime.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds isolation gates, copies of shared cells and buffers in free sites and routes their nets; every placed cell, pin and clock buffer of the grade stays"

# Hold margin for timing in a flat chip, and setup met
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0
