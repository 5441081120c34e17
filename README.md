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

*The routed block of run R01, drawn from its GDS and DEF by `make layout-picture`: the eight memories outlined and named, the standard-cell area (darker where cells stand), the notch left to the reference cache, and the pin groups on their edges.*

**Status.** Release 1.0 is commit `2ef0ccc` (tag `v1.0`). It is signed
off: one run of `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
that commit (run R01) ended in SIGNOFF PASS with the release bars applied and
nothing open in [signoff/pending](signoff/pending), and the project's own checks
of the targets that the command does not measure passed on the same layout.
Every figure below comes from R01 unless its row names another run; later
commits change documents only. The RTL is re-frozen at commit `09e57a1`, after
the change to 32x32 coding tree blocks in z-order; every later change to `rtl/`
must name its reason. Figures that rest on the memories' typical-only models
(timing through the memories, power, IR drop) are estimates.

## Targets and results

| target (requirements) | limit | measured | by | run |
|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 941 ps, 28 ps uncertainty, 5% derate | worst setup slack +33.9 ps (func), +500 ps (shift) | sign-off `slack` | R01 |
| hold at FF | 8 ps uncertainty | worst hold slack +3.1 ps | sign-off `slack` | R01 |
| configuration clock | 200 MHz, asynchronous | met; every crossing a two-flop synchronizer or a qualified copy | sign-off `slack`, `crossings` | R01 |
| throughput | at most 2,176 cycles a block (mean over a 240-block row) | 2,148.1 (2,145 inside a row of tree blocks, 2,884 at a row start) | sign-off goal `block_cycles` | R01 |
| size | about 50,000 cells (ceiling 150,000 at synthesis) | 44,187 synthesized, 51,616 placed with taps and buffers | sign-off `size`, `placement` | R01 |
| SAD columns | 16 to 20 | 16 (see the specification, section Sizes and parameters) | first synthesis | P01 |
| SLVT share | at most 32% of cells | 9.23% | `scripts/vt_share.py` | R01 |
| static IR drop | at most 3% per rail | 2.43% VDD, 2.11% VSS, fed where assumed M8 straps cross the M7 pins (estimate) | sign-off `ir` | R01 |
| idle standard-cell power | at most 15% of full load | 7.46% (1.91 mW against 25.53 mW of standard-cell power, estimates; [doc/power.rst](doc/power.rst)) | `scripts/power_ratio.py` | R01 |
| merge-only standard-cell power | at most 35% of full load | 8.60% (2.19 mW) | `scripts/power_ratio.py` | R01 |
| clock gating | at least 92% of flops behind gates | 95.53% (10,033 of 10,502) | `scripts/gating_share.py` | R01 |
| outline | L, 1.5:1, notch 40% x 45%, frozen at the RTL freeze | 222.048 x 147.960 um, notch from (133.056, 81.540); 52.63% of the L at the first floorplan | floorplan check, sign-off goal `die_area_um2` | R01 |
| pins, notch keep-out, layers | plan's edges, nothing in the notch, M1 to M7 | all held; no metal past the outline | floorplan check, views read-back | R01 |
| modes | functional and scan shift at 100 MHz, 8 chains | both modes timed; 8 chains shift their full length | sign-off, scan shift simulation | R01 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` | R01 |
| function | bit-exact to the model | 12 bench runs pass on the RTL and both netlists; 99.5% of lines and 99.4% of branches covered; mutants 28 of 30 and 20 of 20 caught | sign-off `bench`, `coverage`, `mutants`, `gatesim` | R01 |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | written from the signed-off database and each read back by another tool | `make views` | R01 |

Closed with release 1.0: the block order is the z-order of 32x32 coding tree
blocks (design review, second review, case 1, and the four findings of the
review of that change); the clock pins of the window banks slew 18.6 to
18.7 ps at TT by the router's extraction (R01), where bank 3's slewed 62.8 ps
(S03), and every memory clock pin is now held to the 60 ps of the register
pins; the router reports no marker at the `ref_` pins (262 in S03).

Open items and weaknesses, none of which a check of the requirements fails on:

- Hold at FF has 3.1 ps of margin beyond the 8 ps uncertainty.
- The 8-cycle bound from a write-back to the next window read is checked on
  the RTL only, and no committed run makes the next block's current rows or
  collocated entry the latest start event
  ([doc/verification.rst](doc/verification.rst), Known gaps).
- Two mutants of sign-off's draw survive; they only clock an idle SAD column,
  which no port shows, and the probed bench (`make bench-probe`) catches both
  ([runs/m03_z_order_mutants.rst](runs/m03_z_order_mutants.rst)).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, checks that the committed cases match the
model, refuses a bad input with each of the project's own checks, runs the
testbench and the mutation check through sign-off, coverage, the probed
testbench, the four-state check after reset, the flow from synthesis to a
legal placement with the equivalence proof of the placed netlist, sign-off's
early check on the placed design, and the floorplan check with its negative
test. It took 10.5 minutes on eight threads on this machine, from a clean
clone with an empty HOME.

`make signoff` builds the whole layout from a clean checkout, runs every
sign-off check, the project's own checks (`make checks`) and writes and reads
back the hand-off views (`make views`); it fails if any of them fails.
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
