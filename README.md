# ime: HEVC integer motion estimator

`ime` is one integer motion estimation engine of a 4K broadcast encoder, hardened
as a flat block on ASAP7. For each 16x16 block and one reference picture it
builds the H.265 merge list and the two-entry AMVP list, scores the merge
candidates at their rounded integer positions, runs a 64x32 full search around
the first AMVP predictor on sixteen SAD columns, and sends one 128-bit result
(vector, cost, SAD, flags, indices) to fractional refinement. Blocks come in
z-order inside 32x32 coding tree blocks, as a level 5 stream at 3840x2160
codes them. The block comes in four builds, each with about 52,000 to 56,000
placed cells and eight SRAM macros in an L-shaped outline whose north-east
corner belongs to the reference cache. Three share one outline and one set of
pins: release 1.1 at a core clock of 941 ps at SS, the 1.125 GHz grade of the
same RTL at 889 ps, and a low-power build at 941 ps whose SAD columns share
their operand registers. The compact build is the low-power build on an L of
its own, 15.5% smaller, with the same pins on the same edges in the same
order.

![Floorplan of the routed block](doc/layout.png)

*The routed block of release 1.1 in run R02, drawn from its GDS and DEF by `make hold-eco-picture`: the eight memories outlined and named, the standard-cell area (darker where cells stand), the notch left to the reference cache, and the pin groups on their edges. The grade and the low-power build have the same floorplan; the compact build's is in [doc/layout_compact.png](doc/layout_compact.png) and the specification, section Compact build.*

