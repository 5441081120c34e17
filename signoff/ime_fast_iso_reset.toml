# Motion estimator sign-off configuration, reset-crossing revision of the grade's isolation revision
# An ECO on the final layout of the grid revision edits the ring node, the commit side of the
# register file and the configuration crossing to the patches of eco/reset.
# A second ECO puts a buffer on the test_mode port's net, so that the timing models and the
# timer agree on the early delays from rst_n in shift mode.
include = ["signoff/ime_fast.limits.toml", "signoff/ime.sources.toml", "signoff/ime.common.toml", "signoff/ime_reset.crossings.toml"]
design = "design_fast_iso_reset.json"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# Power window of the workload run: full, idle or merge
[vars]
window = "full"
# Folder of the revision's layout and views
build = "build/fast_iso_reset"

# The netlist is the grid revision's synthesized netlist with the same edit
[files]
synth = "$build/netlist/ime.v"
def = "$build/final/ime.def"
gds = "$build/final/ime.gds"

# The start is the final layout of the grid revision, fill included.
[frozen]
start = "build/fast_iso_grid/final/ime.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO adds 68 to 76 cells (nine registers, eight of them scan flops linked into the chains through two or three buffers and hold delay cells each) and removes 4 or 5 beside the ring node, the register file and the configuration crossing, takes the fill out and puts it back, and reroutes the nets whose pins changed; a second ECO puts a buffer between the test_mode port and its loads and routes those two nets; ports, pins, their order and the outline stay"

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

# The reset testbench of the configuration side, beside the main bench
[[extra_bench]]
top = "ime_reset_tb"
files = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_64x64.sv",
  "tb/ime_tb_source.sv", "tb/ime_tb_result_checker.sv", "tb/ime_tb_port_monitor.sv", "tb/reset/ime_reset_ring.sv",
  "tb/reset/ime_reset_tb.sv"]
plusargs = ["+test=core_reset_commit", "+test=core_reset_picture", "+test=cfg_reset_packet", "+test=cfg_reset_cut",
  "+test=core_reset_long_tail", "+test=core_reset_kept_copy"]
