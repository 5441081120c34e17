# ime: HEVC integer motion estimator

`ime` is one integer motion estimation engine of a 4K broadcast encoder, hardened
as a flat block on ASAP7. For each 16x16 block and one reference picture it
builds the H.265 merge list and the two-entry AMVP list, scores the merge
candidates at their rounded integer positions, runs a 64x32 full search around
the first AMVP predictor on sixteen SAD columns, and sends one 128-bit result
(vector, cost, SAD, flags, indices) to fractional refinement. Blocks come in
z-order inside 32x32 coding tree blocks, as a level 5 stream at 3840x2160
codes them. The core clock is 941 ps at SS; the block holds about 51,600
placed cells and eight SRAM macros in an L-shaped outline whose north-east
corner belongs to the reference cache.

![Floorplan of the routed block](doc/layout.png)

*The routed block of run R02, drawn from its GDS and DEF by `make hold-eco-picture`: the eight memories outlined and named, the standard-cell area (darker where cells stand), the notch left to the reference cache, and the pin groups on their edges.*

**Status.** Release 1.1 is commit `94d31d2`. It is the layout of release 1.0
with a hold ECO: 640 delay cells and buffers in free sites raise the worst hold
slack at FF from +3.1 to +11.7 ps, and no cell, pin or clock buffer of 1.0
moved. It is signed off: one run of `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit (run R02) ended in SIGNOFF PASS on the
configuration of 1.1 (`signoff/ime_eco.toml`) with the release bars applied
and nothing open in [signoff/pending](signoff/pending), and the project's own
checks of the targets that the command does not measure passed on the same
layout. Every figure below comes from R02 unless its row names another run;
later commits change documents and run records only.

Release 1.0 is commit `2ef0ccc`, signed off by run R01 in the same way. Its
RTL, constraints, flow scripts and settings are those of 1.1, and `make`
rebuilds its routed layout, the start of the ECO; `make signoff-1.0` judges
it. The RTL is frozen at commit `09e57a1`. Figures that rest on the memories'
typical-only models (timing through the memories, power, IR drop) are
estimates. [doc/release.rst](doc/release.rst) lists what changed.

## Targets and results

| target (requirements) | limit | measured | by | run |
|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 941 ps, 28 ps uncertainty, 5% derate | worst setup slack +33.9 ps (func), +500 ps (shift); goal of 1.1 at least +20 ps | sign-off `slack`, `goals` | R02 |
| hold at FF | 8 ps uncertainty; goal of 1.1 at least +10 ps, for flat chip timing | worst hold slack +11.7 ps in func and in shift (1.0: +3.1 ps) | sign-off `slack`, `goals` | R02 |
| hold ECO keeps 1.0 | ports, pins, outline, clock tree, logic and placement of 1.0 | 0 changes; 640 cells added, 0 removed, resized or moved; 1,283 nets routed again | sign-off `frozen` | R02 |
| configuration clock | 200 MHz, asynchronous | met; every crossing a two-flop synchronizer or a qualified copy | sign-off `slack`, `crossings` | R02 |
| throughput | at most 2,176 cycles a block (mean over a 240-block row) | 2,148.1 (2,145 inside a row of tree blocks, 2,884 at a row start) | sign-off goal `block_cycles` | R02 |
| size | about 50,000 cells (ceiling 150,000 at synthesis) | 44,187 synthesized, 52,256 placed with taps and buffers | sign-off `size`, `placement` | R02 |
| SAD columns | 16 to 20 | 16 (see the specification, section Sizes and parameters) | first synthesis | P01 |
| SLVT share | at most 32% of cells | 9.11% | `scripts/vt_share.py` | R02 |
| static IR drop | at most 3% per rail | 2.43% VDD, 2.11% VSS, fed where assumed M8 straps cross the M7 pins (estimate) | sign-off `ir` | R02 |
| idle standard-cell power | at most 15% of full load | 7.45% (1.91 mW against 25.58 mW of standard-cell power, estimates; [doc/power.rst](doc/power.rst)) | `scripts/power_ratio.py` | R02 |
| merge-only standard-cell power | at most 35% of full load | 8.58% (2.20 mW) | `scripts/power_ratio.py` | R02 |
| clock gating | at least 92% of flops behind gates | 95.53% (10,033 of 10,502) | `scripts/gating_share.py` | R02 |
| outline | L, 1.5:1, notch 40% x 45%, frozen at the RTL freeze | 222.048 x 147.960 um, notch from (133.056, 81.540); 52.63% of the L at the first floorplan | floorplan check, sign-off goal `die_area_um2` | R02 |
| pins, notch keep-out, layers | plan's edges, nothing in the notch, M1 to M7 | all held; no metal past the outline | floorplan check, views read-back | R02 |
| modes | functional and scan shift at 100 MHz, 8 chains | both modes timed; 8 chains shift their full length | sign-off, scan shift simulation | R02 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` | R02 |
| function | bit-exact to the model | 12 bench runs pass on the RTL and both netlists; 100% of lines and 99.8% of branches covered; mutants 28 of 30 and 20 of 20 caught | sign-off `bench`, `coverage`, `mutants`, `gatesim` | R02 |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | written from the ECO's signed-off database and each read back by another tool | `make hold-eco-views` | R02 |

