# ime: HEVC integer motion estimator

`ime` is one integer motion estimation engine of a 4K broadcast encoder, hardened
as a flat block on ASAP7. For each 16x16 block and one reference picture it
builds the H.265 merge list and the two-entry AMVP list, scores the merge
candidates at their rounded integer positions, runs a 64x32 full search around
the first AMVP predictor on sixteen SAD columns, and sends one 128-bit result
(vector, cost, SAD, flags, indices) to fractional refinement. Blocks come in
z-order inside 32x32 coding tree blocks, as a level 5 stream at 3840x2160
codes them. The block comes in four products, each with about 55,000 to 60,000
placed cells and eight SRAM macros in an L-shaped outline whose north-east
corner belongs to the reference cache. Three share one outline and one set of
pins: the isolation revision of release 1.1 at a core clock of 941 ps at SS,
the isolation revision of the 1.125 GHz grade at 889 ps, and a low-power build
at 941 ps whose SAD columns share their operand registers. The compact build
is the low-power build on an L of its own, 15.5% smaller, with the same pins
on the same edges in the same order. In all four an idle SAD column and its
rate unit stand still.

![Floorplan of the routed block](doc/layout.png)

*The routed block of release 1.1 in run R02, drawn from its GDS and DEF by `make hold-eco-picture`: the eight memories outlined and named, the standard-cell area (darker where cells stand), the notch left to the reference cache, and the pin groups on their edges. The revisions and the low-power build have the same floorplan; the compact build's is in [doc/layout_compact.png](doc/layout_compact.png) and the specification, section Compact build.*

