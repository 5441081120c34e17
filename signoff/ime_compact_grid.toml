# Motion estimator sign-off configuration, register file grid revision of the compact build
# A metal-only ECO on the final layout of the compact build adds M5 and M6 supply straps over the two
# current-block register files, and the router reroutes the signal wires in their way.
include = ["signoff/ime_compact.limits.toml", "signoff/ime_compact.sources.toml", "signoff/ime.common.toml", "signoff/ime.crossings.toml"]
design = "design_compact.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power window of the workload run: full, idle or merge
[vars]
window = "full"
# Folder of the revision's layout and views
build = "build/compact_grid"

# The netlist is the start's, unchanged by the ECO
[files]
synth = "build/compact/synth/ime.v"
def = "$build/final/ime.def"
gds = "$build/final/ime.gds"

# The start is the final layout of the compact build, fill included.
[frozen]
start = "build/compact/final/ime.def"
keep = ["netlist", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO adds supply straps and vias over the register files and reroutes the signal wires in their way; every cell, fill cell, connection, pin and clock buffer of the start stays where it is"

# The block's own drop on each rail, at most two thirds of the chip's 3%
# The locked limits set ir_drop_pct, and sign-off refuses a second value for it in [limits], so
# the tighter bar stands as a goal on the IR check's worst figure.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# The start's goals: setup met and a hold margin for timing in a flat chip, in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Bounding area of the outline, as in the compact build
[[goal]]
figure = "die_area_um2"
max = 28812.0
