# ime: HEVC integer motion estimator

`ime` is one integer motion estimation engine of a 4K broadcast encoder, hardened
as a flat block on ASAP7. For each 16x16 block and one reference picture it
builds the H.265 merge list and the two-entry AMVP list, scores the merge
candidates at their rounded integer positions, runs a 64x32 full search around
the first AMVP predictor on sixteen SAD columns, and sends one 128-bit result
(vector, cost, SAD, flags, indices) to fractional refinement. The core clock is
941 ps at SS; the block holds about 50,000 cells and eight SRAM macros in an
L-shaped outline whose north-east corner belongs to the reference cache.

![Routed layout](doc/layout.png)

*The routed block, metal 2 to 7, drawn from the GDS of run S03 by `make layout-picture`. The memories, which have no layout in the kit, show as the dark areas under the straps; the notch is the empty north-east corner.*

**Status.** Signed off: the full run of the sign-off command on the layout
that `make gds` builds from this commit ended in SIGNOFF PASS (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable),
with nothing open in [signoff/pending](signoff/pending), and the project's own
checks of the targets that the command does not measure pass on the same
layout. The RTL is frozen at commit `5b8ebc5`;
every later change to `rtl/` names its reason (a report, a review finding or a
failing test). The figures below come from the runs named in the last column
(records in [runs/](runs/index.rst)); the layout figures are from the full
sign-off run S03. Figures that rest on the memories'
typical-only models (timing through the memories, power, IR drop) are
estimates.

## Targets and results

| target (requirements) | limit | measured | by | run |
|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 941 ps, 28 ps uncertainty, 5% derate | worst setup slack +41.8 ps (func), +585 ps (shift) | sign-off `slack` | S03 |
| hold at FF | 8 ps uncertainty | worst hold slack +5.9 ps | sign-off `slack` | S03 |
| configuration clock | 200 MHz, asynchronous | met; every crossing a two-flop synchronizer or a qualified copy | sign-off `slack`, `crossings` | S03 |
| throughput | at most 2,176 cycles a block (mean over a 240-block row) | 2,148.1 (2,145 inside a row, 2,884 at a row start) | sign-off goal `block_cycles` | B01 |
| size | about 50,000 cells (ceiling 100,000) | 43,197 synthesized, 50,775 placed with taps and buffers | sign-off `size`, `placement` | S03 |
| SAD columns | 16 to 20 | 16 (see the specification, section Sizes and parameters) | first synthesis | P01 |
| SLVT share | at most 32% of cells | 12.1% | `scripts/vt_share.py` | S03 |
| static IR drop | at most 3% per rail | 2.42% VDD, 2.08% VSS, fed where assumed M8 straps cross the M7 pins (estimate) | sign-off `ir` | S03 |
| idle standard-cell power | at most 15% of full load | 5.97% (1.54 mW against 25.75 mW of standard-cell power, estimates) | `scripts/power_ratio.py` | S03 |
| merge-only standard-cell power | at most 35% of full load | 7.10% (1.83 mW) | `scripts/power_ratio.py` | S03 |
| clock gating | at least 92% of flops behind gates | 95.9% (9,681 of 10,098) | `scripts/gating_share.py` | S03 |
| outline | L, 1.5:1, notch 40% x 45%, 52% utilization | 222.048 x 147.960 um, notch from (133.056, 81.540), 52.13% of the L | floorplan check | S03 |
| pins, notch keep-out, layers | plan's edges, nothing in the notch, M1 to M7 | all held | floorplan check | S03 |
| modes | functional and scan shift at 100 MHz, 8 chains | both modes timed; 8 chains shift their full length | sign-off, scan shift simulation | S03 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` | S03 |
| function | bit-exact to the model | 12 bench runs pass on the RTL and both netlists; 100% of lines and 99.2% of branches covered; mutants 28 of 30 and 19 of 20 caught | sign-off `bench`, `coverage`, `mutants`, `gatesim` | S03 |

Open items, none of which a check of the requirements fails on:

- The block order assumes 16x16 coding tree blocks in raster order; at 4K a
  conforming stream uses 32x32 or larger blocks in z-order, which changes the
  neighbour availability. This needs an architecture change and its own review
  ([doc/design_review.rst](doc/design_review.rst), second review, case 1).
- The clock pin of window bank 3 slews 63.7 ps at TT by the router's own
  extraction; sign-off judges only register pins (limit 60 ps) and passes.
- Two mutants of the general draw and one of the control draw survive; they
  only change when a column is clocked, or show for a one-edge reset pulse in
  test mode ([runs/m02_better_tests.rst](runs/m02_better_tests.rst)).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, checks that the committed cases match the
model, refuses a bad input with each of the project's own checks, runs the
testbench and the mutation check through sign-off, the four-state check after
reset, the flow from synthesis to a legal placement with the equivalence proof
of the placed netlist, sign-off's early check on the placed design, and the
floorplan check with its negative test. It took 10.5 minutes on eight
threads on this machine.

`make signoff` builds the whole layout from a clean checkout, runs every
sign-off check and the project's own checks (`make checks`), and `make views`
writes the hand-off views. Other targets: `make cases` regenerates the test
cases from the model, `make place`, `make route`, `make gds` build the layout
step by step, each stage redone only when its inputs' content changes.

The project needs these installed tools:

- `signoff`, the sign-off command; only its verdict SIGNOFF PASS counts as
  signed off, and the project never wraps or copies its checks;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD (pictures), Verilator (the sign-off bench), Yosys, KLayout with its
  Python module (GDS merge), Python 3 with NumPy (model), GNU make;
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Where things are

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the microarchitecture, verification, the design review, integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file, and the project's own models of the three memories |
| `model/` | the bit-exact Python model and the case generator |
| `tests/cases/` | generated test cases and the inputs of the project's own checks |
| `tb/` | the self-checking testbench, the four-state and scan-shift benches, unit benches |
| `constraints/` | functional and shift-mode constraints |
| `flow/` | the layout flow, one Tcl script per stage, with its settings |
| `tools/` | the make include, synthesis script and notes for the installed tools |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `scripts/` | the project's own checks for targets that sign-off does not measure |
| `runs/` | the table of runs and a record of each run that decided something |