**Status.** Release 1.4 is commit `d2691cc`. It holds four products,
all signed off by one run of `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit (run R05), with the release bars applied and
nothing open in [signoff/pending](signoff/pending):

- Release 1.1 (`signoff/ime_eco.toml`): the layout of release 1.0 with a hold
  ECO, unchanged since commit `94d31d2`.
- The 1.125 GHz grade (`signoff/ime_fast.toml`): the same RTL at a core clock
  of 889 ps, unchanged since release 1.2 (commit `8ca491a`).
- The low-power build (`signoff/ime_lp.toml`): the frozen RTL with the patch
  of `eco/lp`, at 941 ps, on the outline and pins of 1.0. Its layout is new in
  1.4, since placement now keeps every isolation gate as synthesized (run
  S10).
- The compact build (`signoff/ime_compact.toml`), new in 1.4: the low-power
  build's RTL on a 207.360 x 138.240 um L with 1.0's notch, 84.45% of 1.0's L
  area, with 1.0's pins on the same edges in the same order.

All four ended in SIGNOFF PASS, and the project's own checks of the targets
that the command does not measure passed on all four layouts. Every figure
below comes from R05. Release 1.0 is commit `2ef0ccc` (run R01); `make` still
rebuilds its routed layout byte for byte, as the start of the ECO of 1.1 and of
the other builds' footprint checks, and `make signoff-1.0` judges it. The RTL
of 1.0, 1.1 and the grade is frozen at commit `09e57a1`. Figures that rest on
the memories' typical-only models (timing through the memories, power, IR
drop) are estimates. [doc/release.rst](doc/release.rst) lists what changed, and
[doc/integration.rst](doc/integration.rst) which build to order for which
slot.

## Targets and results

| target (requirements) | limit | release 1.1, 941 ps | 1.125 GHz grade, 889 ps | low-power build, 941 ps | compact build, 941 ps | by | run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C), setup | the build's period, 28 ps uncertainty, 5% derate | +33.9 ps (func), +500 ps (shift) | +23.9 ps (func), +491 ps (shift) | +21.4 ps (func), +519 ps (shift) | +35.7 ps (func), +522 ps (shift) | sign-off `slack` | R05 |
| hold at FF | 8 ps uncertainty; goal of at least +10 ps in both modes | +11.7 ps (func and shift) | +12.7 ps (func and shift) | +13.7 ps (func and shift) | +12.2 ps (func and shift) | sign-off `slack`, `goals` | R05 |
| frozen against the routed layout of 1.0 | 1.1: ports, pins, outline, clock tree, logic, placement; grade and low-power build: ports, pins, pin order, outline; compact build: ports, pin order | 0 changes; 640 cells added | 0 changes | 0 changes | 0 changes | sign-off `frozen` | R05 |
| configuration clock | 200 MHz, asynchronous | met; every crossing a two-flop synchronizer or a qualified copy | met, the same crossings | met, the same crossings | met, the same crossings | sign-off `slack`, `crossings` | R05 |
| throughput | at most 2,176 cycles a block (mean over a 240-block row) | 2,148.1 (2.021 us a block) | 2,148.1 (1.910 us a block) | 2,148.1 (2.021 us a block) | 2,148.1 (2.021 us a block) | sign-off goal `block_cycles` | R05 |
| size | about 50,000 cells (ceiling 150,000 at synthesis) | 44,187 synthesized, 52,256 placed | 45,201 synthesized, 55,652 placed | 46,671 synthesized, 55,500 placed | 46,671 synthesized, 54,856 placed | sign-off `size`, `placement` | R05 |
| SAD columns | 16 to 20 | 16 | 16 | 16 | 16 | first synthesis | P01 |
| SLVT share | at most 32% of cells | 9.11% | 11.48% | 14.90% | 13.45% | `scripts/vt_share.py` | R05 |
| static IR drop | at most 3% per rail | 2.43% VDD, 2.11% VSS | 2.54% VDD, 2.21% VSS | 2.43% VDD, 2.11% VSS | 2.34% VDD, 2.18% VSS | sign-off `ir` | R05 |
| standard-cell power at full load | low-power build: at most 23.0 mW, 10% below 1.1; compact build: at most 18.25 mW, the low-power build's 17.72 mW of R04 plus 3% | 25.58 mW | 27.45 mW | 17.87 mW (-30.1%) | 17.83 mW | `scripts/power_ratio.py` on sign-off `power` | R05 |
| idle standard-cell power | at most 15% of full load | 7.45% (1.91 mW) | 6.31% (1.73 mW) | 9.30% (1.66 mW) | 9.15% (1.63 mW) | `scripts/power_ratio.py` | R05 |
| merge-only standard-cell power | at most 35% of full load | 8.58% (2.20 mW) | 7.43% (2.04 mW) | 10.90% (1.95 mW) | 10.79% (1.92 mW) | `scripts/power_ratio.py` | R05 |
| idle SAD columns and rate units still | no toggling in merge-only mode and at idle | operand registers still; in merge-only mode 8 to 10 logic cells of each idle column and 156 to 241 of each idle rate unit switch with shared terms | not counted | no logic cell of an idle column or rate unit switches | no logic cell of an idle column or rate unit switches | `make lp-power-breakdowns`, `make compact-power-breakdowns`, probed bench | L04, R05 |
| power at full load (estimate) | none | 79.41 mW | 82.98 mW | 71.69 mW | 71.65 mW | sign-off `power` | R05 |
| clock gating | at least 92% of flops behind gates | 95.53% (10,033 of 10,502) | 95.53% | 93.08% (6,313 of 6,782) | 93.08% (6,313 of 6,782) | `scripts/gating_share.py` | R05 |
| outline | L, 1.5:1, notch 40% x 45%, frozen at the RTL freeze; compact build: L at most 85% of 1.0's, notch at least 1.0's | 222.048 x 147.960 um, notch from (133.056, 81.540) | the same | the same | 207.360 x 138.240 um, notch from (118.368, 71.820); L 22,754.6 um2, 84.45% of 1.0's | floorplan check, sign-off goal `die_area_um2` | R05 |
| pins, notch keep-out, layers | plan's edges, nothing in the notch, M1 to M7 | all held | all held; abstract equal to 1.1's | all held; abstract equal to 1.1's | all held; every pin on 1.1's edge and at its place in the order | floorplan check, `make fast-lef-compare`, `make lp-lef-compare`, `make compact-lef-check` | R05 |
| modes | functional and scan shift at 100 MHz, 8 chains | both timed; 8 chains shift | both timed; 8 chains shift | both timed; 8 chains shift | both timed; 8 chains shift | sign-off, scan shift simulation | R05 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | the same | the same | the same | sign-off `drc`, `lvs`, `routing` | R05 |
| function | bit-exact to the model | 12 bench runs pass on the RTL and both netlists; 100% of lines, 99.8% of branches; mutants 28 of 30, 20 of 20 | the same, with the bench clocked at 889 ps | the same bench on the patched RTL and its netlists; 100%, 99.8%; mutants 29 of 30, 20 of 20 | the same bench on the patched RTL and the build's netlists; 100%, 99.8%; mutants 29 of 30, 20 of 20 | sign-off `bench`, `coverage`, `mutants`, `gatesim` | R05 |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | written from the signed-off database and read back | the same, in `build/fast/views` | the same, in `build/lp/views` | the same, in `build/compact/views`; a new abstract | `make hold-eco-views`, `make fast-views`, `make lp-views`, `make compact-views` | R05 |

The low-power build's run records (L01 to L04,
[runs/l01_power_breakdown.rst](runs/l01_power_breakdown.rst) and
[runs/l02_shared_operands.rst](runs/l02_shared_operands.rst)) give how it was
found and closed. Run L01 broke 1.1's full-load power down by unit and class
and found 44% of it in the 4,096 operand registers of the SAD columns, their
clock buffers and the logic that loads them, which hold 16 copies of one row.
The build registers each row once and lets each column read it through
isolation gates, which an independent review found necessary to keep as
instances, since synthesis had merged the first version's isolation into the
adders (design review, section Review of the low-power build). Run S10
([runs/s10_kept_isolation_gates.rst](runs/s10_kept_isolation_gates.rst)) found
that layout's timing repair had then rebuilt 108 of those gates into the logic
behind them; placement now keeps all 4,912, and the build's layout is new. The
compact build's records are C01 to C03 and S11
([runs/c01_compact_build.rst](runs/c01_compact_build.rst)): its first floorplan
met the area and closed timing, but its cells drew 18.43 mW, over the target,
because the placer spread each SAD column over the south-east leg and its
clock tree with it; a target density of 0.76, above the rows' 64.7% fill, keeps
the columns together. Its plan was reviewed while its first layout was built,
and each finding was answered before the layout was chosen (design review,
section Review of the compact floorplan). The grade's records
are G01 to G03 ([runs/g01_fast_grade.rst](runs/g01_fast_grade.rst)).

Which products meet the requirement that every idle SAD column and rate unit
stops toggling: the low-power build and the compact build do; release 1.1 and
the 1.125 GHz grade do not, since their shared rate terms and group start move
logic of idle columns in merge-only mode (runs L02, L04); their isolation
revisions of release 1.5 are to meet it (runs I01 to I10).

Open items and weaknesses:

- On the netlists the 8-cycle bound is checked for searched blocks only;
  skipped and merge-only blocks are checked on the RTL
  ([doc/verification.rst](doc/verification.rst), Known gaps).
- Two mutants of sign-off's draw survive in 1.1 and one in the low-power and
  compact builds; they only clock an idle SAD column, which no port shows, and
  the probed bench (`make bench-probe`, `make lp-bench-probe`, `make
  compact-bench-probe`) catches each
  ([runs/m03_z_order_mutants.rst](runs/m03_z_order_mutants.rst),
  [runs/l02_shared_operands.rst](runs/l02_shared_operands.rst)).
- In 1.1 and the grade the shared rate terms and the group start flag still
  move logic of idle SAD columns and rate units in merge-only mode; only the
  low-power and compact builds isolate them.
- Release 1.1 takes its hold margin from an ECO. The routing stages of the
  grade, the low-power build and the compact build repair hold again on the
  detailed wires, at the cost of 2,738, 2,065 and 1,776 delay cells and
  buffers.
- The hold margins are 1.7 ps (1.1), 2.7 ps (grade), 3.7 ps (low-power
  build) and 2.2 ps (compact build) above the goal. The repairs aim on the
  router's extraction, which reads memory pins up to 6.6 ps more kindly than
  sign-off ([doc/views.rst](doc/views.rst), section Slack on the handed-off
  parasitics).
- On the handed-off parasitics the timer reads the grade's worst setup slack
  as +16.9 ps at SS, against sign-off's +23.9 ps, because the router's
  extraction puts more capacitance on short nets (run T01).
- The low-power and compact builds spend SLVT cells on the adder trees behind
  the isolation gates, which the broadcast of the shared rows puts one to two
  levels deeper: 14.90% and 13.45% of their cells, against 9.11% in 1.1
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
test. It then checks that the grade's constraints and the low-power build's
design file are current, and runs the 1.125 GHz grade through placement, with
its equivalence proof, early check and floorplan check. Last it applies the
low-power build's patch, runs its bench and mutation check through sign-off,
and runs it through placement with its equivalence proof, early check and
floorplan check. Last it checks the compact build's IR feed points against its
floorplan and runs the compact build through placement with its equivalence
proof, early check and floorplan check, and the check's refusal of a larger L.
It took 20.2 minutes (1,213 s) on eight threads on this machine, from a clean
clone of d2691cc with an empty HOME, while the release run R05 shared the
machine.

`make signoff` signs off every product from a clean checkout: it builds the
layout of release 1.0, runs the hold ECO of release 1.1 on it and judges 1.1
(`make signoff-1.1`), then builds and judges the 1.125 GHz grade (`make
signoff-fast`), the low-power build (`make signoff-lp`) and the compact build
(`make signoff-compact`). For each it runs every sign-off check, the project's
own checks on its layout, and writes and reads back its hand-off views; for
the grade and the low-power build it also compares the abstract with 1.1's,
for the compact build it checks that its abstract keeps the edge and order of
1.1's pins, and for the low-power and compact builds it checks that the
isolation gates stand as synthesized, sorts the worst paths by class, breaks
the power of the three windows down by unit and class and runs the probed
bench with its idle-clock monitor. It fails if any of them fails. `make signoff-1.0`
does the same for release 1.0. [doc/release.rst](doc/release.rst) lists the
commands that rebuild every result and view. Each layout stage is redone only
when its inputs' content changes.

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
| `model/` | the bit-exact Python model and the case generator |
| `tests/cases/` | generated test cases and the inputs of the project's own checks |
| `tb/` | the self-checking testbench, the four-state and scan-shift benches, unit benches, and the low-power build's idle-clock monitor (`tb/lp/`) |
| `constraints/` | functional and shift-mode constraints; `constraints/fast/` those of the 1.125 GHz grade, written by `scripts/grade_files.py` |
| `flow/` | the layout flow, one Tcl script per stage, with its settings, the views, the power breakdown, and the settings and make targets of the grade (`flow/fast/`, `flow/fast.mk`), the low-power build (`flow/lp/`, `flow/lp.mk`) and the compact build (`flow/compact/`, `flow/compact.mk`) |
| `tools/` | the make include, synthesis script and notes for the installed tools |
| `signoff/` | the sign-off configurations (1.0, 1.1, the grade, the low-power build and the compact build), the locked limits, the IR feed points and the list of open items |
| `scripts/` | the project's own checks for targets that sign-off does not measure, the power breakdown, and the views' read-back checks |
| `runs/` | the table of runs and a record of each run that decided something |
