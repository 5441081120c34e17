# Motion estimator sign-off configuration, the compact build
# The low-power build's RTL and core clock on a smaller L outline of its own, with the pins on the
# edges and in the order of release 1.0.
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
# Folder of the build's views
build = "build/compact"

[files]
synth = "$build/synth/ime.v"
def = "$build/final/ime.def"
gds = "$build/final/ime.gds"

# Slot of its own: the start is the routed layout of release 1.0 before fill
# The outline is smaller; every port stays on its edge and in its place in the order.
[frozen]
start = "build/eco/start/ime.def"
keep = ["ports", "pin_order"]
reason = "the compact build fills an engine slot of its own, whose wiring to the chip keeps each port on the edge and in the order of release 1.0"

# Bounding area of the outline: at most 85% of 1.0's L beside 1.0's notch, a 207.9 x 138.6 um box
[[goal]]
figure = "die_area_um2"
max = 28812.0

# Hold margin for timing in a flat chip, as in release 1.1
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
