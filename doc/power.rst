Power report
============

The block's power was computed by sign-off's power check on the routed,
extracted layout of release 1.1 in run R02, at the TT corner (0.7 V, 25 C), with the switching
activity of the workload run of the testbench. The workload run holds three
windows, and each window got a power run of its own
(``signoff run signoff/ime_eco.toml --only power -D window=NAME``, made by
``make hold-eco-checks``):

=============  ========================================================  =====================  ==========
window         activity                                                  span (ns)              length
=============  ========================================================  =====================  ==========
full load      sustained full search, skip threshold 0, the first row    4,625.5 to 18,664.3    14,038.8 ns
               of tree blocks of the 4x3 picture
idle           clocks running, no block queued, no stream active         27,646.3 to 30,468.6   2,822.3 ns
merge-only     merge-only mode, one column busy, a block every 2,176     30,468.6 to 38,659.1   8,190.5 ns
               cycles
=============  ========================================================  =====================  ==========

Every figure below rests on the memories' typical-only Liberty views and is an
estimate. Standard-cell power is total power less macro power; the clock tree
is the power of the clock network's cells and wires, part of the
standard-cell power.

=====================================  ===========  ===========  ===========
figure (mW)                            full load    idle         merge-only
=====================================  ===========  ===========  ===========
total                                  79.42        55.52        55.82
macros (eight memories)                53.83        53.62        53.63
standard cells                         25.58        1.905        2.195
of which clock tree                    5.12         1.27         1.32
of which registers                     13.10        0.56         0.69
of which logic                         7.37         0.07         0.18
leakage, included above                1.09         1.13         1.13
standard cells, share of full load     100%         7.45%        8.58%
limit of the requirements              -            15%          35%
=====================================  ===========  ===========  ===========

The two ratios come from ``scripts/power_ratio.py`` on the three sign-off
reports, and both are within their limits. The idle window's cell power is
mostly the clock tree up to the gates and the free-running control registers,
which the requirement counts in.

The macro figure is what the memories' typical Liberty views give for the
workload's accesses, and it hardly changes between the windows, because those
views hold mostly access-independent power. For the static IR analysis the
requirements give each memory a fixed power instead: 4 mW for each of the four
``fakeram_256x128``, 2.5 mW for each of the two ``fakeram_256x64`` and 1.5 mW
for each of the two ``fakeregfile_64x64``, 24 mW in all. Sign-off's IR check
used those figures, with the standard cells' full-load power, and found
2.43% of drop on ``VDD`` and 2.11% on ``VSS`` at the block's own supply pins
(run R02).

For the chip's supply budget, full load draws 113 mA at 0.7 V with the power
runs' macro figure, or 71 mA with the requirements' 24 mW for the memories.

The hold ECO of release 1.1 added 0.05 mW at full load against release 1.0
(run R01: 79.37 mW in all, 25.53 mW in the standard cells), most of it in
the logic, where its delay cells switch with the scan inputs and port
registers that they feed.

The 1.125 GHz grade
-------------------

The grade's power was computed in the same way on its own routed layout, with
the workload run clocked at 889 ps (``make fast-checks``, run S07). The run
covers the same blocks in fewer ns: full load from 4,468.6 to 17,731.6 ns,
idle from 26,231.3 to 28,897.8 ns and merge-only from 28,897.8 to 36,635.7 ns.

=====================================  ==========  =========  ==========  =========  ==========  =========
figure (mW)                            full load              idle                   merge-only
                                       1.1         grade      1.1         grade      1.1         grade
=====================================  ==========  =========  ==========  =========  ==========  =========
total                                  79.42       82.98      55.52       57.02      55.82       57.34
macros (eight memories)                53.83       55.53      53.62       55.29      53.63       55.30
standard cells                         25.58       27.45      1.905       1.73       2.195       2.04
of which clock tree                    5.12        5.55       1.27        1.05       1.32        1.11
of which registers                     13.10       13.75      0.56        0.59       0.69        0.73
of which logic                         7.37        8.15       0.07        0.09       0.18        0.21
leakage, included above                1.09        1.11       1.13        1.15       1.13        1.15
standard cells, share of full load     100%        100%       7.45%       6.31%      8.58%       7.43%
limit of the requirements              -           -          15%         15%        35%         35%
=====================================  ==========  =========  ==========  =========  ==========  =========

Full-load cell power rises by 7.3%, a little more than the 5.9% of the clock,
because the grade has 3,396 more cells, most of them hold cells, and 2.4
points more SLVT. Its idle and merge-only cell power is lower than 1.1's,
because its clock tree up to the gates draws less while the columns are
stopped. Both ratios are within their limits. Sign-off's IR check of the
grade, with the requirements' 24 mW for the memories, found 2.54% of drop on
``VDD`` and 2.21% on ``VSS`` (run S07). Full load draws 119 mA at 0.7 V, or
74 mA with the requirements' memory figures.

