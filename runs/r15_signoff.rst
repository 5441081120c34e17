Q04 and R15: the test_mode port buffer and make signoff
=======================================================

Before Q04
----------

In every ``make signoff`` since release run R09 one of the project's own
checks failed: ``views-check-liberty-shift-SS`` of the compact build. In run
R14 (commit 980aacc) the compact reset revision's shift-mode model at SS gave
the early delays from ``rst_n`` to ``col_tready``, ``cur_tready``,
``fin_tready`` and ``ref_tready`` 1.271, 1.251, 1.290 and 1.206 ps later than
the netlist, where the read-back allows 1 ps. The largest such gap in the other
revisions' models was 0.998 ps (1.1 revision), 0.494 ps (low-power) and
0.385 ps (grade). The miss was listed in ``signoff/pending`` (commit e1f172b).

Cause
-----

Probes on R14's compact build, with the timer of the read-back and with the
router's own timer on the same netlist and SPEF, in shift mode at SS:

* The early path from ``rst_n`` to ``col_tready`` runs through the core reset
  synchronizer's test bypass gate, a NAND2 whose inputs are ``test_mode``,
  which shift mode holds at 1, and the buffered ``rst_n``. The router's timer
  gives it 246.638 ps, the model 246.592 ps and the read-back's timer
  245.321 ps.
* The two timers part at the bypass gate's output: an early slew of 13.3 ps
  in the router's timer, from ``rst_n`` (26.7 ps at the gate's input), and
  8.5 ps in the read-back's timer, from the arc of the held ``test_mode``
  input. ``test_mode`` entered the block with no buffer, and the models'
  constraints have no driving cell, so its net switched in 0.8 ps. The slew
  difference costs 1.35 ps in the next gate.
* With the arcs of the held input disabled, the read-back's timer gave
  246.672 ps, within 0.08 ps of the model. Changing the router's treatment of
  joined inputs (``set_joint_inputs 0``) did not move its figure, and no
  other gate on the path differed.

So the model writer leaves the arcs of inputs held by case analysis out of the
slews it propagates, and the timer that reads the models back takes a gate's
slew from every input arc, held ones included. Any gate where a held input
meets the reset path carries the gap: in the early direction where the held
edge is sharper than the live one, in the late direction where it is slower.

Q04: the port buffer on R14's layouts
-------------------------------------

Commits c9fc4d6 and 14abeb5 add the stage ``6_5_test_port`` after each reset
revision's hold stage: it takes the fill out, puts a buffer between the
``test_mode`` port and all its loads, legalizes it with every other cell
locked, routes the two nets, checks setup on the router's extraction and puts
the fill back. It ran on R14's layouts in a working build, and each reset
revision's ``views-check`` ran on the result. The column gives the largest
optimism of the model (early delay later, or late delay earlier, than the
netlist) over the 32 arcs from ``rst_n`` to the ready outputs in the four
models of each revision; 1 ps is allowed.

=====================  =========================  ==========================  ==========================  ==========================
buffer                 1.1 revision               grade revision              low-power                   compact
=====================  =========================  ==========================  ==========================  ==========================
none (R14)             0.998 ps                   0.385 ps                    0.494 ps                    1.290 ps, fails
HB1xp67 on all         0.165 ps                   1.364 ps, fails (late)      0.057 ps                    0.012 ps
BUFx2                  -                          0.390 ps                    -                           0.726 ps
=====================  =========================  ==========================  ==========================  ==========================

The hold buffer gives the held net an edge of about 60 ps at the bypass gates
(61.7 ps rising at the compact build's core bypass gate, read-back's timer),
slower than ``rst_n`` there, so both timers take the gate's early slew from
``rst_n``. In the grade revision the held net also reaches the AO21 that
joins the bypass to the synchronized reset, 25 um from the port and on the
reset's late path: the hold buffer's edge there was 194 ps, and the late
delays from ``rst_n`` to ``col_tready``, ``cur_tready`` and ``ref_tready`` in
its functional model at SS read 1.236, 1.180 and 1.364 ps shorter than the
netlist's. BUFx2 gives that net 69 ps at its farthest load (router's
extraction) and 0.390 ps. On the compact build BUFx2's 31 ps left 0.726 ps.
A choice of the buffer by the placement's estimate of the edge was tried and
dropped, since the estimate read 23 to 27 ps where the routed nets gave 31 to
69 ps. The products therefore take HB1xp67, and the grade revision BUFx2
(``TEST_PORT_BUFFER`` in ``flow/reset.mk``). Every other read-back of the
four revisions passed, the stage's setup check on the router's extraction
passed (worst +10.14, +9.89, +12.93 and +10.02 ps in func at SS, 1.1,
grade, low-power and compact), the router left no DRC violation, and on the compact build with BUFx2
sign-off's logic, layout, timing and deck checks passed (``--only``, working
build).

