# ime: HEVC integer motion estimator

`ime` is one integer motion estimation engine of a 4K broadcast encoder,
hardened as a flat block on ASAP7. For each 16x16 block and reference picture
it builds the H.265 merge and AMVP lists, scores the merge candidates, runs a
64x32 full search around the first AMVP predictor on sixteen SAD columns and
sends a 128-bit result to fractional refinement. Each product has about
55,000 to 60,000 placed cells and eight SRAM macros in an L-shaped outline
whose north-east corner is left to the reference cache. In every product an
idle SAD column and its rate unit stand still.

![Layout of the 1.1 isolation revision's reset revision](doc/layout.png)

*The reset revision of the 1.1 isolation revision in run R15, drawn from its
GDS and DEF by `make iso-reset-layout-picture`. The cells that the isolation
ECO added to release 1.1 are marked in red; the grid ECO of 1.8 added metal,
the reset ECO 68 cells and the `test_mode` port buffer one. The grade's
revision and the low-power build share its floorplan. The compact build is
drawn in `doc/layout_compact.png`.*

## Status

Release 1.11 is commit `2901e13`. Its ordered products are the reset
revisions of release 1.8's grid revisions: a netlist edit on each routed
layout mends what a reset of one clock domain does. A core reset of any
length in the tail of a commit handshake keeps the commit, a kept copy's
picture runs with the committed configuration whatever the ring side writes
during the reset, the ring node takes and passes on nothing while `cfg_rst_n`
is low, and every register that the edit adds but the one-stage reset
synchronizer is on a scan chain. A second ECO puts a buffer between the
`test_mode` port and its loads, so that the timing models' delays from
`rst_n` read back within 1 ps of the netlist. Outlines, pins, abstracts and
the place of every other cell are the grid revisions'. Run R15 ran `make
signoff` once from a clean clone of `2901e13`, as the requirements define
it: SIGNOFF PASS on all four reset revisions, with the reset bench in
sign-off's coverage and mutants checks, and every one of the project's own
checks passed, the views of all four included (exit status 0, 111 minutes).

| product | sign-off configuration | core clock | 1.10, `08a9348` | 1.11, `2901e13` |
|---|---|---|---|---|
| 1.1 isolation revision | `signoff/ime_iso_reset.toml` | 941 ps | SIGNOFF PASS, release bars (R12) | SIGNOFF PASS (R15) |
| grade isolation revision | `signoff/ime_fast_iso_reset.toml` | 889 ps | SIGNOFF PASS, release bars (R12) | SIGNOFF PASS (R15) |
| low-power build | `signoff/ime_lp_reset.toml` | 941 ps | SIGNOFF PASS, release bars (R12) | SIGNOFF PASS (R15) |
| compact build | `signoff/ime_compact_reset.toml` | 941 ps | SIGNOFF PASS, release bars (R13); own views check failed | SIGNOFF PASS (R15) |

The revisions isolate each SAD column's rate terms on the layouts of 1.1 and
the grade; the low-power build shares the columns' operand registers, and the
compact build is it on an L 15.5% smaller. Nothing is open in
`signoff/pending`. Figures that rest on the memories' typical-only models
(power, IR drop, timing through the memories) are estimates. What each
product means for a chip is in [Integration notes](doc/integration.rst), and
the history in [Releases](doc/release.rst).

## Targets and results

[Integration notes](doc/integration.rst), section Targets and results, gives
the full table with the check behind each figure. Every figure is the reset
revision's in run R15 unless the cell names another run.

| target | requirement | 1.1 revision | grade revision | low-power build | compact build |
|---|---|---|---|---|---|
| setup at SS, func | product's period, 28 ps uncertainty | +12.2 ps | +12.9 ps | +15.1 ps | +15.2 ps |
| setup at SS, scan shift | 100 MHz, 8 chains | +484 ps | +496 ps | +519 ps | +514 ps |
| hold at FF, both modes | 8 ps uncertainty, goal +10 ps | +10.7 ps | +12.6 ps | +13.7 ps | +11.3 ps |
| configuration clock | 200 MHz, asynchronous | met | met | met | met |
| cycles a block | at most 2,176 | 2,148.1 | 2,148.1 | 2,148.1 | 2,148.1 |
| synthesized cells | about 50,000 | 46,879 | 47,989 | 46,719 | 46,719 |
| SAD columns | 16 to 20 | 16 (P01) | 16 (P01) | 16 (P01) | 16 (P01) |
| SLVT share | at most 32% | 6.84% | 8.25% | 9.09% | 7.68% |
| block's IR drop, worst rail | at most 2.0% each, 3% for the chip | 1.42% | 1.48% | 1.42% | 1.37% |
| reset ECO and port buffer | ports, pins, outline kept | 69 cells added | 71 | 70 | 77 |
| cell power, full load | product's bound | 25.27 mW | 27.07 mW | 17.71 mW | 17.66 mW |
| cell power, idle | at most 15% of full load | 7.52% | 6.37% | 9.21% | 9.07% |
| cell power, merge-only | at most 35% of full load | 8.67% | 7.49% | 10.83% | 10.73% |
| clock gating | at least 92% of flops | 95.45% | 95.45% | 92.96% | 92.96% |
| scan chains | 8, every scan flop on one | 8 | 8 | 8 | 8 |
| outline, pins | plan's L and pins, compact L at most 85% of 1.0's | held | held | held | 84.45% of 1.0's L |
| DRC, LVS | clean | clean | clean | clean | clean |
| function | bit-exact to the model, resets as specified | 12 runs pass | 12 runs pass | 12 runs pass | 12 runs pass |

Sign-off's bench check runs the main bench's 12 runs. The reset bench's six
runs pass in `make ci` (run C11), in the simulator and in sign-off's coverage
check of each reset revision, and in sign-off's coverage and mutants checks of
`make signoff` (run R15: lines 100%, mutants 29 of 30); sign-off leaves extra
benches out under the release bars.

The abstract is also routed in a test top level (views notes, section Routing
test), which shows every `ref_` net through the channel in front of the notch
and refuses the 1.6 abstract, but its stand-ins block only M1 to M4 (run A02).

## Open items

- Release 1.11 was judged by `make signoff` without the release bars (run
  R15), as the requirements define sign-off. The release bars leave the reset
  testbench out: with the main bench alone sign-off covers 99.82% of the lines
  and catches 28 of 30 mutants. The second survivor ties the test bypass of
  the byte path's reset synchronizer high; the reset bench catches it, the
  main bench does not.
- The timing models' delays from `rst_n` match the netlist within the
  read-back's 1 ps only through the edge of the `test_mode` port buffer at the
  gates where `test_mode` meets the reset, since the model writer and the
  timer treat held inputs apart. The kind of buffer was chosen for each
  product by the read-back's figures; the grade revision's 0.390 ps is the
  closest to the bound.
- A ring node reset alone cuts a packet that has partly left it; give every
  node the same `cfg_rst_n`.
- The byte path's one-stage reset release is listed to the crossing check as
  scheme other, which the check does not verify.
- The 1.1 revision's idle power is 0.0038 mW below its start's bound,
  and rests on the reset edit's leakage recovery; its hold is 0.7 ps
  over the goal. The edit costs 3 to 21 ps of setup against the grid
  revisions (R09 to R15), and the window for asserting `rst_n` moved 30 to
  49 ps earlier.
- The block's IR share holds only with the chip's M8 straps every 21.6 um; the
  2.0% bar is a goal, since sign-off refuses a second `ir_drop_pct`.
- A reset register balanced with the block's registers misses every
  product's window for asserting `rst_n`; an asynchronous assertion can leave
  `res_tvalid` undefined for a cycle.
- The isolation patch is proved equal to the frozen RTL only through netlists
  of synthesis, and one mutant of the isolation survives in each build.

[Integration notes](doc/integration.rst), section Known weaknesses, explains
them.

## Test and sign-off

The test command, which CI runs, is `make ci`. It runs the model's tests, the
testbench, mutants and coverage through sign-off, the probed, four-state and
reset benches, and every product's flow through placement with its
equivalence proof, sign-off's early check and the floorplan check. It also
proves the isolation patch, and shows each of the project's own checks
refusing a bad input. Sign-off's coverage check of each reset revision runs
the reset bench in Verilator as well (`make reset-coverage`). At 15 threads in
three groups it took 10.8 minutes (650 s) at commit `45b21a5` (run C11).

`make signoff` builds every layout from a clean checkout, checks the 1.7
products against their recorded sums, and signs off the four reset revisions
two at a time, seven threads each, with the project's own checks, power
bounds and breakdowns, and the views of each with their routing test, reset
assertion window and negative cases; `SIGNOFF_FLAGS=--release` applies the
release bars. Run R15 took 111 minutes and ended with every check passed.
The installed `signoff` command is the sign-off,
and only its verdict SIGNOFF PASS counts. [Releases](doc/release.rst),
section Rebuilding, lists every other target.

## Tools

The project needs the installed `signoff` command and the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). The open tools and the ASAP7 platform
that it also needs are listed in [Releases](doc/release.rst), section Tools.

## Where things are

| path | content |
|---|---|
| `doc/plan.rst` | the specification, with floorplan, clocking and the grid revisions |
| `doc/interface.rst`, `doc/microarchitecture.rst` | ports, registers and units |
| `doc/integration.rst` | what a chip needs of each product |
| `doc/views.rst` | the hand-off views and their checks |
| `doc/release.rst` | releases, rebuild commands, tools' versions |
| `doc/verification.rst`, `doc/power.rst`, `doc/design_review.rst` | verification, power, design review |
| `rtl/`, `eco/` | the RTL and the patches of the builds |
| `model/`, `tests/cases/`, `tb/` | the reference model, cases and testbenches |
| `constraints/`, `flow/` | constraints by mode, layout flow by stage |
| `signoff/` | sign-off configurations, limits, open items |
| `scripts/` | the project's own checks |
| `tools/` | make include and notes for the installed tools |
| `runs/` | the table of runs and their records |