The low-power build
-------------------

The low-power build's power was computed in the same way on its own routed
layout, with the workload run at 941 ps and the same windows as 1.1
(``make lp-checks``, run S09). Its power target is 23.0 mW of
standard-cell power at full load, 10% below 1.1's 25.58 mW, and
``scripts/power_ratio.py`` fails above it. Sign-off's power check reports
total and macro power but no standard-cell figure that a goal of the
configuration could hold, so the project's script holds the target.

=====================================  ==========  =========  ==========  =========  ==========  =========
figure (mW)                            full load              idle                   merge-only
                                       1.1         low-power  1.1         low-power  1.1         low-power
=====================================  ==========  =========  ==========  =========  ==========  =========
total                                  79.42       71.54      55.52       55.29      55.82       55.58
macros (eight memories)                53.83       53.83      53.62       53.62      53.63       53.63
standard cells                         25.58       17.72      1.905       1.671      2.195       1.948
of which clock tree                    5.12        2.86       1.27        0.97       1.32        1.02
of which registers                     13.10       6.30       0.56        0.57       0.69        0.69
of which logic                         7.37        8.55       0.07        0.13       0.18        0.24
standard cells, share of full load     100%        100%       7.45%       9.43%      8.58%       11.00%
limit of the requirements              -           -          15%         15%        35%         35%
=====================================  ==========  =========  ==========  =========  ==========  =========

Standard-cell power at full load falls by 7.87 mW, or 30.8%, which is 63 mW
for the encoder's eight engines. ``make lp-power-breakdowns`` breaks each
window down by unit and by class, beside 1.1's full load
(``scripts/power_breakdown.py``; the split of clock buffers and logic between
units is a rule of attribution, not a measurement):

=====================  ===========  ===========  ======================  ===========  ===========
class (mW)             1.1          low-power    unit (mW)               1.1          low-power
=====================  ===========  ===========  ======================  ===========  ===========
register clock pins    8.53         4.26         SAD columns (16)        18.82        9.66
register data          4.57         2.04         rate units (16)         2.82         2.76
clock buffers          5.04         2.78         SAD array, shared       0.34         1.95
clock gates            0.07         0.08         window                  1.53         1.43
logic                  6.93         8.35         current store           0.55         0.55
hold repair cells      0.43         0.19         other units             1.52         1.38
=====================  ===========  ===========  ======================  ===========  ===========

The build registers each search row once for all 16 columns instead of 16
times, so the registers' clock pins, their data and their clock buffers draw
about half of 1.1's, while logic gains the isolation gates and the buffer
trees that carry the shared rows to the columns. The idle and merge-only
shares of full load rise, because full load falls far more than the clock
tree up to the gates and the free-running control registers, which draw in
every window; both stay within their limits. In those two windows no logic cell
behind the registers of an idle SAD column or rate unit switches (the
breakdown counts them from the gate-level activity), while in 1.1 the shared
rate terms and the group start flag move 8 to 10 cells of each idle column and
156 to 241 of each idle rate unit in merge-only mode.

Sign-off's IR check of the build, with the requirements' 24 mW for the
memories, found 2.43% of drop on ``VDD`` and 2.11% on ``VSS``. Full load
draws 102 mA at 0.7 V, or 60 mA with the requirements' memory figures.

Since release 1.4 the low-power build keeps every isolation gate as
synthesized through layout (run S10). Its cells then draw 17.87 mW at full
load, 1.662 mW at idle (9.30%) and 1.947 mW in merge-only mode (10.90%).

The compact build
-----------------

The compact build is the low-power build's RTL on a smaller L, and its power
was computed in the same way on its own routed layout (run S11, ``make
compact-checks``). Its power target is 18.25 mW of standard-cell power at
full load, the low-power build's 17.72 mW of release 1.3 plus 3%, held by
``scripts/power_ratio.py``.

=====================================  ==========  ==========  ==========  ==========  ==========  ==========
figure (mW)                            full load               idle                    merge-only
                                       low-power   compact     low-power   compact     low-power   compact
=====================================  ==========  ==========  ==========  ==========  ==========  ==========
total                                  71.69       71.65       55.28       55.25       55.57       55.55
macros (eight memories)                53.82       53.82       53.62       53.62       53.63       53.63
standard cells                         17.87       17.83       1.662       1.631       1.947       1.924
of which clock tree                    3.05        2.94        0.96        0.94        1.02        0.99
of which registers                     6.23        6.25        0.57        0.57        0.69        0.69
of which logic                         8.59        8.64        0.13        0.12        0.24        0.24
standard cells, share of full load     100%        100%        9.30%       9.15%       10.90%      10.79%
limit of the requirements              -           -           15%         15%         35%         35%
=====================================  ==========  ==========  ==========  ==========  ==========  ==========

