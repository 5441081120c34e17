I01 to I10: the isolation ECO of release 1.1 and the grade
==========================================================

The isolation revisions isolate each column's 50 shared rate terms and its
group start behind 51 kit AND gates enabled by the column's clock enable, as
the patch in ``eco/iso`` does in the RTL (specification, section Isolation
revisions). The stage ``flow/iso_eco.tcl`` edits the signed-off routed
database of each start before fill (``build/eco/5_3_hold_route.odb`` for 1.1,
``build/fast/eco/5_3_hold_route.odb`` for the grade) by query, places and
routes the new cells with every placed cell held, repairs, and hands the
database to release 1.1's hold ECO and the flow's final stages, in
``build/iso`` and ``build/fast_iso``. The same edit makes the revisions'
synthesized netlists from the starts' (``flow/iso_netlist.tcl``). The plan
was reviewed before I01 (design review, section Review of the isolation
revisions), and I01 to I04 were judged at placement and global routing
(``make iso-isolation-place``) before any detailed route.

Timing in I01 to I04 is by placement estimates over the whole block, on which
the starts read +10.8 ps (1.1) and +14.5 ps (grade) at SS; from I04 on the
routed layouts are timed on the router's extraction, on which the starts read
+28.4 ps and +18.2 ps. I01 to I05 ran on the stage as it stood between commits
e455460 and 4c18672; the final stage is that of commit 4c18672.

What the edit finds
-------------------

==============================  ==================  ==================  ==================  ==================
figure                          1.1, synthesized    1.1, routed         grade, synthesized  grade, routed
==============================  ==================  ==================  ==================  ==================
term registers                  51                  51                  51                  51
shared cells behind them        393                 463                 386                 477
of those, feeding scan or more  0                   7                   0                   13
copies of shared cells          1,716               2,310               1,810               2,590
isolation gates                 816                 816                 816                 816
enable cells                    112                 112                 112                 112
==============================  ==================  ==================  ==================  ==================

