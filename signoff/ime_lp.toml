# Motion estimator sign-off configuration, the low-power build
# Release 1.0's function and core clock, from a patched copy of its RTL (eco/lp), built with its
# own settings on the outline and pins of release 1.0.
include = ["signoff/ime_lp.limits.toml", "signoff/ime.sources.toml", "signoff/ime.common.toml", "signoff/ime.crossings.toml"]
design = "design_lp.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power window of the workload run: full, idle or merge
[vars]
window = "full"
# Folder of the build's views
build = "build/lp"

[files]
synth = "$build/synth/ime.v"
def = "$build/final/ime.def"
gds = "$build/final/ime.gds"

# Drop-in footprint: the start is the routed layout of release 1.0 before fill
# Memories, cells and the clock tree may differ; the block's boundary may not.
[frozen]
start = "build/eco/start/ime.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power build takes the place of release 1.0 in the chip: the same outline, pin shapes and pin order"

# Hold margin for timing in a flat chip, as in release 1.1
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
