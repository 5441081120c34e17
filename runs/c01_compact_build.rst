C01 to C03: the compact build
=============================

The compact build puts the low-power build's RTL and settings on a smaller L
of its own: 207.360 x 138.240 um with 1.0's notch, 84.45% of 1.0's L
(specification, section Compact build). It reads the low-power build's
patched RTL in ``build/lp/rtl`` and builds in ``build/compact`` with
``flow/compact/settings.tcl``, which reads ``flow/lp/settings.tcl`` first and
sets the outline, the notch's size, the stacked register files and the notch
channel. Its pins keep 1.0's edges and order: the pin placer places each
interface in its stretch and the names are dealt out again over its places in
the order of 1.0's floorplan DEF. The floorplan was reviewed while C01 was
built, and the findings were answered before the layout was chosen (design
review, section Review of the compact floorplan).

C01: first layout
-----------------

The first floorplan met the area at its first try: L 22,754.6 um2 and
59.93% utilization at the first floorplan. Placement met setup with +6.7 ps
and global routing had no overflow, its tightest spot 108% at the mouth of
the eastern bank channel. The layout routed without violations, and sign-off
(``signoff run signoff/ime_compact.toml``) passed every check but ``record``,
which had no row yet: setup +32.6 ps at SS, hold +13.8 ps at FF, IR drop 2.35%
on VDD and 2.19% on VSS, ``frozen`` with 0 changes of ports and pin order
against the routed 1.0 DEF.

Its cells drew 18.43 mW at full load, over the build's target of 18.25 mW
(the low-power build's 17.72 mW in R04, plus 3%). The breakdown against R04's
(``make compact-power-breakdown``) put the whole rise in the clock buffers:

=================  ========  ========  ========
class              R04 (lp)  C01       change
=================  ========  ========  ========
clock buffers      2.782     3.541     +0.759
register pins      4.261     4.230     -0.031
logic              8.352     8.368     +0.016
all cells          17.716    18.429    +0.713
=================  ========  ========  ========

The tree had 592 buffers against R04's 419, with latencies of 294 to 311 ps
against 262 to 284 ps and 16,704 um of clock wire against 13,521 um. Each SAD
column's cells lay in a band across most of the south-east leg (column 0 from
x = 109 to 202 um), so each column's gated clock net spanned the leg.

C02: the fill FIFO bounded to the inner corner
----------------------------------------------

The review found half of the fill FIFO's entries in the rows west of the
banks (finding 25). A placement region of 40 x 13.5 um under the ``ref_`` pins
for the FIFO's entries and pointers (523 cells) cost 57 ps at placement
(-50.5 ps, TNS -1,872.6 ps) and gave 21 edges of overflow. The placer closes
a region's rows to all other cells, so the SAD columns lost the rows nearest
the hub and the shared registers; the worst paths were those from the shared
registers into the columns (-50.5 ps). The region was taken out again, and
the FIFO is left to the placer. At the target density of C03 the placer put
all 516 cells of the FIFO's entries in the rows under the ``ref_`` pins and
south-west of the inner corner (x from 100 to 160 um, y from 40 to 72 um),
without a region.

C03: the clock tree and the placement density
---------------------------------------------

Four changes were tried on C01's placement, each through the clock tree:

==============================================  ========  ===============  ===============
change                                          buffers   latency (ps)     placement setup
==============================================  ========  ===============  ===============
none (C01)                                      592       294 to 311       +6.7 ps
sink clusters of 24 sinks and 50 um             506       350 to 378       +6.7 ps
sink clusters of 32 sinks and 70 um             592       332 to 358       +6.7 ps
each column bound to a tile of a 4 x 4 grid     -         -                stopped
target density 0.70                             549       318 to 333       +11.6 ps
target density 0.76                             379       265 to 286       -1.5 ps
==============================================  ========  ===============  ===============

Larger sink clusters made the tree longer, not smaller. Tiles for the
columns could not be placed, since the tiles covered the leg and the placer
closes a region's rows to every other cell (123% utilization in the rest).
The target density was the cause: the cells fill 64.7% of the rows, and at a
target of 0.62 the placer spreads every cell evenly, which stretched each
column over the leg. At 0.76 the columns stand as slabs 20 to 40 um wide,
placement's global route has no overflow, and total wire demand fell by 8%.
The build's settings now set 0.76. Routed and repaired, that layout read
+28.8 ps of setup and +13.8 ps of hold, and its cells drew 17.83 mW at full
load.

S11: sign-off
-------------

Sign-off of that layout with ``--record`` (S11) ended in SIGNOFF PASS with 29
checks passed: goals met (bounding area 28,665 um2, at most 28,812; hold
+12.2 ps in both modes), ``frozen`` with 0 changes of ports and pin order,
mutants 29 of 30 and 20 of 20 (the survivor of the low-power build, which
clocks an idle column), coverage 100% of lines and 99.8% of branches, DRC
beyond stock 0, LVS and routing clean. The own checks passed (``make
compact-checks``): floorplan check with the L area and notch size, SLVT
13.45%, 93.08% of flops gated, all 8 chains shift, the four-state check, and
the power ratios with the 18.25 mW target. ``make compact-isolation-check``
found all 4,912 isolation gates as synthesized.

Against the low-power build in the release run R04:

================================  ====================  ====================
figure                            low-power build, R04  compact build, S11
================================  ====================  ====================
L area                            26,943.4 um2          22,754.6 um2 (-15.5%)
bounding area                     32,854.2 um2          28,665.4 um2 (-12.7%)
utilization, first floorplan      50.61%                59.93%
cells and memories over the L     55.0%                 65.3%
overflow at global route          0                     7 edges, none left
setup, func at SS                 +38.5 ps              +35.7 ps
setup, shift at SS                +608 ps               +522 ps
hold, func and shift at FF        +14.3 ps              +12.2 ps
cell power, full load             17.72 mW              17.83 mW
cell power, idle                  1.67 mW (9.43%)       1.63 mW (9.15%)
cell power, merge-only            1.95 mW (11.00%)      1.92 mW (10.79%)
IR drop, VDD and VSS              2.43%, 2.11%          2.34%, 2.18%
SLVT share                        15.27%                13.45%
placed cells                      54,819                54,856
cell area                         7,330.8 um2           7,364.4 um2
wire length                       333,327 um            345,207 um
================================  ====================  ====================

The compact build also keeps its isolation gates, which cost the low-power
build 17 ps of setup (run S10); against S10 the compact build has 14 ps more
setup slack and 0.04 mW less cell power.

Worst setup paths by class
--------------------------

``make compact-path-classes-final`` on S11's slow parasitics, beside the
low-power build's (:doc:`s10_kept_isolation_gates`):

============================================  =======  ===========  ===========  ===========
class                                         paths    worst (ps)   levels       SLVT
============================================  =======  ===========  ===========  ===========
shared registers to column                    77       35.3         24.2         65.0%
column to minimum tree                        48       35.5         24.3         71.4%
column to column                              74       35.8         24.3         59.1%
port ``fin_tvalid`` to motion                 1        49.2         3.0          75.0%
============================================  =======  ===========  ===========  ===========

The classes are those of the low-power build, with a few ps more slack. The
shared registers of the reference row stand 25 um south of the inner corner,
between the hub and the array, and the broadcast's buffer trees reach the
columns within the same levels as in the low-power build.

Not checked
-----------

The compact build's bench and mutants are those of the low-power build's RTL;
CI runs them once, for the low-power build. The memories' power and timing
rest on their typical-only models, so power and IR figures are estimates.