Closed with release 1.1: the hold margin at FF, now +11.7 ps against +3.1 ps
in 1.0, enough for the 4 to 6 ps that flat timing of the chip can take
([doc/integration.rst](doc/integration.rst), Hold margin); the 8-cycle bound,
now checked on both netlists from the results port for every searched block,
with a run in which the next block's current rows or collocated entry is the
latest start event ([doc/verification.rst](doc/verification.rst), First window
read).

Open items and weaknesses, none of which a check of the requirements fails on:

- On the netlists the 8-cycle bound is checked for searched blocks only;
  skipped and merge-only blocks are checked on the RTL
  ([doc/verification.rst](doc/verification.rst), Known gaps).
- Two mutants of sign-off's draw survive; they only clock an idle SAD column,
  which no port shows, and the probed bench (`make bench-probe`) catches both
  ([runs/m03_z_order_mutants.rst](runs/m03_z_order_mutants.rst)).
- The routing stage of the flow repairs hold on global routes only, so the
  margin of 1.1 comes from an ECO; runs E01 to E04 give the change that a
  later build of the flow would make
  ([runs/e01_hold_eco.rst](runs/e01_hold_eco.rst)).
- The hold margin is 1.7 ps above the goal of +10 ps. The ECO aims at +13 ps
  on the router's extraction, which reads scan inputs up to 1.3 ps and memory
  pins up to 2.5 ps more kindly than sign-off.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, checks that the committed cases match the
model, refuses a bad input with each of the project's own checks, runs the
testbench and the mutation check through sign-off, coverage, the probed
testbench, the four-state check after reset, the flow from synthesis to a
legal placement with the equivalence proof of the placed netlist, sign-off's
early check on the placed design, and the floorplan check with its negative
test. It took 7.3 minutes on eight threads on this machine, from a clean clone
of a4c30db with an empty HOME.

`make signoff` builds the layout of release 1.0 from a clean checkout, runs
the hold ECO of release 1.1 on it, and then every sign-off check of 1.1, the
project's own checks on the ECO's layout (`make hold-eco-checks`) and writes
and reads back its hand-off views (`make hold-eco-views`); it fails if any of
them fails. `make signoff-1.0` does the same for release 1.0.
[doc/release.rst](doc/release.rst) lists the commands that rebuild every result
and view. Each layout stage is redone only when its inputs' content changes.

The project needs these installed tools:

- `signoff`, the sign-off command; only its verdict SIGNOFF PASS counts as
  signed off, and the project never wraps or copies its checks;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD and OpenSTA (pictures, view checks), Verilator (the sign-off
  bench), Yosys, KLayout with its Python module (GDS merge, picture, LEF
  check), Python 3 with NumPy (model), GNU make;
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Where things are

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the microarchitecture, verification, the design review, integration notes, the views, the power report, the release notes |
| `rtl/` | the SystemVerilog RTL, one module per file, and the project's own models of the three memories |
| `model/` | the bit-exact Python model and the case generator |
| `tests/cases/` | generated test cases and the inputs of the project's own checks |
| `tb/` | the self-checking testbench, the four-state and scan-shift benches, unit benches |
| `constraints/` | functional and shift-mode constraints |
| `flow/` | the layout flow, one Tcl script per stage, with its settings, and the views |
| `tools/` | the make include, synthesis script and notes for the installed tools |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `scripts/` | the project's own checks for targets that sign-off does not measure, and the views' read-back checks |
| `runs/` | the table of runs and a record of each run that decided something |
