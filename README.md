# ime: HEVC integer motion estimator

`ime` is one integer motion estimation engine of a 4K broadcast encoder,
hardened as a flat block on ASAP7. For each 16x16 block and reference picture
it builds the H.265 merge and AMVP lists, scores the merge candidates, runs a
64x32 full search around the first AMVP predictor on sixteen SAD columns and
sends a 128-bit result to fractional refinement. Each product has about
55,000 to 60,000 placed cells and eight SRAM macros in an L-shaped outline
whose north-east corner is left to the reference cache. In every product an
idle SAD column and its rate unit stand still.

![Layout of the 1.1 isolation revision](doc/layout.png)

*The routed isolation revision of release 1.1 in run R07, drawn from its GDS
and DEF by `make iso-layout-picture`. The 3,780 cells that the isolation ECO
added are marked in red. The grade's revision and the low-power build share
its floorplan. The compact build is drawn in `doc/layout_compact.png`.*

## Status

Release 1.7 is commit `db3fe71`. It re-spins the hand-off views of the
four ordered products: an abstract with every pin free of obstruction, the L
as an outline DEF, scan shift models and reset arcs, and each product's hold
allowance and IR share for the chip. Their layouts rebuild byte for byte as in
run R06, and run R08 signs them off again.

| product | sign-off configuration | core clock | layout since | 1.6, `c19a901` | 1.7, `db3fe71` |
|---|---|---|---|---|---|
| 1.1 isolation revision | `signoff/ime_iso.toml` | 941 ps | 1.5 | SIGNOFF PASS (R07) | SIGNOFF PASS (R08) |
| grade isolation revision | `signoff/ime_fast_iso.toml` | 889 ps | 1.5 | SIGNOFF PASS (R07) | SIGNOFF PASS (R08) |
| low-power build | `signoff/ime_lp.toml` | 941 ps | 1.4, `d2691cc` | SIGNOFF PASS (R07) | SIGNOFF PASS (R08) |
| compact build | `signoff/ime_compact.toml` | 941 ps | 1.4, `d2691cc` | SIGNOFF PASS (R07) | SIGNOFF PASS (R08) |

The revisions are a logic ECO on the routed layouts of 1.1 and the grade that
isolates each SAD column's shared rate terms behind its clock enable. The
low-power build shares the SAD columns' operand registers, and the compact
build is it on an L 15.5% smaller, with the same pins in the same order. Nothing is open in `signoff/pending`.
Figures that rest on the memories' typical-only models (power, IR drop,
timing through the memories) are estimates.

Release 1.0 (`2ef0ccc`), its hold ECO 1.1 (`94d31d2`) and the 1.125 GHz grade
(`8ca491a`) are no longer ordered, because their idle columns still switch.
`make` rebuilds them as the revisions' starts. Their history is in
[Releases](doc/release.rst), and what each product means for a chip in
[Integration notes](doc/integration.rst).

## Targets and results

[Integration notes](doc/integration.rst), section Targets and results, gives
the full table with the check behind each figure.