The routed netlists have more shared cells than the synthesized ones: the
buffers and hold cells that layout put on the term registers' nets.
Around every rate unit and SAD column 35 to 46% of the rows were free
before the first run (middle 80% of each unit's registers, both starts).

I01: the plan as written
------------------------

One copy of the clock gate's enable driver a column, its inputs taken where
they leave the buffers, drove the column's 51 gates; the new cells were sized
and buffered with every placed cell held, and a threshold-swap pass of the
router's repair was allowed on the placed cells of the changed paths. The
legaliser moved 1,500 of the 3,142 new cells of 1.1 over 12 rows, at most
13.1 um. The swap pass changed nothing.

======================  ==========  ==========  ====================
figure (estimates)      start       placed      repaired
======================  ==========  ==========  ====================
1.1, WNS                +10.8 ps    -860.7 ps   -109.6 ps (172 ends)
grade, WNS              +14.5 ps    -790.5 ps   -119.4 ps (200 ends)
======================  ==========  ==========  ====================

Every failing end was a rate unit's ``rate`` or ``horizontal_bins`` register.
The worst path of 1.1 started at column 2's ``drain[0]`` (clocked at 320 ps),
passed the AND3 of the drain flops and its inverter, a slew buffer, the
enable copy (555 ps), a buffer and two inverters, and reached the isolation
gate at 609 ps; the 655 ps of adders behind it are placed cells.

I02: the enable's cone, four last gates, threshold steps
--------------------------------------------------------

Each column's own part of the enable's cone (an inverter of
``column_enable[k]``, the AND3 of the drain flops and its inverter) is copied
straight from the registers, ``row_valid`` is tapped at its inverter, and the
last gate is copied four times, each driving a quarter of the gates. After
repair, every cell of the changed paths on a path under the 10 ps margin is
taken one threshold step faster (RVT to LVT to SLVT), in rounds.

======================  ====================  ==========================
figure (estimates)      repaired              after threshold steps
======================  ====================  ==========================
1.1, WNS                -79.4 ps              +10.9 ps (995 steps)
grade, WNS              -105.2 ps             -8.5 ps (1,674 steps)
======================  ====================  ==========================

Timing closed, but the new cells and the faster cells raised the standard
cells' leakage at the slow corner from 0.4334 to 0.4955 mW in 1.1: the new
cells 0.0628 mW (gates 0.0172, copies 0.0208, repair buffers 0.0188, enable
cells 0.0059), the faster placed cells 0.0192 mW. As the review found, idle
power could then only rise.

I03: RVT-only repair, recovery by batches
-----------------------------------------

Repair was held to RVT cells, and a recovery step took cells with at least
40 ps of setup slack one threshold step slower in batches of 400, taking back
the batch's cells on paths that then missed. With RVT only, 3,127 threshold
steps were needed to close 1.1 (-232.7 ps after repair), and the recovery
took back only the current batch, so earlier batches left 172 ends failing
(-111.7 ps) while leakage stayed at 0.4535 mW, over the start. Dropped.

I04: recovery with take-back on every failing path
--------------------------------------------------

Repair uses every threshold again. The recovery ranks all cells outside the
clock tree, registers too (the 444 SLVT flops of 1.1 leak 0.0954 mW at SS),
by the worst slack on their pins, takes those over 40 ps one step slower in
batches of 1,000, and takes back every slowed cell on any path under the
margin until none is left, until the cells leak 5% less than the start.

======================  ==========  ==========================  ==============================
figure                  1.1         grade                       note
======================  ==========  ==========================  ==============================
WNS, estimates          +10.9 ps    +4.6 ps                     after recovery
cells one step slower   5,635       8,641
leakage at SS           0.4108 mW   0.4788 mW                   start 0.4334 and 0.5104 mW
WNS, extracted          -22.5 ps    -30.3 ps, 18 slew misses    after detailed routing
======================  ==========  ==========================  ==============================

The extracted wires read the new nets 30 to 35 ps worse than the estimates.
Detailed routing of the 3,766 and 4,081 changed nets took 5 and 9 s and
ended without violations.

I05: repair on the extracted wires
----------------------------------

Up to three rounds after detailed routing take the failing paths' cells one
step faster, which needs no new wires, size and buffer new cells where slew,
capacitance or setup still miss, route what that changed and extract again.
1.1 reached +10.3 ps in one round. The grade stopped at +5.4 ps on
``g_column[3].u_rate.rate_cost[13]``, a path through cells that the recovery
had slowed but that no new cell drives; the rounds now take every cell whose
threshold the ECO changed as well.

A first sign-off of 1.1's revision then failed ``parasitics`` on 112 nets and
could not read the netlists for ``equiv``, ``rtl``, ``gatesim``, ``size``,
``structure``, ``crossings``, ``frozen``, ``power`` and ``ir``: the enable's
copies had the same names as their output nets, which the netlist reader
refuses. Its slack, DRC, LVS, routing, electrical, bench, coverage and
mutant checks passed. The enable copies' nets now carry the output pin's name.

I06: first signed-off layouts (runs S12 and S13)
------------------------------------------------

With the names mended, both revisions ended in SIGNOFF PASS (``signoff run
... --record``, runs S12 and S13): setup +21.2 and +17.3 ps at SS, hold
+10.6 and +12.6 ps at FF, ``frozen`` with no placed cell moved or removed.
The own checks then failed on power. Idle and merge-only power stood above
the start's, although the recovery had cut the leakage at the slow corner
5.2% and 6.2% below the start:

======================  ================  ================  ================  ================
cell power (mW)         1.1, R05          1.1, I06          grade, R05        grade, I06
======================  ================  ================  ================  ================
full load               25.58             25.43             27.45             27.23
idle                    1.9050            1.9121            1.7324            1.7392
merge-only              2.1954            2.2018            2.0403            2.0448
======================  ================  ================  ================  ================

By instance against R05's idle run of the grade, the new cells leaked
0.0174 mW at TT and the cells whose threshold the ECO changed saved
0.0112 mW; the leakage that the stage measured at the slow corner does not
scale to the typical corner, where sign-off reads power.

I07 to I10: the leakage measured where sign-off reads it
--------------------------------------------------------

The stage now reads the cells' leakage at the typical corner. Each attempt's
power was judged by sign-off's three power runs on the final layout.

======  ===========================================  ======================  ======================
run     recovery                                     1.1 idle, merge (mW)    grade idle, merge (mW)
======  ===========================================  ======================  ======================
I07     to 0.005 mW below the start, 40 ps of slack  1.9076, 2.1968          1.7354, 2.0409
I08     to 0.015 mW below, 40 ps                     1.9058, 2.1947          1.7318, 2.0369
I09     to 0.015 mW below, 30 ps                     not judged              not judged
I10     as I08, then a pass in batches of 200        1.9027, 2.1916          1.7286, 2.0335
======  ===========================================  ======================  ======================

In I07 the timer read the grade's new cells at 0.0081 mW, where sign-off's
idle run had found 0.0174 mW: its default pin states are not those of the idle
window, so the target keeps 0.009 mW in hand for that. In I08 both
recoveries ran out of cells with 40 ps of slack before the target (0.0077 and
0.0082 mW below the start by the timer), and 1.1's idle power stayed 0.0008 mW
over. I09 lowered the guard to 30 ps and slowed fewer cells (6,177 and 8,279
against 6,966 and 8,680), because more of each batch of 1,000 was taken back
and a cell taken back is not tried again; it was not judged further. I10 adds
a second pass in batches of 200 over the cells that the first took back, which
slowed 7,545 and 9,853 cells and brought the timer's figure 0.0098 and
0.0109 mW below the start. All three windows then met their bounds.

I10 is the stage as released (commit f55bc8d):

======================================  ================  ================
figure (router's extraction)            1.1 revision      grade revision
======================================  ================  ================
setup at SS, func                       +10.4 ps          +10.3 ps
hold at FF, func                        +13.1 ps          +14.0 ps
threshold steps faster, in all          1,474             2,138
cells one step slower                   7,545             9,853
new cells of the stage                  3,740             3,917
hold cells of the hold ECO              27                0
======================================  ================  ================

In the merge-only and idle windows of the 1.1 revision, no logic cell of an
idle SAD column or rate unit switches (columns 1 to 15 in merge-only mode, all
16 at idle; ``make iso-power-breakdowns``); before, 8 to 10 cells of each idle
column and 156 to 241 of each idle rate unit switched (runs L02, L04).

S14 and S15: sign-off of I10
----------------------------

Both revisions ended in SIGNOFF PASS with ``--record`` (runs S14 and S15),
which wrote the rows of ``runs/signoff.csv`` that the release run is judged
against. The own checks passed on both layouts: SLVT share, gating share, all
eight chains shift, the four-state check, the floorplan check and the power
bounds. Both abstracts were written and found equal to 1.1's in outline and
every pin shape (``make iso-lef-compare``, ``make fast-iso-lef-compare``); the
whole set of views was written and read back on the grade revision's layout
of I08, and on both layouts of I10 in run R06.

==============================  ============  ============  ============  ============
figure                          1.1, R05      S14           grade, R05    S15
==============================  ============  ============  ============  ============
setup at SS, func               +33.9 ps      +18.1 ps      +23.9 ps      +15.9 ps
setup at SS, shift              +500 ps       +489 ps       +491 ps       +491 ps
hold at FF, func and shift      +11.7 ps      +10.7 ps      +12.7 ps      +12.6 ps
cells added (with fill)         -             3,780         -             3,883
placed cells changed in Vt      -             7,273         -             10,339
placed cells moved, removed     -             0, 0          -             0, 0
nets routed again               -             4,810         -             5,000
placed cells                    52,256        56,036        55,652        59,535
wire length                     368,785 um    400,011 um    377,358 um    408,093 um
cell power, full load           25.58 mW      25.31 mW      27.45 mW      27.14 mW
cell power, idle                1.9050 mW     1.9027 mW     1.7324 mW     1.7286 mW
cell power, merge-only          2.1954 mW     2.1916 mW     2.0403 mW     2.0335 mW
idle columns' switching cells   8 to 10,      0, 0          8 to 11,      0, 0
(SAD, rate; merge-only)         156 to 241                  172 to 242
static IR drop, VDD             2.43%         2.43%         2.54%         2.54%
SLVT share                      9.11%         8.61%         11.48%        10.58%
gated flops                     95.53%        95.53%        95.53%        95.53%
==============================  ============  ============  ============  ============

The power figures are those of I10's power runs on the same layouts; the
switching cells are from ``make iso-power-breakdowns`` and ``make
fast-iso-power-breakdowns`` on them; the starts' switching cells come from
runs L02 and L04 (1.1) and from ``make fast-power-breakdowns`` on R05's layout
of the grade, counted before the first ECO run. The hold margin of the 1.1 revision is 0.7 ps over the goal,
where release 1.1's was 1.7 ps: the hold ECO aims at +13 ps on the router's
extraction, which sign-off reads 2.4 ps lower here.

Not checked here: the revisions were not judged by a release run yet (run
R06 does that).