R15
---

``make signoff`` (no ``SIGNOFF_FLAGS``) ran once from a clean clone of
2901e13, beside the locked limits, with ``build`` linked to an empty folder and
an empty HOME, alone on the machine, from 22:45 to 00:36 (111 minutes); the
first pair of sign-off runs ended at 23:55 and the second at 00:36. The make
ended with exit status 0.

The layout build ran to its end. Each reset revision's stage ``6_5_test_port``
reported the held net's slowest edge at its loads on the router's extraction:
65.5 ps (1.1 revision), 68.7 ps (grade, BUFx2), 67.1 ps (low-power) and
81.9 ps (compact). The four final DEFs equal those of Q04's working build
byte for byte (date line left out). ``starts-check`` found the starts equal to
run R05's and the four 1.7 products' DEF and GDS equal to R06's;
``views-digest-check`` found their netlists and SPEF equal to R07's; each
negative case refused its changed sum.

===================  ==============  ==============  ==============  ==============
figure               1.1 revision    grade revision  low-power       compact
===================  ==============  ==============  ==============  ==============
verdict              SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
                     (30 checks)     (30 checks)     (30 checks)     (30 checks)
setup at SS, func    +12.2 ps        +12.9 ps        +15.1 ps        +15.2 ps
setup at SS, shift   +484 ps         +496 ps         +519 ps         +514 ps
hold at FF           +10.709 ps      +12.616 ps      +13.746 ps      +11.319 ps
IR drop, worst       1.42%           1.48%           1.42%           1.37%
cells added          69              71              70              77
cell area (um2)      8,478.4         8,685.0         7,402.8         7,372.4
coverage check       745 s           733 s           594 s           543 s
mutants check        1,126 s         1,149 s         988 s           966 s
views: arcs from     -0.479 to       -0.543 to       -0.416 to       -0.400 to
``rst_n``, model     +0.165 ps       +0.390 ps       +0.057 ps       +0.012 ps
faster
===================  ==============  ==============  ==============  ==============

Antenna, rebuilt, levels and faults were not applicable, and the record check
passed: every recorded figure is within its tolerance of ``runs/signoff.csv``,
which this run did not renew. Against R14 the buffer adds one cell and 0.058
um2 (HB1xp67) or 0.073 um2 (BUFx2) of cell area; setup, hold, IR drop and
every power figure are R14's to the digits shown. Sign-off ran the reset
bench's six runs as the extra bench in the coverage and mutants checks, and
all six passed in each. Coverage with both benches: 100% of lines and
99.791% of branches; mutants 29 of 30 caught and 20 of 20 in control logic,
with survivor 7 of every earlier release (``column_enable[1]`` stuck at 1 in
``ime_sad_array.sv``) left.

Every own check passed, with the figures of R14: SLVT share 6.84, 8.25, 9.09
and 7.68%; clock gating 95.45, 95.45, 92.96 and 92.96%; 8 scan chains with
every scan flop on one; full-load cell power 25.27, 27.07, 17.71 and 17.66
mW, idle 7.52, 6.37, 9.21 and 9.07% and merge-only 8.67, 7.49, 10.83 and
10.73% of full load; the 1.1 and grade revisions' idle power 1.9012 and
1.7236 mW, below their bounds of 1.905 and 1.7324 mW. Each revision's
abstract equals its product's (``reset-lef-check``), each routing test passed,
and the negative cases refused their inputs.

Every views check passed on all four revisions, the compact build's
``views-check-liberty-shift-SS`` among them: its early delays from ``rst_n`` to
``col_tready``, ``cur_tready``, ``fin_tready`` and ``ref_tready`` read 0.080,
0.100, 0.061 and 0.145 ps earlier in the model than in the netlist (246.592
against 246.673 ps to ``col_tready``). The row of the table gives, over the
32 arcs from ``rst_n`` to the ready outputs in each revision's four models,
how much earlier a late delay or later an early delay reads in the model than
in the netlist; 1 ps is allowed. The largest, +0.390 ps, is the grade
revision's early delay to ``ref_tready`` in shift at SS (397.861 against
397.471 ps).

C11
---

``.ci/run`` passed on a clean clone of 45b21a5 with an empty HOME in 650 s
(run C11), alone, after R15. Its sources group, the longest, passed in 618 s.
The commits between 2901e13 and 45b21a5 change documents, run records, the
layout picture and ``signoff/pending`` only.
