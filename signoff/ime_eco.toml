# Motion estimator sign-off configuration, release 1.1
# The hold ECO on the routed layout of release 1.0 adds delay cells and routes their nets.
include = ["signoff/ime.limits.toml", "signoff/ime.sources.toml", "signoff/ime.common.toml",
  "signoff/ime.crossings.toml", "signoff/ime.modes.toml"]
design = "design.json"

[files]
synth = "$build/synth/ime.v"
def = "$build/eco/final/ime.def"
gds = "$build/eco/final/ime.gds"

# The start is the routed layout of 1.0 before fill, so fill cells count as added.
[frozen]
start = "$build/eco/start/ime.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the ECO adds hold cells in free sites and routes their nets; every cell, pin and clock buffer of 1.0 stays"

# Hold margin for timing in a flat chip, and the setup that the ECO may spend
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0
