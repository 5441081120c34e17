G01 to G03: the 1.125 GHz grade
===============================

The grade is the frozen RTL built at a core clock of 889 ps, from
``constraints/fast`` and ``flow/fast/settings.tcl``, in ``build/fast``
(``make fast-place``, ``make fast-gds``). Its first run takes every setting of
release 1.0, so that the paths show what the shorter clock alone does.

G01: synthesis and placement at 889 ps
--------------------------------------

Synthesis met the clock by its own estimate with 2 ps to spare, at 45,209
cells (44,187 at 941 ps). Its worst path runs inside a SAD column, from a
current-sample register to a quarter-sum register. At placement, with ideal
clocks and the estimated wires, the worst setup slack was +3.6 ps (1.0 at
941 ps: +3.2 ps), with no hold miss. ``make fast-path-classes`` sorts the 50
worst setup paths of ``clk``::

    50 worst setup paths of clock clk: slack 3.6 to 18.8 ps
    class                                    paths   worst levels cell ps wire ps
    u_sad_array.column -> u_sad_array.column    50     3.6   22.5   811.3     0.0

Every one of them is the adder tree of a column, from ``current_q`` or
``reference_q`` to ``quarter_sum_q`` or from ``quarter_sum_q`` to ``sad``,
22 to 25 levels of full adders and majority gates, nearly all of it cell
delay. No memory, port, notch or rate-unit path is among them, and no path
of the window banks' read buses. The congestion estimate at placement ended
with no overflow (19.9% of the routing resource in use).

The flow then ran on through the tree and global routing with 1.0's settings:
after the repair on global routes the worst setup slack was +27.2 ps and the
worst hold slack +5.6 ps, the same hold margin as 1.0 (+5.0 ps). Setup is
therefore met by implementation, and the RTL is left as it is. What remains
is hold: runs E01 to E04 showed that ends repaired to +5 ps on global routes
fall to about +3 ps on the detailed wires.

G02: hold repair after detailed routing
---------------------------------------

The grade's routing stage repairs hold once more, on the router's extraction
of the detailed wires (``flow/route_hold.tcl``, ``route_hold_margin`` of
14 ps in the grade's settings). It pads and resizes with RVT cells under a
setup guard of 10 ps (see the section on the cells it changed), legalizes, and
routes every net whose pins changed or whose cells moved.

======================  ===============  ===============
router's extraction     before repair    after repair
======================  ===============  ===============
setup, func at SS       +31.7 ps         +31.7 ps
hold, func at FF        +5.3 ps          +14.2 ps
======================  ===============  ===============

Sign-off's ``slack`` and ``electrical`` checks passed on this layout, and its
``frozen`` check failed: 232 pins and the order of 161 differed from the
routed layout of 1.0. The pin stage places the pins of each interface inside
their region, but orders them by the netlist's connections, and the grade's
netlist is not 1.0's. The run was stopped there, and its timing figures were
not kept.

G03: the pins of 1.0
--------------------

The pin stage now copies every signal pin of 1.0's floorplan DEF into the
grade's floorplan (``PINS_DEF``, set by ``flow/fast.mk``), after checking that
the ``ref_`` pins that it places itself stand where 1.0's do. With 1.0's pin
order the port paths are a little longer:

======================  ===============  ===============
router's extraction     before repair    after repair
======================  ===============  ===============
setup, func at SS       +18.6 ps         +18.3 ps
hold, func at FF        +5.7 ps          +14.1 ps
======================  ===============  ===============

The repair inserted 2,738 delay cells and buffers and resized 1,108 cells,
and 7,382 nets were routed again, with no router violation. The hold ECO of
release 1.1, which runs next, found the worst end above its own aim of 13 ps
less 1 ps and added nothing. Sign-off (run S07, ``signoff run
signoff/ime_fast.toml --record``) ended in SIGNOFF PASS with 29 checks passed,
``frozen`` among them: ports, pins, pin order and outline have 0 changes
against the routed layout of 1.0. The project's own checks passed on the same
layout (``make fast-checks``).

Cells changed by the repair on the detailed wires
-------------------------------------------------

The routing stage of run R03 was rebuilt with its database saved before this
repair, gave the same routed database byte for byte, and the two databases
were compared cell by cell (run T02). The repair bars LVT and SLVT and
frees the four RVT delay cells, so it is offered every RVT cell outside the
flow's list of barred cells, not only the delay cells and ``BUFx2`` that G02
names. It inserted 2,738 cells, all ``HB1xp67``, and resized 1,108, each to an
RVT cell:

======================  ===========  =====
from                    to           cells
======================  ===========  =====
``BUFx2``               ``HB2xp67``  591
``BUFx2``               ``HB1xp67``  257
``BUFx4``               ``HB2xp67``  252
``BUFx4``               ``HB1xp67``  5
``BUFx3``, one LVT      ``BUFx2``    2
``BUFx2``, LVT          ``HB1xp67``  1
======================  ===========  =====

The resizing is the hold repair's own, since its table counts all 1,108 and
the slew and load repair after it changed nothing. Every change makes a buffer
slower. Of the resized cells, 1,093 are hold buffers of the tree's and the
global routes' repairs, 14 are input buffers behind the ports and one is a
buffer before the window banks' write data. None is on a clock net, and 255 of
them drive one of the new delay cells. Their buffer chains end at scan inputs
for 789 of them, at flop data inputs for 272, at memory pins for 43 and at
logic for 4. Only 51 lead to an end that was under the margin of 14 ps before
the repair. The 1,092 ends behind them that got no new cell had a median hold
slack of 22 ps before and gained a median of 9.5 ps, so the repair also added
margin where the margin was already met, which its log does not explain. The
new delay cells went before 2,710 ends, 1,188 of them under the margin. Setup
slack fell from +18.6 to +18.3 ps, and the SLVT share from 12.07% to 11.48%.

Against release 1.1
-------------------

====================================  ==================  ==================
figure                                R02 (1.1, 941 ps)   S07 (grade, 889 ps)
====================================  ==================  ==================
setup slack, func at SS               +33.9 ps            +23.9 ps
hold slack at FF, func and shift      +11.7 ps            +12.7 ps
SLVT share of cells                   9.11%               11.48%
placed cells                          52,256              55,652
standard-cell area                    8,190.5 um2         8,392.5 um2
power at full load                    79.42 mW            82.98 mW
standard-cell power at full load      25.58 mW            27.45 mW
standard-cell power, idle             1.905 mW (7.45%)    1.73 mW (6.31%)
standard-cell power, merge-only       2.195 mW (8.58%)    2.04 mW (7.43%)
static IR drop, VDD and VSS           2.43%, 2.11%        2.54%, 2.21%
====================================  ==================  ==================

Sign-off reads the hold of the grade 1.4 ps below the router's extraction
(+12.7 against +14.1 ps), within the 2.5 ps that E01 to E04 found, so the aim
of 14 ps held the goal of +10 ps. Setup is 5.6 ps better by sign-off's
extraction than by the router's. Of the 3,396 cells that the grade has more
than 1.1, 2,738 are the hold repair's.

Not done here: the three power windows are one run each of the workload, and
no other activity was tried; the memories' timing and power rest on their
typical-only views, as in 1.1.