The low-power build's columns are from its layout since release 1.4 (run
S10). The smaller outline leaves the cells' power as it was: wires are a
little shorter, and the clock tree needs fewer buffers once the placement
keeps each SAD column's cells together (run C03). At the first placement,
which spread every cell evenly over the rows, the tree had 592 buffers and the
cells drew 18.43 mW, over the target (run C01).

As in the low-power build, no logic cell behind the registers of an idle SAD
column or rate unit switches in the idle and merge-only windows: in merge-only
mode only column 0 and its rate unit have switching cells (1,151 and 323),
and at idle none has any (``make compact-power-breakdowns``).

Sign-off's IR check of the compact build, on feed points at its own M7 straps,
found 2.34% of drop on ``VDD`` and 2.18% on ``VSS``, at the lower register
file.

The isolation revisions
-----------------------

The revisions of release 1.1 and the grade isolate each column's shared rate
terms and group start behind the column's clock enable by an ECO on their
routed layouts (specification, section Isolation revisions). Their power was
computed in the same way on the revised layouts, in the same three windows,
and each is compared with its start in run R05. The figures are those of run
R06; the bounds of the requirements are 1% over the start at full load and
below the start in the other two windows.

==============================  ==========  ==========  ==========  ==========
standard-cell power (mW)        1.1         revision    grade       revision
==============================  ==========  ==========  ==========  ==========
full load                       25.58       25.31       27.45       27.14
idle                            1.9050      1.9027      1.7324      1.7286
merge-only                      2.1954      2.1916      2.0403      2.0335
bound at full load              -           25.84       -           27.72
==============================  ==========  ==========  ==========  ==========

The isolation itself saves almost nothing that a power window shows. The term
registers sit behind a clock gate that ``row_valid`` opens, so the cells
behind them drew no power at idle and 0.0017 mW in the merge-only window of
R05, where the terms change once a group. What the revisions change is that
idle columns stand still: in the merge-only window of 1.1, 8 to 10 logic cells
of each idle SAD column and 156 to 241 of each idle rate unit switched, in the
grade 8 to 11 and 172 to 242, and in both revisions none does, in either
window (``make iso-power-breakdowns``, ``make fast-iso-power-breakdowns``).

The added cells leak: the isolation gates, the columns' copies of the logic
that synthesis shared between columns, the enable copies and their buffers,
and the cells that were taken to a faster threshold voltage on the paths
through them. The ECO therefore takes cells with ample setup slack to a slower
threshold voltage of the same footprint until the block leaks less than its
start at the typical corner (run records I06 to I10). Full-load power falls a
little for the same reason; the copies and gates add about 0.09 mW of dynamic
power there, since they switch with the terms of every working column.

The grid revisions
------------------

The grid revisions of release 1.8 add supply straps over the two register
files and reroute 70 to 148 signal nets beside them, with every cell in its
place (specification, section Grid revisions). The rerouted wires change the
switching power a little, through their capacitance. The figures are those of
the release run R09, against the products in run R08:

==============================  ==========  ==========  ==========  ==========
standard-cell power (mW)        1.1         grade       low-power   compact
                                revision    revision    build       build
==============================  ==========  ==========  ==========  ==========
full load, R08                  25.31       27.14       17.87       17.83
full load, R09                  25.32       27.14       17.87       17.83
idle, R08                       1.9027      1.7286      1.6619      1.6313
idle, R09                       1.9031      1.7287      1.6622       1.6313
merge-only, R08                 2.1916      2.0335      1.9471      1.9244
merge-only, R09                 2.1920      2.0336      1.9475       1.9244
==============================  ==========  ==========  ==========  ==========

Every window stays within its bounds, and the revisions' idle and merge-only
power stays below their starts' of run R05 (1.9050 and 2.1954 mW for the 1.1
revision, 1.7324 and 2.0403 mW for the grade's), if by only 0.0019 to 0.0037
mW at idle. In no window does a logic cell of an idle SAD column or rate unit
switch (``make iso-grid-power-breakdowns`` and the other prefixes).

The static drop that sign-off reads with the requirements' 24 mW for the
memories falls from 2.34 to 2.54% to 1.37 to 1.48% on ``VDD`` and from 2.11
to 2.21% to 1.02 to 1.20% on ``VSS`` (:doc:`integration`, section Supplies and
IR drop).
