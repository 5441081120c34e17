# ime: HEVC integer motion estimator

`ime` is one integer motion estimation engine of a 4K broadcast encoder, hardened
as a flat block on ASAP7. For each 16x16 block and one reference picture it
builds the H.265 merge list and the two-entry AMVP list, scores the merge
candidates at their rounded integer positions, runs a 64x32 full search around
the first AMVP predictor on sixteen SAD columns, and sends one 128-bit result
(vector, cost, SAD, flags, indices) to fractional refinement. Blocks come in
z-order inside 32x32 coding tree blocks, as a level 5 stream at 3840x2160
codes them. The block comes in two speed grades of the same RTL, with the core
clock at 941 ps or at 889 ps at SS, each with about 52,000 to 56,000 placed
cells and eight SRAM macros in the same L-shaped outline, whose north-east
corner belongs to the reference cache.

![Floorplan of the routed block](doc/layout.png)

*The routed block of release 1.1 in run R02, drawn from its GDS and DEF by `make hold-eco-picture`: the eight memories outlined and named, the standard-cell area (darker where cells stand), the notch left to the reference cache, and the pin groups on their edges. The 1.125 GHz grade has the same floorplan.*

**Status.** Release 1.2 is commit `8ca491a`. It holds two products, both
signed off by one run of `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit (run R03), with the release bars applied and nothing
open in [signoff/pending](signoff/pending):

- Release 1.1 (`signoff/ime_eco.toml`), the 1.0625 GHz grade: the layout of
  release 1.0 with a hold ECO, unchanged since commit `94d31d2`.
- The 1.125 GHz grade (`signoff/ime_fast.toml`), new in 1.2: the same RTL at a
  core clock of 889 ps, with its own constraints, settings and layout on the
  outline and pins of 1.0, which it can replace in the chip.

Both ended in SIGNOFF PASS, and the project's own checks of the targets that
the command does not measure passed on both layouts. Every figure below comes
from R03. Release 1.0 is commit `2ef0ccc` (run R01); `make` still rebuilds its
routed layout byte for byte, as the start of the ECO of 1.1 and of the
grade's footprint check, and `make signoff-1.0` judges it. The RTL is frozen
at commit `09e57a1`. Figures that rest on the memories' typical-only models
(timing through the memories, power, IR drop) are estimates.
[doc/release.rst](doc/release.rst) lists what changed, and
[doc/integration.rst](doc/integration.rst) which grade to order.

## Targets and results

| target (requirements) | limit | release 1.1, 941 ps | 1.125 GHz grade, 889 ps | by | run |
|---|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | the grade's period, 28 ps uncertainty, 5% derate | +33.9 ps (func), +500 ps (shift) | +23.9 ps (func), +491 ps (shift) | sign-off `slack` | R03 |
| hold at FF | 8 ps uncertainty; goal of at least +10 ps in both modes | +11.7 ps (func and shift) | +12.7 ps (func and shift) | sign-off `slack`, `goals` | R03 |
| frozen against the routed layout of 1.0 | 1.1: ports, pins, outline, clock tree, logic, placement; grade: ports, pins, pin order, outline | 0 changes; 640 cells added | 0 changes | sign-off `frozen` | R03 |
| configuration clock | 200 MHz, asynchronous | met; every crossing a two-flop synchronizer or a qualified copy | met, the same crossings | sign-off `slack`, `crossings` | R03 |
| throughput | at most 2,176 cycles a block (mean over a 240-block row) | 2,148.1 (2.021 us a block) | 2,148.1 (1.910 us a block) | sign-off goal `block_cycles` | R03 |
| size | about 50,000 cells (ceiling 150,000 at synthesis) | 44,187 synthesized, 52,256 placed | 45,201 synthesized, 55,652 placed | sign-off `size`, `placement` | R03 |
| SAD columns | 16 to 20 | 16 | 16 | first synthesis | P01 |
| SLVT share | at most 32% of cells | 9.11% | 11.48% | `scripts/vt_share.py` | R03 |
| static IR drop | at most 3% per rail | 2.43% VDD, 2.11% VSS | 2.54% VDD, 2.21% VSS | sign-off `ir` | R03 |
| idle standard-cell power | at most 15% of full load | 7.45% (1.91 of 25.58 mW) | 6.31% (1.73 of 27.45 mW) | `scripts/power_ratio.py` | R03 |
| merge-only standard-cell power | at most 35% of full load | 8.58% (2.20 mW) | 7.43% (2.04 mW) | `scripts/power_ratio.py` | R03 |
| power at full load (estimate) | none | 79.41 mW | 82.98 mW | sign-off `power` | R03 |
| clock gating | at least 92% of flops behind gates | 95.53% (10,033 of 10,502) | 95.53% | `scripts/gating_share.py` | R03 |
| outline | L, 1.5:1, notch 40% x 45%, frozen at the RTL freeze | 222.048 x 147.960 um, notch from (133.056, 81.540) | the same | floorplan check, sign-off goal `die_area_um2` | R03 |
| pins, notch keep-out, layers | plan's edges, nothing in the notch, M1 to M7 | all held | all held; abstract equal to 1.1's in outline and pin shapes | floorplan check, `make fast-lef-compare` | R03 |
| modes | functional and scan shift at 100 MHz, 8 chains | both timed; 8 chains shift | both timed; 8 chains shift | sign-off, scan shift simulation | R03 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | the same | sign-off `drc`, `lvs`, `routing` | R03 |
| function | bit-exact to the model | 12 bench runs pass on the RTL and both netlists; 100% of lines, 99.8% of branches; mutants 28 of 30, 20 of 20 | the same, with the bench clocked at 889 ps | sign-off `bench`, `coverage`, `mutants`, `gatesim` | R03 |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | written from the signed-off database and read back | the same, in `build/fast/views` | `make hold-eco-views`, `make fast-views` | R03 |

The grade's run records (G01 to G03, [runs/g01_fast_grade.rst](runs/g01_fast_grade.rst))
give how it was closed. Its 50 worst placed paths were all inside the SAD
columns' adder trees, and the flow of 1.0 met 889 ps without an RTL change;
its routing stage repairs hold once more on the detailed wires, and it takes
the pins of 1.0.

Open items and weaknesses, none of which a check of the requirements fails on:

- On the netlists the 8-cycle bound is checked for searched blocks only;
  skipped and merge-only blocks are checked on the RTL
  ([doc/verification.rst](doc/verification.rst), Known gaps).
- Two mutants of sign-off's draw survive; they only clock an idle SAD column,
  which no port shows, and the probed bench (`make bench-probe`) catches both
  ([runs/m03_z_order_mutants.rst](runs/m03_z_order_mutants.rst)).
- Release 1.1 takes its hold margin from an ECO, since the routing stage of
  1.0 repairs hold on global routes only. The grade's routing stage repairs it
  again on the detailed wires, at the cost of 2,738 delay cells and buffers.
- The hold margins are 1.7 ps (1.1) and 2.7 ps (grade) above the goal. Both
  repairs aim on the router's extraction, which reads some ends up to 2.5 ps
  more kindly than sign-off.
- On the handed-off parasitics the timer reads the grade's worst setup slack
  as +16.9 ps at SS, against sign-off's +23.9 ps ([doc/views.rst](doc/views.rst)).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, checks that the committed cases match the
model, refuses a bad input with each of the project's own checks, runs the
testbench and the mutation check through sign-off, coverage, the probed
testbench, the four-state check after reset, the flow from synthesis to a
legal placement with the equivalence proof of the placed netlist, sign-off's
early check on the placed design, and the floorplan check with its negative
test. It then checks that the grade's constraints are current and runs the
1.125 GHz grade through placement, with its equivalence proof, early check
and floorplan check. It took 9.5 minutes on eight threads on this machine,
from a clean clone of 8ca491a with an empty HOME, while the release run R03
shared the machine.

`make signoff` signs off both products from a clean checkout: it builds the
layout of release 1.0, runs the hold ECO of release 1.1 on it and judges 1.1
(`make signoff-1.1`), then builds and judges the 1.125 GHz grade (`make
signoff-fast`). For each it runs every sign-off check, the project's own
checks on its layout, and writes and reads back its hand-off views; for the
grade it also compares the abstract with 1.1's. It fails if any of them
fails. `make signoff-1.0` does the same for release 1.0.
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
| `constraints/` | functional and shift-mode constraints; `constraints/fast/` those of the 1.125 GHz grade, written by `scripts/grade_files.py` |
| `flow/` | the layout flow, one Tcl script per stage, with its settings, the views, and the grade's settings and make targets (`flow/fast/`, `flow/fast.mk`) |
| `tools/` | the make include, synthesis script and notes for the installed tools |
| `signoff/` | the sign-off configurations (1.0, 1.1 and the grade), the locked limits and the list of open items |
| `scripts/` | the project's own checks for targets that sign-off does not measure, and the views' read-back checks |
| `runs/` | the table of runs and a record of each run that decided something |
