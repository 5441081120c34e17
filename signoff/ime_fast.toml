# Motion estimator sign-off configuration, the 1.125 GHz grade
# The same RTL, built at a core clock of 889 ps from its own constraints and settings, on the
# outline and pins of release 1.0.
include = ["signoff/ime_fast.limits.toml", "signoff/ime.sources.toml", "signoff/ime.common.toml", "signoff/ime.crossings.toml"]
design = "design_fast.json"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# Power window of the workload run: full, idle or merge
[vars]
window = "full"
# Folder of the grade's views
build = "build/fast"

[files]
synth = "$build/synth/ime.v"
def = "$build/final/ime.def"
gds = "$build/final/ime.gds"

# Drop-in footprint: the start is the routed layout of release 1.0 before fill
# Memories, cells and the clock tree may differ; the block's boundary may not.
[frozen]
start = "build/eco/start/ime.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the place of release 1.0 in the chip: the same outline, pin shapes and pin order"

# Hold margin for timing in a flat chip, as in release 1.1
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