| target | requirement | 1.1 revision | grade revision | low-power build | compact build |
|---|---|---|---|---|---|
| setup at SS, func | product's period, 28 ps uncertainty | +18.1 ps (R08) | +15.9 ps (R08) | +21.4 ps (R08) | +35.7 ps (R08) |
| setup at SS, scan shift | 100 MHz, 8 chains | +489 ps (R08) | +491 ps (R08) | +519 ps (R08) | +521 ps (R08) |
| hold at FF, both modes | 8 ps uncertainty, goal +10 ps | +10.7 ps (R08) | +12.6 ps (R08) | +13.7 ps (R08) | +12.2 ps (R08) |
| configuration clock | 200 MHz, asynchronous | met (R08) | met (R08) | met (R08) | met (R08) |
| cycles a block | at most 2,176 | 2,148.1 (R08) | 2,148.1 (R08) | 2,148.1 (R08) | 2,148.1 (R08) |
| synthesized cells | about 50,000 | 46,831 (R08) | 47,939 (R08) | 46,671 (R08) | 46,671 (R08) |
| SAD columns | 16 to 20 | 16 (P01) | 16 (P01) | 16 (P01) | 16 (P01) |
| SLVT share | at most 32% | 8.61% (R08) | 10.58% (R08) | 14.90% (R08) | 13.45% (R08) |
| static IR drop, VDD | at most 3%, all levels | 2.43% (R08) | 2.54% (R08) | 2.43% (R08) | 2.34% (R08) |
| abstract in a test top | pins reached, no DRC | 567 of 567 (R08) | 567 of 567 (R08) | 567 of 567 (R08) | 567 of 567 (R08) |
| cell power, full load | product's bound | 25.31 mW (R08) | 27.14 mW (R08) | 17.87 mW (R08) | 17.83 mW (R08) |
| cell power, idle | at most 15% of full load | 7.52% (R08) | 6.37% (R08) | 9.30% (R08) | 9.15% (R08) |
| cell power, merge-only | at most 35% of full load | 8.66% (R08) | 7.49% (R08) | 10.90% (R08) | 10.79% (R08) |
| idle columns still | no toggling | yes (R08) | yes (R08) | yes (R08) | yes (R08) |
| clock gating | at least 92% of flops | 95.53% (R08) | 95.53% (R08) | 93.08% (R08) | 93.08% (R08) |
| outline, pins | plan's L and pins, compact L at most 85% of 1.0's | held (R08) | held (R08) | held (R08) | 84.45% of 1.0's L (R08) |
| DRC, LVS | clean | clean (R08) | clean (R08) | clean (R08) | clean (R08) |
| function | bit-exact to the model | 12 runs pass (R08) | 12 runs pass (R08) | 12 runs pass (R08) | 12 runs pass (R08) |
| views' worst slacks | sign-off's within 0.5 ps | 0.000 ps off (R08) | 0.000 ps off (R08) | 0.001 ps off (R08) | 0.000 ps off (R08) |

## Open items

- The revisions' idle power is only 0.0023 and 0.0038 mW below the start's
  (R08). It rests on threshold swaps of 7,273 and 10,339 placed cells and on
  a 0.009 mW allowance for the timer's leakage reading, taken from one run (I07).
- The revisions spend setup slack: +18.1 ps against 1.1's +33.9 ps, and
  +15.9 ps against the grade's +23.9 ps (R07 against R05).
- The 1.1 revision's hold is 0.7 ps over the goal, and the other products'
  2.6, 3.7 and 2.2 ps (R08).
- The isolation patch is proved equal to the frozen RTL only through netlists
  of synthesis, and the proof's negative case ends undecided, not different.
- 32 of the 816 isolation gates sit on constant bits and save nothing.
- Skipped and merge-only blocks meet the 8-cycle bound on the final netlists
  in one probed run (N01); the other runs check them on the RTL alone.
- One mutant survives in each build with isolated columns (29 of 30, R07).
  Only the probed bench catches it.
- The grade, low-power and compact builds repair hold again after detailed
  routing (2,738, 2,065 and 1,776 cells, R05).
- The low-power and compact builds spend SLVT cells on the adder trees behind
  their isolation gates (14.90% and 13.45%, R07).
- Keeping those gates as synthesized cost the low-power build 17 ps of setup
  and 0.15 mW at full load (S10).
- The block takes 2.34 to 2.54% of the 3% IR drop on VDD, leaving 0.46 to
  0.66% to the chip, with M8 straps every 21.6 um (R08, A01).
- The routing test's router also reached every covered pin of the 1.6
  abstract, so the test does not show what the openings gain (A01).

[Integration notes](doc/integration.rst), section Known weaknesses, explains
them.

## Test and sign-off

The test command, which CI runs, is `make ci`. It runs the model's tests, the
testbench, mutants and coverage through sign-off, the probed and four-state
benches, and every product's flow through placement with its equivalence
proof, sign-off's early check and the floorplan check. It also proves the
isolation patch, and shows each of the project's own checks refusing a bad
input. Alone on the machine, at 15 threads in three groups, it took 9.9
minutes (591 s) at commit `db3fe71` (run C02).

`make signoff SIGNOFF_FLAGS=--release` builds every layout from a clean
checkout, checks them against their recorded sums, and signs off the four
products two at a time, seven threads each, with the project's own checks,
power bounds and breakdowns, the probed bench, the 8-cycle bound on the
netlist, and the views of each with their routing test. Run R08 took
116 minutes. The installed
`signoff` command is the sign-off, and only its verdict SIGNOFF PASS counts.
[Releases](doc/release.rst), section Rebuilding, lists every other target.

## Tools

The project needs the installed `signoff` command and the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). The open tools and the ASAP7 platform
that it also needs are listed in [Releases](doc/release.rst), section Tools.

## Where things are

| path | content |
|---|---|
| `doc/plan.rst` | the specification, with floorplan and clocking |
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