**Status.** Release 1.5 is commit `9b5b80e`. It holds four products,
all signed off by one run of `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit (run R06), with the release bars applied and
nothing open in [signoff/pending](signoff/pending):

- The isolation revision of release 1.1 (`signoff/ime_iso.toml`), new in 1.5:
  a logic ECO on the routed layout of 1.1 that isolates each SAD column's
  shared rate terms and group start behind the column's clock enable, so that
  no logic of an idle column moves. Outline, pins, abstract, clock tree and
  the place of every cell of 1.1 stay.
- The isolation revision of the 1.125 GHz grade (`signoff/ime_fast_iso.toml`),
  new in 1.5: the same ECO on the grade's routed layout, at 889 ps.
- The low-power build (`signoff/ime_lp.toml`): the frozen RTL with the patch
  of `eco/lp`, at 941 ps, on the outline and pins of 1.0, unchanged since 1.4
  (run S10).
- The compact build (`signoff/ime_compact.toml`): the low-power build's RTL on
  a 207.360 x 138.240 um L with 1.0's notch, 84.45% of 1.0's L area, with
  1.0's pins on the same edges in the same order, unchanged since 1.4.

All four ended in SIGNOFF PASS, and the project's own checks of the targets
that the command does not measure passed on all four layouts. Every figure
below comes from R06. Release 1.1 (commit `94d31d2`) and the grade (commit
`8ca491a`) are no longer ordered, because their idle columns move (see below);
`make` still rebuilds them, byte for byte as in run R05, as the revisions'
starts, and `make signoff-1.1` and `make signoff-fast` judge them on demand,
as `make signoff-1.0` judges release 1.0 (commit `2ef0ccc`). The RTL of 1.0,
1.1 and the grade is frozen at commit `09e57a1`. Figures that rest on the
memories' typical-only models (timing through the memories, power, IR drop)
are estimates. [doc/release.rst](doc/release.rst) lists what changed, and
[doc/integration.rst](doc/integration.rst) which product to order for which
slot, and what changes for a chip that has closed with 1.1 or the grade.

Which products meet the requirement that every idle SAD column and rate unit
stops toggling: all four products of release 1.5 do, since no logic cell of
an idle SAD column or rate unit switches in their merge-only and idle windows
(run R06). Release 1.1 and the 1.125 GHz grade do not: in their merge-only
window 8 to 11 logic cells of each idle SAD column and 156 to 242 of each idle
rate unit switch with the shared terms (runs L02, L04 and I01); that is why
they are not ordered any more.

## Targets and results

| target (requirements) | limit | 1.1 revision, 941 ps | grade revision, 889 ps | low-power build, 941 ps | compact build, 941 ps | by | run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C), setup | the product's period, 28 ps uncertainty, 5% derate | +18.1 ps (func), +489 ps (shift) | +15.9 ps (func), +491 ps (shift) | +21.4 ps (func), +519 ps (shift) | +35.7 ps (func), +521 ps (shift) | sign-off `slack` | R06 |
| hold at FF | 8 ps uncertainty; goal of at least +10 ps in both modes | +10.7 ps (func and shift) | +12.6 ps (func and shift) | +13.7 ps (func and shift) | +12.2 ps (func and shift) | sign-off `slack`, `goals` | R06 |
| frozen | revisions: ports, pins, pin order, outline, clock tree, placement against the start before fill; low-power build: ports, pins, pin order, outline against 1.0; compact build: ports, pin order | 0 changes; 3,780 cells added, 7,273 placed cells on another threshold voltage, none moved or removed | 0 changes; 3,883 cells added, 10,339 on another threshold voltage, none moved or removed | 0 changes | 0 changes | sign-off `frozen` | R06 |
| configuration clock | 200 MHz, asynchronous | met; every crossing a two-flop synchronizer or a qualified copy | met, the same crossings | met, the same crossings | met, the same crossings | sign-off `slack`, `crossings` | R06 |
| throughput | at most 2,176 cycles a block (mean over a 240-block row) | 2,148.1 (2.021 us a block) | 2,148.1 (1.910 us a block) | 2,148.1 (2.021 us a block) | 2,148.1 (2.021 us a block) | sign-off goal `block_cycles` | R06 |
| size | about 50,000 cells (ceiling 150,000 at synthesis) | 46,831 synthesized, 56,036 placed | 47,939 synthesized, 59,535 placed | 46,671 synthesized, 55,500 placed | 46,671 synthesized, 54,856 placed | sign-off `size`, `placement` | R06 |
| SAD columns | 16 to 20 | 16 | 16 | 16 | 16 | first synthesis | P01 |
| SLVT share | at most 32% of cells | 8.61% | 10.58% | 14.90% | 13.45% | `scripts/vt_share.py` | R06 |
| static IR drop | at most 3% per rail | 2.43% VDD, 2.11% VSS | 2.54% VDD, 2.21% VSS | 2.43% VDD, 2.11% VSS | 2.34% VDD, 2.18% VSS | sign-off `ir` | R06 |
| standard-cell power at full load | revisions: at most 1% over the start's R05 figure (25.84 and 27.72 mW); low-power build: at most 23.0 mW; compact build: at most 18.25 mW | 25.31 mW | 27.14 mW | 17.87 mW | 17.83 mW | `scripts/power_ratio.py` on sign-off `power` | R06 |
| idle standard-cell power | at most 15% of full load; revisions: below the start's (1.9050 and 1.7324 mW) | 7.52% (1.9027 mW) | 6.37% (1.7286 mW) | 9.30% (1.6619 mW) | 9.15% (1.6313 mW) | `scripts/power_ratio.py` | R06 |
| merge-only standard-cell power | at most 35% of full load; revisions: below the start's (2.1954 and 2.0403 mW) | 8.66% (2.1916 mW) | 7.49% (2.0335 mW) | 10.90% (1.9471 mW) | 10.79% (1.9244 mW) | `scripts/power_ratio.py` | R06 |
| idle SAD columns and rate units still | no toggling in merge-only mode and at idle | no logic cell of an idle column or rate unit switches | no logic cell of an idle column or rate unit switches | no logic cell of an idle column or rate unit switches | no logic cell of an idle column or rate unit switches | `make iso-power-breakdowns`, `make fast-iso-power-breakdowns`, `make lp-power-breakdowns`, `make compact-power-breakdowns`, probed bench | R06 |
| power at full load (estimate) | none | 79.15 mW | 82.67 mW | 71.69 mW | 71.65 mW | sign-off `power` | R06 |
| clock gating | at least 92% of flops behind gates | 95.53% | 95.53% | 93.08% | 93.08% | `scripts/gating_share.py` | R06 |
| outline | L, 1.5:1, notch 40% x 45%, frozen at the RTL freeze; compact build: L at most 85% of 1.0's, notch at least 1.0's | 222.048 x 147.960 um, notch from (133.056, 81.540) | the same | the same | 207.360 x 138.240 um, notch from (118.368, 71.820); L 22,754.6 um2, 84.45% of 1.0's | floorplan check, sign-off goal `die_area_um2` | R06 |
| pins, notch keep-out, layers | plan's edges, nothing in the notch, M1 to M7 | all held; abstract equal to 1.1's | all held; abstract equal to 1.1's | all held; abstract equal to 1.1's | all held; every pin on 1.1's edge and at its place in the order | floorplan check, `make iso-lef-compare`, `make fast-iso-lef-compare`, `make lp-lef-compare`, `make compact-lef-check` | R06 |
| modes | functional and scan shift at 100 MHz, 8 chains | both timed; 8 chains shift | both timed; 8 chains shift | both timed; 8 chains shift | both timed; 8 chains shift | sign-off, scan shift simulation | R06 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | the same | the same | the same | sign-off `drc`, `lvs`, `routing` | R06 |
| function | bit-exact to the model | 12 bench runs pass on the patched RTL and both netlists; 100% of lines, 99.8% of branches; mutants 29 of 30, 20 of 20 | the same, with the bench clocked at 889 ps | the same bench on the low-power patch and its netlists; 100%, 99.8%; mutants 29 of 30, 20 of 20 | the same bench on the low-power patch and the build's netlists; 100%, 99.8%; mutants 29 of 30, 20 of 20 | sign-off `bench`, `coverage`, `mutants`, `gatesim` | R06 |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | written from the signed-off database and read back, in `build/iso/views` | the same, in `build/fast_iso/views` | the same, in `build/lp/views` | the same, in `build/compact/views`; a new abstract | `make iso-views`, `make fast-iso-views`, `make lp-views`, `make compact-views` | R06 |

The isolation revisions' records are I01 to I10 and S12 to S15
([runs/i01_isolation_eco.rst](runs/i01_isolation_eco.rst)). Synthesis had
shared logic between the columns behind the term registers (463 cells in
1.1's routed netlist), so the ECO puts the gates on the registers' outputs and
gives each column its own copy of that logic. An independent review of the
plan before the first layout (design review, section Review of the isolation
revisions) found that the clock gate's enable arrives too late for the rate
units' adders, that scan chains would pass the gates, and that the added
cells' leakage would raise idle power, which the isolation cannot lower since
idle columns' terms do not move at idle. The stage therefore rebuilds each
column's enable from its registers, keeps scan inputs out of the gated cones,
takes cells on failing paths to a faster threshold voltage and pays the
leakage back by slower thresholds where setup slack is ample. The low-power
build's records are L01 to L04 and S10
([runs/l01_power_breakdown.rst](runs/l01_power_breakdown.rst),
[runs/l02_shared_operands.rst](runs/l02_shared_operands.rst),
[runs/s10_kept_isolation_gates.rst](runs/s10_kept_isolation_gates.rst)), the
compact build's C01 to C03 and S11
([runs/c01_compact_build.rst](runs/c01_compact_build.rst)), and the grade's G01
to G03 ([runs/g01_fast_grade.rst](runs/g01_fast_grade.rst)).

Open items and weaknesses:

- Release 1.1 and the 1.125 GHz grade do not meet the requirement that idle
  columns stop toggling; they are kept only as the revisions' starts.
- The revisions' idle and merge-only power lies only just below the start's
  (0.0023 and 0.0038 mW at idle), and only because the ECO
  took 7,273 and 10,339 placed cells to another threshold
  voltage, most of them slower, far beyond the paths through the new cells.
  The stage measures leakage with the timer's default pin states, which read
  the new cells' leakage at about half of sign-off's figure in the idle
  window; its target keeps 0.009 mW in hand for that, an allowance taken from
  one run (I07).
- The revisions spend setup slack: +18.1 ps against 1.1's +33.9 ps,
  +15.9 ps against the grade's +23.9 ps, since the rebuilt enable
  still reaches the gates about 150 ps after the terms on the rate units'
  longest paths.
- The hold margins are 0.7 ps (1.1 revision), 2.6 ps
  (grade revision), 3.7 ps (low-power build) and 2.2 ps (compact build) above
  the goal. The repairs aim on the router's extraction, which reads memory pins
  up to 6.6 ps more kindly than sign-off ([doc/views.rst](doc/views.rst),
  section Slack on the handed-off parasitics).
- The isolation patch is proved equal to the frozen RTL through netlists of
  synthesis, since the direct proof stayed undecided, and the proof's negative
  case ends undecided, not different ([doc/verification.rst](doc/verification.rst),
  section Isolation revisions).
- Two bits of the vertical bin counts are constant, so 32 of the 816 gates
  save nothing; they stay as in the patched RTL.
- On the netlists the 8-cycle bound is checked for searched blocks only;
  skipped and merge-only blocks are checked on the RTL
  ([doc/verification.rst](doc/verification.rst), Known gaps).
- A mutant of sign-off's draw survives in each build with isolated columns
  (29 of 30 caught); it only clocks an idle SAD column, which no port shows,
  and the probed bench catches it (`make iso-bench-probe-negative`, `make
  lp-bench-probe`, [runs/l02_shared_operands.rst](runs/l02_shared_operands.rst)).
- The routing stages of the grade, the low-power build and the compact build
  repair hold again on the detailed wires, at the cost of 2,738, 2,065 and
  1,776 delay cells and buffers.
- On the handed-off parasitics the timer reads the worst setup slack at SS
  as +11.6 ps (1.1 revision) and +11.0 ps (grade revision) against sign-off's
  +18.1 and +15.9 ps (run R06), and the grade's as +16.9 against +23.9 ps (run
  T01), because the router's extraction puts more capacitance on short nets
  ([doc/views.rst](doc/views.rst)).
- The low-power and compact builds spend SLVT cells on the adder trees behind
  the isolation gates: 14.90% and 13.45% of their cells
  ([runs/s10_kept_isolation_gates.rst](runs/s10_kept_isolation_gates.rst)).
- Keeping the isolation gates as synthesized cost the low-power build 17 ps of
  setup slack (+38.5 to +21.4 ps) and 0.15 mW at full load (run S10).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, checks that the committed cases match the
model, refuses a bad input with each of the project's own checks, runs the
testbench and the mutation check through sign-off, coverage, the probed
testbench, the four-state check after reset, the flow from synthesis to a
legal placement with the equivalence proof of the placed netlist, sign-off's
early check on the placed design, and the floorplan check with its negative
test. It then checks that the grade's constraints and the builds' design files
are current, and runs the 1.125 GHz grade through placement, with its
equivalence proof, early check and floorplan check. It applies the low-power
build's patch, runs its bench and mutation check through sign-off, and runs it
through placement with its equivalence proof, early check and floorplan check.
It checks the compact build's IR feed points against its floorplan and runs
the compact build through placement with its equivalence proof, early check
and floorplan check, and the check's refusal of a larger L. Last it applies
the isolation patch and proves it equal to the frozen RTL with its negative
case, and runs the isolation revisions' netlist edit on 1.0's synthesized
netlist with its proof and its refusal of a load left behind. It took 24.7 minutes (1,479 s) on eight threads on this machine, from a clean
clone of 9b5b80e with an empty HOME, while the release run R06 shared the
machine.

`make signoff` signs off every product that a slot is ordered with, from a
clean checkout. It first builds every layout one after the other: release
1.0, its hold ECO (release 1.1), the 1.125 GHz grade, the isolation
revisions of both, the low-power build and the compact build, and checks that
1.0, 1.1, the grade, the low-power and the compact build come out byte for
byte as in run R05 (`make starts-check`). It then signs off the two revisions
side by side (`make signoff-iso`, `make signoff-fast-iso`) and then the
low-power and compact builds side by side (`make signoff-lp`, `make
signoff-compact`), each at seven threads. For each it runs every sign-off
check and the project's own checks on its layout, with power bounds, breaks
the power of the three windows down by unit and class, runs the probed bench
with its monitor of idle columns, writes and reads back its hand-off views and
compares its abstract with 1.1's; for the low-power and compact builds it
also checks that the isolation gates stand as synthesized and sorts the worst
paths by class. It fails if any of them fails. `make signoff-1.1`, `make
signoff-fast` and `make signoff-1.0` judge the starts on demand.
[doc/release.rst](doc/release.rst) lists the commands that rebuild every
result and view. Each layout stage is redone only when its inputs' content
changes.

The project needs these installed tools:

- `signoff`, the sign-off command; only its verdict SIGNOFF PASS counts as
  signed off, and the project never wraps or copies its checks;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD and OpenSTA (pictures, view checks), Verilator (the sign-off
  bench), Yosys, KLayout with its Python module (GDS merge, picture, LEF
  check), Python 3 with NumPy (model, power breakdown), GNU make and GNU patch;
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Where things are

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the microarchitecture, verification, the design review, integration notes, the views, the power report, the release notes |
| `rtl/` | the SystemVerilog RTL, one module per file, and the project's own models of the three memories |
| `eco/lp/` | the patch of the low-power build, which make applies to a copy of `rtl/` in `build/lp/rtl`; the compact build reads the same copy |
| `eco/iso/` | the patch of the isolation revisions, which make applies to a copy of `rtl/` in `build/iso/rtl` |
| `model/` | the bit-exact Python model and the case generator |
| `tests/cases/` | generated test cases and the inputs of the project's own checks |
| `tb/` | the self-checking testbench, the four-state and scan-shift benches, unit benches, the low-power build's idle-clock monitor (`tb/lp/`) and the revisions' idle-column monitor (`tb/iso/`) |
| `constraints/` | functional and shift-mode constraints; `constraints/fast/` those of the 1.125 GHz grade, written by `scripts/grade_files.py` |
| `flow/` | the layout flow, one Tcl script per stage, with its settings, the views, the power breakdown, and the settings and make targets of the grade (`flow/fast/`, `flow/fast.mk`), the low-power build (`flow/lp/`, `flow/lp.mk`), the compact build (`flow/compact/`, `flow/compact.mk`) and the isolation revisions (`flow/iso_*.tcl`, `flow/iso.mk`, `flow/iso_rtl.mk`) |
| `tools/` | the make include, synthesis script and notes for the installed tools |
| `signoff/` | the sign-off configurations (1.0, 1.1, the grade, the two isolation revisions, the low-power build and the compact build), the locked limits, the IR feed points and the list of open items |
| `scripts/` | the project's own checks for targets that sign-off does not measure, the power breakdown, and the views' read-back checks |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off rows of each product and the sums of run R05's layouts |
