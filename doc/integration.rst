Integration notes
=================

These notes give what you need to place one ``ime`` engine in the encoder and
to feed it: the products and their figures, outline and pins, supplies, clocks
and resets, the port budgets, the block order that the encoder must code, the
streams, the ring, test access, the hold margin, the views and the known
weaknesses. Each table names the run that its figures come from, and so does
each figure in the text. The compact build's outline and pins have sections of
their own. Figures that rest on the memories' typical-only models (power, IR
drop, timing through the memories) are estimates.

Builds
------

Since release 1.9 a slot is ordered with the reset revision of one of four
products. A reset revision is its product's grid revision of release 1.8 with
the ring node, the commit side of the register file and the configuration
crossing edited by a small ECO on the routed layout, which mends what a reset
of one clock domain does (:doc:`plan`, section Reset-crossing revisions, and
section Clocks and resets below). Its outline, pins, abstract and the place of
every cell of the grid revision stay; 68 to 70 cells are added (in release
1.9, 46 to 48), 4 or 5 removed, and cells with ample setup slack take a
slower threshold voltage of the same footprint. From release 1.11 a second ECO
puts one buffer between the ``test_mode`` port and its loads (:doc:`views`,
section Views of release 1.11). A chip that has closed with a grid revision takes its
reset revision as a late change of the block: a new netlist, GDS, DEF and
SPEF, and new timing models. The grid revision of release 1.8 is a metal-only
change of the product of release 1.7 (:doc:`plan`, section Grid revisions).
Unless a section says otherwise, what follows holds for a product and its
revisions alike, and each figure is the reset revision's.

============================  ===========================  ============================
product                       reset revision (ordered)     sign-off configuration
============================  ===========================  ============================
1.1 isolation revision        ``ime_iso_reset``            ``signoff/ime_iso_reset.toml``
grade isolation revision      ``ime_fast_iso_reset``       ``signoff/ime_fast_iso_reset.toml``
low-power build               ``ime_lp_reset``             ``signoff/ime_lp_reset.toml``
compact build                 ``ime_compact_reset``        ``signoff/ime_compact_reset.toml``
============================  ===========================  ============================

The block comes in four products. Three stand on 1.0's outline with 1.0's
pins and drop into the same engine slot; the compact build stands on an L of
its own, 15.5% smaller, with the same pins on the same edges in the same
order. Choose by slot and clock:

* A slot of 1.0's size at 889 ps: the isolation revision of the 1.125 GHz
  grade.
* A slot of 1.0's size at 941 ps: the low-power build. It has the function,
  cycle counts, ports and timing budgets of release 1.1 and draws 30% less
  standard-cell power at full load, so eight engines save about 62 mW.
* A chip that has already closed with release 1.1 or with the grade: the
  isolation revision of that product (below).
* A new slot at 941 ps: the compact build, the low-power build's RTL on a
  207.360 x 138.240 um L. Eight engines take 33,510 um2 less of the chip
  (4,189 um2 of L each) at the same power.

All four products meet the requirement that every idle SAD column and rate
unit stops toggling: no logic cell of an idle column or rate unit switches in
their merge-only and idle windows (runs R06 and R07). Release 1.1 and the grade do not
meet it. Their columns' shared rate terms and group start move the logic of
idle columns in merge-only mode, where 8 to 11 logic cells of each idle SAD
column and 156 to 242 of each idle rate unit switch (runs L02, L04 and I01).
They are therefore no longer ordered, and stay buildable as the revisions'
starts.

At the boundary the first three products differ only in timing. Outline, pin
shapes, pin order and supply straps are equal, so any of them drops into the
same place: sign-off's ``frozen`` check holds each to the routed layout of 1.0
or of its start, and ``make iso-lef-compare``, ``make fast-iso-lef-compare``
and ``make lp-lef-compare`` find their abstracts equal to 1.1's in outline and
every pin shape. The port budgets are the same number of ps in all three, so
your neighbours' timing does not change. Each product has its own timing
models, parasitics and netlists, which carry its own clock insertion delay
and checks (:doc:`views`). The grade's revision uses the constraints in
``constraints/fast``; the others those of 1.0 and 1.1. You may also run the
faster grade's revision at 941 ps, since a longer period only adds setup
slack and hold does not depend on the period, but it is signed off at 889 ps
only.

The low-power build differs inside the SAD array only (:doc:`microarchitecture`):
its results are bit-exact to 1.1's in every cycle at the ports, and its idle
and merge-only power stay within their limits (:doc:`power`).

A chip that has closed with 1.1 or the grade takes its revision as a late
change of the block. Outline, pins, the abstract, the clock tree and the place
of every cell of the start stay. The ECO stage puts 3,740 cells (1.1) or
3,917 cells (grade) in free sites, isolation gates and their copies of the
columns' shared logic and enable (run I10), and takes cells on the changed
paths and cells with ample setup slack to another threshold voltage of the
same footprint. Against the start before fill, sign-off's ``frozen`` check
counts 3,780 and 3,883 cells added, fill included, and 7,273 and 10,339
placed cells on another threshold voltage, none moved or removed (run R06).
What changes for you is the content of the views: a new netlist, new timing
models and parasitics, a new GDS. The ports' function and cycle counts are
those of the start, setup and hold at the ports keep their budgets, and every
own and sign-off check of the start holds. Read the new timing models into
your top-level timing and rerun it; the clock insertion delay is that of the
start, since the tree did not change.

Targets and results
-------------------

The ordered products of release 1.11 are the reset revisions. The first
table gives the figures of the reset revisions that the reset ECO and the port
buffer change or that run R15 measured anew, ``make signoff`` from a clean
clone of 2901e13. Every other figure of the second
table, that of the grid revisions in run R09, holds for the reset revisions as
well, since outline, pins, abstract, grid and the place of every cell stay.

.. list-table::
   :header-rows: 1

   * - item
     - requirement
     - 1.1 revision (``ime_iso_reset``)
     - grade revision (``ime_fast_iso_reset``)
     - low-power build (``ime_lp_reset``)
     - compact build (``ime_compact_reset``)
   * - sign-off
     - SIGNOFF PASS, and every own check passed
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack at SS
     - the product's period, 28 ps uncertainty, 5% derate
     - +12.2 ps (func), +484 ps (shift)
     - +12.9 ps (func), +496 ps (shift)
     - +15.1 ps (func), +519 ps (shift)
     - +15.2 ps (func), +514 ps (shift)
   * - hold slack at FF
     - 8 ps uncertainty, goal of at least +10 ps in both modes
     - +10.71 ps
     - +12.62 ps
     - +13.75 ps
     - +11.32 ps
   * - frozen against the grid revision
     - ports, pins, pin order, outline
     - held; 69 cells added (68 by the reset ECO, the port buffer), 4
       removed, 1,107 on another threshold voltage, none moved, 104 nets
       rerouted by the reset ECO and 2 by the port buffer's
     - held; 71, 4, 1,461, none, 107 and 2
     - held; 70, 5, 3,218, none, 109 and 2
     - held; 77, 5, 3,161, none, 117 and 2
   * - static IR drop, worst rail
     - the block's own share at most 2.0%
     - 1.42%
     - 1.48%
     - 1.42%
     - 1.37%
   * - standard-cell power, full load, idle, merge-only
     - the product's bound; idle at most 15%, merge-only at most 35% of full
       load, and below the start's for a revision
     - 25.27 mW; 1.9012 mW (7.52%, start 1.9050 mW); 2.1901 mW (8.67%, start
       2.1954 mW)
     - 27.07 mW; 1.7236 mW (6.37%, start 1.7324 mW); 2.0282 mW (7.49%, start
       2.0403 mW)
     - 17.71 mW; 1.6316 mW (9.21%); 1.9181 mW (10.83%)
     - 17.66 mW; 1.6018 mW (9.07%); 1.8953 mW (10.73%)
   * - SLVT share, clock gating
     - at most 32%; at least 92%
     - 6.84%; 95.45%
     - 8.25%; 95.45%
     - 9.09%; 92.96%
     - 7.68%; 92.96%
   * - scan chains
     - 8, every scan flop on one
     - 8, 1,444 or 1,445 and 395 flops, shift their full length
     - 8, the same
     - 8, 913 and 395 flops, shift their full length
     - 8, 913 and 395 flops, shift their full length
   * - function
     - bit-exact to the model; resets as the specification says
     - 12 runs of the main bench and the reset bench's six, which also pass
       in make ci; coverage of lines and branches 100% and 99.79%, mutants 29
       of 30 and 20 of 20; under the release bars, which leave the reset
       bench out, 99.82% and 99.58%, 28 of 30 (R12, R13)
     - the same
     - the same
     - the same

The second table holds the grid revisions of release 1.8 against the targets
of the requirements, with the check that measured it. Every figure comes from
the release run R09 unless the cell names another run. The figures that
depend on the netlist alone (size, SLVT share, clock gating, function) are the
1.7 products', since their netlists are equal.

.. list-table::
   :header-rows: 1

   * - item
     - requirement
     - 1.1 revision (``ime_iso_grid``)
     - grade revision (``ime_fast_iso_grid``)
     - low-power build (``ime_lp_grid``)
     - compact build (``ime_compact_grid``)
     - checked by
   * - core clock at SS (0.63 V, 100 C)
     - 941 ps, 889 ps for the grade
     - 941 ps (1.0627 GHz)
     - 889 ps (1.1249 GHz)
     - 941 ps (1.0627 GHz)
     - 941 ps (1.0627 GHz)
     - the constraints
   * - setup slack at SS
     - the product's period, 28 ps uncertainty, 5% derate
     - +18.1 ps (func), +484 ps (shift)
     - +15.9 ps (func), +496 ps (shift)
     - +21.2 ps (func), +519 ps (shift)
     - +35.7 ps (func), +521 ps (shift)
     - sign-off ``slack``
   * - hold slack at FF
     - 8 ps uncertainty, goal of at least +10 ps in both modes
     - +10.7 ps (func and shift)
     - +12.6 ps (func and shift)
     - +13.7 ps (func and shift)
     - +12.2 ps (func and shift)
     - sign-off ``slack``, ``goals``
   * - frozen
     - netlist, base layers (every cell and fill cell in its place), ports,
       pins, pin order, outline and clock tree against the 1.7 product's
       final DEF
     - 0 changes, 141 nets rerouted
     - 0 changes, 148 nets rerouted
     - 0 changes, 143 nets rerouted
     - 0 changes, 70 nets rerouted
     - sign-off ``frozen``
   * - configuration clock
     - 200 MHz, asynchronous
     - met, every crossing a two-flop synchronizer or a qualified copy
     - met, the same crossings
     - met, the same crossings
     - met, the same crossings
     - sign-off ``slack``, ``crossings``
   * - throughput
     - at most 2,176 cycles a block (mean over a 240-block row)
     - 2,148.1 (2.021 us a block)
     - 2,148.1 (1.910 us a block)
     - 2,148.1 (2.021 us a block)
     - 2,148.1 (2.021 us a block)
     - sign-off goal ``block_cycles``
   * - size
     - about 50,000 cells (ceiling 150,000 at synthesis)
     - 46,831 synthesized, 56,036 placed
     - 47,939 synthesized, 59,535 placed
     - 46,671 synthesized, 55,500 placed
     - 46,671 synthesized, 54,856 placed
     - sign-off ``size``, ``placement``
   * - SAD columns
     - 16 to 20
     - 16 (run P01)
     - 16 (run P01)
     - 16 (run P01)
     - 16 (run P01)
     - first synthesis
   * - SLVT share
     - at most 32% of cells
     - 8.61%
     - 10.58%
     - 14.90%
     - 13.45%
     - ``scripts/vt_share.py``
   * - static IR drop
     - at most 3% per rail for the chip, the levels' drops added; the block's
       own share at most 2.0%
     - 1.42% VDD, 1.02% VSS, leaving 1.58% and 1.98% to the chip
     - 1.48% VDD, 1.07% VSS, leaving 1.52% and 1.93%
     - 1.42% VDD, 1.02% VSS, leaving 1.58% and 1.98%
     - 1.37% VDD, 1.20% VSS, leaving 1.63% and 1.80%
     - sign-off ``ir`` and goal ``ir_drop_pct``, with M8 straps every 21.6
       um (section Supplies and IR drop)
   * - standard-cell power at full load
     - the product's bound: 1% over the start's figure of run R05 for a
       revision
     - 25.32 mW (bound 25.84 mW)
     - 27.14 mW (bound 27.72 mW)
     - 17.87 mW (bound 23.0 mW)
     - 17.83 mW (bound 18.25 mW)
     - ``scripts/power_ratio.py`` on sign-off ``power``
   * - idle standard-cell power
     - at most 15% of full load, and for a revision below the start's
     - 7.52% (1.9031 mW, start 1.9050 mW)
     - 6.37% (1.7287 mW, start 1.7324 mW)
     - 9.30% (1.6622 mW)
     - 9.15% (1.6313 mW)
     - ``scripts/power_ratio.py``
   * - merge-only standard-cell power
     - at most 35% of full load, and for a revision below the start's
     - 8.66% (2.1920 mW, start 2.1954 mW)
     - 7.49% (2.0336 mW, start 2.0403 mW)
     - 10.90% (1.9475 mW)
     - 10.79% (1.9244 mW)
     - ``scripts/power_ratio.py``
   * - idle SAD columns and rate units still
     - no toggling in merge-only mode and at idle
     - no logic cell of an idle column or rate unit switches
     - the same
     - the same
     - the same
     - ``make iso-grid-power-breakdowns`` (and the other prefixes); the
       probed bench on the products (run R08)
   * - power at full load (estimate)
     - none
     - 79.15 mW
     - 82.67 mW
     - 71.70 mW
     - 71.65 mW
     - sign-off ``power``
   * - clock gating
     - at least 92% of flops behind gates
     - 95.53%
     - 95.53%
     - 93.08%
     - 93.08%
     - ``scripts/gating_share.py``
   * - outline
     - L, 1.5:1, notch 40% x 45%, frozen at the RTL freeze. Compact build:
       L at most 85% of 1.0's, notch at least 1.0's.
     - 222.048 x 147.960 um, notch from (133.056, 81.540), L 26,943.4 um2
     - the same
     - the same
     - 207.360 x 138.240 um, notch from (118.368, 71.820), L 22,754.6 um2,
       84.45% of 1.0's
     - floorplan check, sign-off goal ``die_area_um2``
   * - pins, notch keep-out, layers
     - the plan's edges, nothing in the notch, M1 to M7
     - all held, abstract equal to 1.1's
     - all held, abstract equal to 1.1's
     - all held, abstract equal to 1.1's
     - all held, every pin on 1.1's edge and at its place in the order
     - floorplan check, ``make iso-lef-compare``, ``make
       fast-iso-lef-compare``, ``make lp-lef-compare``, ``make
       compact-lef-check``
   * - modes
     - functional and scan shift at 100 MHz, 8 chains
     - both timed, 8 chains shift
     - both timed, 8 chains shift
     - both timed, 8 chains shift
     - both timed, 8 chains shift
     - sign-off, scan shift simulation
   * - DRC, LVS, routing
     - clean
     - 0 markers beyond a stock block, LVS clean, 0 router violations
     - the same
     - the same
     - the same
     - sign-off ``drc``, ``lvs``, ``routing``
   * - function
     - bit-exact to the model
     - 12 bench runs pass on the patched RTL and both netlists, 100% of
       lines and 99.8% of branches covered, mutants 29 of 30 and 20 of 20
     - the same, with the bench clocked at 889 ps
     - the same bench on the low-power patch and its netlists, 100% and
       99.8%, mutants 29 of 30 and 20 of 20
     - the same bench on the low-power patch and the build's netlists, 100%
       and 99.8%, mutants 29 of 30 and 20 of 20
     - sign-off ``bench``, ``coverage``, ``mutants``, ``gatesim``
   * - hand-off views
     - GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC
     - written from the signed-off database and read back, in
       ``build/iso_grid/views``, with the outline DEF and the models of both
       modes; netlist and abstract equal to the 1.7 product's; in the test
       top level 567 of 567 pins reached, 131 of 131 ``ref_`` nets through
       the channel, 0 DRC violations, 42 of 42 supply pins joined
     - the same, in ``build/fast_iso_grid/views``
     - the same, in ``build/lp_grid/views``
     - the same, in ``build/compact_grid/views``, with an abstract of its own
       (38 of 38 supply pins joined), except one read-back: the shift model
       at SS gives three early delays from ``rst_n`` 1.03 to 1.12 ps above
       the netlist's, where 1 ps is allowed
     - ``make iso-grid-views`` (and the other prefixes), ``make
       iso-grid-lef-check``, ``make iso-grid-netlist-check``

Outline
-------

The block is an L: a rectangle of ``W x H`` whose north-east corner is left to
the reference cache's SRAMs. Nothing of the block lies in the notch, on any
layer, and no metal of the block reaches past its outline. The cache's macros
may abut the notch's vertical edge, which has no pins, but must stay clear of
the routing channel in front of the ``ref_`` pins on its horizontal edge. The
origin is the south-west corner.

=========================  =========================================================
item                       value
=========================  =========================================================
width ``W``                222.048 um
height ``H``               147.960 um
inner corner of the notch  (133.056, 81.540) um
notch                      x from 133.056 to 222.048 um, y from 81.540 to 147.960 um
bounding box               32,854.2 um2
area of the L              26,943.4 um2
=========================  =========================================================

The standard-cell rows stop one row (0.27 um) inside the south and north
edges. The abstract's ``SIZE`` is the bounding box; the L is given by its
obstructions and, as a polygonal die area, by ``ime_outline.def``. The views
notes say how each kind of tool places memories in the notch (:doc:`views`,
section Outline).

The 131 ``ref_`` pins leave the block northwards on ``M5``, 0.240 um apart,
and must turn onto a horizontal layer to leave the notch. Keep a channel of
7.56 um in front of them, across the notch's full width and free of
memories on every layer up to ``M7``:

============================================  =========================
item                                          value
============================================  =========================
``ref_`` pins on the notch edge               131, on ``M5``
horizontal tracks on ``M4`` and ``M6``        20.83 and 15.62 per um,
                                              36.46 a um in all
share of the tracks used                      50%, because each wire
                                              ends in a via at its turn
height needed                                 131 / (0.5 x 36.46) =
                                              7.19 um
channel, on the 0.54 um row-pair step         7.56 um, y from 81.540 to
                                              89.100 um (compact build:
                                              from 71.820 to 79.380 um)
============================================  =========================

The routing test of the views (:doc:`views`, section Routing test) places two
of the kit's memories exactly on the channel's north edge, with what their own
abstract blocks (``M1`` to ``M4``), and shows every one of the 131 ``ref_``
nets routed through the channel with no wire north of it (run A02 and the
release run R09). The kit's memories leave ``M5`` to ``M7`` open over them, so
the test does not show that the wires fit if your cache blocks every layer up
to ``M7``.

Pins
----

Every signal pin ends on the outline. West pins are on M4, south and notch
pins on M5. Offsets are the pin centres, along the edge from the origin (y for
the west edge, x for the south edge and the notch's horizontal edge).

=================================================  ======  =====  ====================
pins                                               edge    layer  offset (um)
=================================================  ======  =====  ====================
``col_tdata``, ``col_tvalid``, ``col_tready``,      west    M4     46.380 to 55.116
``col_tlast``
``cur_tdata``, ``cur_tlast``, ``cur_tready``,       west    M4     91.212 to 103.692
``cur_tvalid``
``cfg_clk``, ``cfg_rst_n``, ``rst_n``,              west    M4     117.612 to 118.860
``test_mode``, ``scan_out[7:0]``, ``scan_en``,
``clk``
``scan_in[7:0]``                                    west    M4     127.020 to 128.076
``ring_in_*``, ``ring_out_*``                       west    M4     130.764 to 132.396
``fin_*``                                           south   M5     4.044 to 57.420
``res_*``                                           south   M5     68.268 to 153.804
``ref_tlast``, ``ref_tready``, ``ref_tvalid``,      notch   M5     135.084 to 166.284,
``ref_tdata``                                                      0.24 um apart
=================================================  ======  =====  ====================

The ``ref_`` pins start at the notch's inner corner and run east along its
horizontal edge, so the reference cache drives them across the notch edge. The
eastern window bank stands against the notch's vertical edge, which therefore
has no pins.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's supply pins: vertical M7 straps of 0.544 um
at a 10.8 um pitch over the whole L. The block routes signals on M1 to M7; M8
and M9 are yours. The static drop was judged with the block fed where
horizontal M8 straps of the chip grid cross the M7 pins, with those points
held at the ideal supply. The straps are assumed 21.6 um apart for each net,
``VDD`` at y = 5.4 um + k x 21.6 um and ``VSS`` at y = 16.2 um + k x 21.6 um.

=====================================  =============================
item                                   value
=====================================  =============================
full-load power, workload, TT          79.4 mW, of which memories 53.8 mW (estimate)
supply current at 0.7 V, full load     113 mA (71 mA with the requirements' 24 mW
                                       for the memories)
=====================================  =============================

:doc:`power` gives the three loads.

The limit of 3% on each rail holds for the chip as a whole, and the drops of
the levels add. The block's own drop, from the feed points to its cells and
memories, is held to 2.0% on each rail by a goal in each grid revision's
sign-off configuration, which leaves 1.0% (7 mV) to your M8 and M9 grid,
bumps and package on the way to the feed points:

=================  ====  ===========  ================  ===============  ================
product            rail  block share  left to the chip  worst point      1.7 product's
                                      (M8, M9, bumps)                    share
=================  ====  ===========  ================  ===============  ================
1.1 revision       VDD   1.42%        1.58%             right file       2.43%
                   VSS   1.02%        1.98%             right file       2.11%
grade revision     VDD   1.48%        1.52%             right file       2.54%
                   VSS   1.07%        1.93%             left file        2.21%
low-power build    VDD   1.42%        1.58%             right file       2.43%
                   VSS   1.02%        1.98%             right file       2.11%
compact build      VDD   1.37%        1.63%             lower file       2.34%
                   VSS   1.20%        1.80%             upper file       2.18%
=================  ====  ===========  ================  ===============  ================

The worst point on every rail is one of the current store's two register
files, and what is left to the chip is 3% less the block's share. The shares
come from sign-off's IR check in the release run R09, and those of the 1.7
products from run R08. Like sign-off's, these figures are estimates,
since the memories' currents rest on their typical-only models. The straps
over the register files took their connection from 7 to 9 mV down to 2 to 4
mV. What is left at the worst point is mostly the drop along the M7 straps
between the feed points (:doc:`plan`, section Grid revisions, and run D02).

Feeds of the supply
~~~~~~~~~~~~~~~~~~~

The block's share holds only if your grid feeds its M7 pins as the check
assumed. Keep this rule:

* Run horizontal M8 straps of each net every 21.6 um over the whole block,
  each crossing every M7 pin of its net with a via.
* Place the block so that your straps lie at the assumed offsets from its
  origin (``VDD`` at y = 5.4 um + k x 21.6 um, ``VSS`` at y = 16.2 um + k x
  21.6 um), or shifted from them by 5.4 or 10.8 um. All three were checked and
  stay within 1.5% (below). So eight engines land on one chip grid when each
  block's origin sits at the same y modulo 21.6 um, or at y modulo 21.6 um of
  0, 5.4 or 10.8 um.
* Do not thin the straps over the block. With every other strap of each net
  left out, the drop depends on whether a strap still crosses the current
  store's register files. With the first of each pair kept (``VDD`` at y =
  5.4 um + k x 43.2 um, ``VSS`` at 16.2 um + k x 43.2 um) it reads 3.0 to
  3.8% on ``VDD``, over the chip's whole 3%, and 2.0 to 2.6% on ``VSS``. With
  the second kept (27.0 and 37.8 um + k x 43.2 um) it reads 1.8 to 1.9% on
  ``VDD`` and 1.6 to 2.7% on ``VSS``, the compact build's over 2.0%.

Each figure below is sign-off's IR check alone (``--only ir``) on a grid
revision's final layout with the feed points moved or thinned, one run each
(``make ir-feeds``, run K01). The layouts are byte for byte those of run R09.
They are estimates like the shares above, and the worst point stays at a
register file in all but four runs with the second strap of each pair kept,
where it is the collocated motion memory or a clock buffer.

=================  ====  ==========  ============  ============  ==============  ==============
product            rail  as assumed  shifted       shifted       every other     every other
                         (R09)       5.4 um        10.8 um       strap, first    strap, second
=================  ====  ==========  ============  ============  ==============  ==============
1.1 revision       VDD   1.42%       1.41%         1.33%         3.61%           1.78%
                   VSS   1.02%       1.00%         1.19%         2.04%           1.60%
grade revision     VDD   1.48%       1.48%         1.40%         3.78%           1.87%
                   VSS   1.07%       1.05%         1.24%         2.13%           1.65%
low-power build    VDD   1.42%       1.41%         1.34%         3.61%           1.81%
                   VSS   1.02%       1.00%         1.19%         2.04%           1.59%
compact build      VDD   1.37%       1.43%         1.41%         3.00%           1.88%
                   VSS   1.20%       1.21%         1.15%         2.63%           2.68%
=================  ====  ==========  ============  ============  ==============  ==============

Compact build
-------------

The compact build is an L of its own, with the notch of 1.0's size at its
north-east corner. Its pins are 1.0's, each on the same edge and in the same
place of the edge's order, so that your wiring to the slot keeps its order
and does not cross; ``make compact-lef-check`` finds every signal pin of its
abstract on the edge and at the place in the order of 1.1's abstract.

=========================  =========================================================
item                       value
=========================  =========================================================
width ``W``                207.360 um
height ``H``               138.240 um
inner corner of the notch  (118.368, 71.820) um
notch                      x from 118.368 to 207.360 um, y from 71.820 to 138.240 um
bounding box               28,665.4 um2
area of the L              22,754.6 um2
=========================  =========================================================

=================================================  ======  =====  ====================
pins                                               edge    layer  offset (um)
=================================================  ======  =====  ====================
``col_tdata``, ``col_tvalid``, ``col_tready``,      west    M4     4.044 to 14.028
``col_tlast``
``cur_tdata``, ``cur_tlast``, ``cur_tready``,       west    M4     82.284 to 98.700
``cur_tvalid``
``cfg_clk``, ``cfg_rst_n``, ``rst_n``,              west    M4     108.300 to 109.548
``test_mode``, ``scan_out[7:0]``, ``scan_en``,
``clk``
``scan_in[7:0]``                                    west    M4     117.900 to 118.572
``ring_in_*``, ``ring_out_*``                       west    M4     121.260 to 122.892
``fin_*``                                           south   M5     4.044 to 53.772
``res_*``                                           south   M5     63.852 to 143.436
``ref_tlast``, ``ref_tready``, ``ref_tvalid``,      notch   M5     120.396 to 151.596,
``ref_tdata``                                                      0.24 um apart
=================================================  ======  =====  ====================

Within each group the pins keep 1.0's order and stand at least 0.096 um
apart; the abstract (``build/compact/views/ime.lef``) gives every pin's shape.
The supply pins are vertical M7 straps of 0.544 um at a 10.8 um pitch over the
whole L, as in 1.0; the static drop was judged with feed points where M8
straps 21.6 um apart for each net cross them (the grid revision's 1.37% on
``VDD`` and 1.20% on ``VSS``, run R09). The compact build has its own timing models and
parasitics; its clock tree's insertion delay and port timing are in them.

Clocks and resets
-----------------

``clk`` is the core clock (941 ps at SS, 0.63 V, 100 C); ``cfg_clk`` is the
configuration clock at 5 ns, asynchronous to it. Both enter on the west edge.
The core tree's insertion delay is 250 to 316 ps at SS (mean 282 ps) and 151
to 194 ps at FF (mean 171 ps) by the router's extraction.

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer; the ring node's byte path is released through
one of a single stage, at the first ``cfg_clk`` edge after ``cfg_rst_n`` rises.
Either reset may be asserted for one cycle of its clock. The table gives the
reset revisions of release 1.10; the products of 1.9, 1.8 and earlier differ
as the second table says.

=====================  ============================================================
reset alone            effect
=====================  ============================================================
``rst_n``              Clears the block pipeline, every stream position, the window
                       fill, the motion stores' pointers, the result register, the
                       protocol error flags and the block counter, and, where no
                       commit is pending, the active configuration. Every
                       ``tready`` falls as the reset is asserted. A commit pending
                       at the reset is answered exactly once, by the copy taken
                       before it or by one after it, with no new commit, however
                       long the reset; otherwise the engine waits for a commit.
                       The picture of a kept copy runs with the committed set,
                       whatever the ring side writes once it has ended the
                       handshake. Your senders on ``clk`` must start a new packet
                       after it.
``cfg_rst_n``          Clears the ring node, the commit request and the
                       write-refused flag, but not the shadow registers. While it
                       is low the node takes no packet and passes no byte on, and
                       nothing of a packet that the reset cut leaves the node after
                       the release. A packet whose header reaches the node at the
                       first ``cfg_clk`` edge after the rise is handled. The core
                       keeps its active set and finishes its picture.
=====================  ============================================================

=====================  ============================================================
reset, older release   differs from release 1.10
=====================  ============================================================
``rst_n``, 1.9         A core reset longer than about one ``cfg_clk`` cycle that
                       falls after the core has dropped its acknowledge, before
                       the ring side has seen it fall, loses the commit. A reset
                       that keeps a copy loads the active set again from the
                       shadow registers after it, with any shadow write made once
                       the ring side ended the handshake during the reset. The
                       reset ECO's registers are on no scan chain.
``rst_n``, 1.8         A core reset that falls after the ring side has seen the
                       acknowledge, and before it has seen it fall, loses the
                       commit: ``COMMIT`` reads 0, ``STATUS`` configured 0, and the
                       engine waits for a commit that your software thinks done.
``cfg_rst_n``, 1.8     The node takes and answers packets while the reset is low,
                       and a reset of one cycle lets two bytes of a cut packet leave
                       after the release, which a second node frames as a packet.
=====================  ============================================================

Reset assertion
---------------

The registers behind each reset synchronizer are reset synchronously, so a
falling ``rst_n`` reaches them as data, through the synchronizer's clear and
the reset logic in front of 327 registers, and it forces the four ready
outputs low through logic (:doc:`interface`, section Reset assertion). For a
clean assertion, ``rst_n`` must fall at the block's port inside a window after
a rising edge of ``clk`` at the block's clock pin. It must fall late enough
that no register takes it at that edge, and early enough that every register
takes it at the next edge and every ready is low at your sender before that
edge.

The latest arrival is the smaller of two kinds of figure: the falling-edge
check of the registers, and the arc from ``rst_n`` to each ready output
against the port's output budget, counted from the reference register's late
clock arrival as the constraints count it. The earliest arrival is the hold
side of the same paths, the later of SS and FF.

===============  ============  ==============  ==============  ==============  ==============  ======  ==========  ========
product          falling-edge  ``ref_tready``  ``cur_tready``  ``col_tready``  ``fin_tready``  latest  left after  earliest
                 check                                                                                 insertion
===============  ============  ==============  ==============  ==============  ==============  ======  ==========  ========
1.1 revision     278.0         349.4           319.0           300.2           316.0           278.0   -21.2       127.0
grade revision   195.1         272.7           234.3           252.7           233.0           195.1   -100.9      75.0
low-power build  445.5         390.5           360.8           457.3           315.8           315.8   25.2        121.4
compact build    352.7         356.3           318.7           351.1           267.9           267.9   3.3         76.0
===============  ============  ==============  ==============  ==============  ==============  ======  ==========  ========

The figures are ps after the edge at the clock pin at SS, except the grade's
earliest arrival, which binds at FF (53.4 ps at SS). They come from
``make views-reset-assertion`` (``make iso-reset-views-reset-assertion`` and so
on) on the reset revisions' views in run R15:
the netlist, each corner's SPEF and the standalone functional constraints,
with the 5% derates, 28 ps of setup and 8 ps of hold uncertainty, no driver on
``rst_n`` and 10 fF on each output. Count your driver, wire and any further
uncertainty into your own arrival.

"Left after insertion" is the latest arrival less the late insertion delay
of the model's clock pin at SS with an ideal edge (299.2, 296.0, 290.6
and 264.6 ps). It is what a reset register of yours that is
balanced with the block's registers has for its clock-to-output delay and its
wire, and the kit's flops alone take about 70 ps or more from clock to output
at SS. No such register meets any product's window. Clock your reset register
from a point of your tree ahead of the block's registers, so that ``rst_n``
reaches the port by the latest arrival with your own uncertainty, and keep it
at or after the earliest arrival at both corners. The window is 151 ps wide in
the 1.1 revision (127.0 to 278.0 ps), 120 ps in the grade revision (75.0 to
195.1 ps), 194 ps in the low-power build (121.4 to 315.8 ps) and 192 ps in
the compact build (76.0 to 267.9 ps). Against release 1.9 (run R10) the
latest arrival came 41, 30, 40 and 49 ps earlier in the four products in
release 1.10 (runs R12 and R13), and the port buffer of 1.11 moved it by
0.5 ps at most (run R15).
The reset edit's leakage recovery took thousands of cells to a slower
threshold voltage, cells on the paths from ``rst_n`` to the registers among
them; no run has separated that cause from the others. The
earliest arrival is set by the hold check of the edit's restart flag in the
1.1 and grade revisions and of its answered flag in the compact build, each
taking the core reset through one gate.

The models carry both sides of the window. Their falling-edge setup check
equals the period less the registers' latest arrival and the 28 ps, to within
1.1 ps, and their falling-edge hold check equals the earliest arrival less the
8 ps. In the 1.1 grid revision's functional models (R09) the hold check is 122.1 ps at SS
and 89.3 ps at FF, where its earliest arrival is 130.1 and 97.2 ps
(:doc:`views`, section Resets). Every reset and grid revision's models carry these
checks, and the read-back compares them with the netlist on each edge.

Time ``rst_n`` from its launching register on ``clk`` with the models and your
own uncertainty, and your timer checks the whole assertion:

- the falling-edge setup check, and the late arcs to the ready outputs into
  your senders' setup, for the latest arrival,
- the falling-edge hold check, and the early arcs to the ready outputs into
  your senders' hold, for the earliest arrival,
- the recovery and removal checks of the rising edge, which place the release
  in a known cycle.

The same holds for ``cfg_rst_n`` on ``cfg_clk``, without ready arcs. Where a
reset port comes from an asynchronous source, cut both of its edges in your
constraints instead, and the interface description gives what the block then
does.

Run A01 read -157 ps for ``rst_n`` to ``ref_tready`` on the 1.1 revision,
timed under the bound of the reset ports, which counts the port's input delay
from the reference register's clock arrival and leaves the clock's insertion
delay out. Timed from the edge at the clock pin, the same arc lets ``rst_n``
fall up to 414.4 ps after it (run R09), and the falling-edge check of the registers
binds before it.

``cfg_rst_n`` reaches 19 registers and two clock gates, and the ring's outputs
only through registers. In every product it must fall
between 29.3 ps (the low-power build at FF) and 4,643 ps (the grade at SS)
after an edge of ``cfg_clk`` at its clock pin, which any register on
``cfg_clk`` gives.

Port budgets and the timing model
---------------------------------

The interface description gives the budgets (section Port budgets): 330 ps on
``ref_``, 470 ps on ``cur_`` and ``col_``, 518 ps on ``fin_``, 376 ps on
``res_`` and 2.5 ns on the ring, each as input and output delay counted from
the mean clock arrival at the block's registers. The port registers sit within
30 ps of that mean at every corner. ``res_tready`` acts on ``res_tvalid`` and
the result register in the cycle it is seen, through logic, so the budget of
``res_tready`` covers that logic.

The Liberty models (``ime_SS.lib``, ``ime_FF.lib``) were extracted from the
routed block with its parasitics, one corner a session. Their setup and hold
arcs hold the derated paths inside the block, and their clock-to-output arcs
carry none, so you apply the 5% derates to the model's delays as to your own
cells. The clock pins carry the tree's insertion delay. :doc:`views` gives the
read-back figures of each model against the block's own timing.

Hold margin
-----------

Each ordered product carries hold slack at FF beyond its 8 ps hold
uncertainty, by sign-off's extraction of the block alone. That slack is all
that a flat run of your chip may take from the block's hold paths, so each
product's allowance is its worst hold slack at FF over both modes:

=====================  ======================  ===========================
product                worst hold at FF,       allowance for a flat run
                       func and shift
=====================  ======================  ===========================
1.1 revision           +10.709 ps              10.7 ps
grade revision         +12.616 ps              12.6 ps
low-power build        +13.746 ps              13.7 ps
compact build          +11.319 ps              11.3 ps
=====================  ======================  ===========================

The slacks are those of the reset revisions in run R15, equal to those of
the release runs R12 and R13. In release 1.9 (run R10) they were +10.348 ps in the 1.1 revision
and +11.811 ps in the compact build, the others the same.
Each allowance assumes what sign-off assumed: the hold check at the same
rising edge of ``clk`` (or ``cfg_clk``) that launches the data, the block's
8 ps hold uncertainty, the 5% early and late derates on cells and wires (10%
on the memories, which have a typical view only), the FF corner with minimum
RC, and an edge at the clock pin at least as fast as that of a BUFx4 driving
it. Whatever your flat run reads beyond these, for example a slower edge from
your tree at the block's clock pin, a larger uncertainty or derate, or the
coupling of your wires over the block, comes out of the allowance. No run of
this project has measured how much a flat run of the chip takes.

The worst ends are scan inputs of flops that hang on the same clock leaf as
the flop that feeds them, so their slack depends on the block's own leaf
wires and on the edge that reaches the block's clock pin, which is yours. The
hold ECO of release 1.1 put 640 delay cells and buffers in front of 595 scan
inputs, 26 register inputs behind input ports, 13 gate inputs and 4 memory
data pins (runs E01 to E04). The hold repairs of the products aim on the
router's extraction, which reads the memories' pins up to 6.6 ps more kindly
than sign-off does (:doc:`views`, section Aim of the hold repair). The
routing stages of the grade, the low-power build and the compact build repair
hold once more on the detailed wires, at the cost of 2,738, 2,065 and 1,776
delay cells and buffers (run R05).

Block order and streams
-----------------------

The engine assumes 32x32 coding tree blocks and takes the four 16x16 blocks of
each in z-order (north-west, north-east, south-west, south-east), tree blocks
in raster order, skipping blocks outside the picture (specification, section
Block order and picture flow). The encoder must code pictures with 32x32 coding
tree blocks, which a 3840x2160 stream at level 5 or higher allows. Every
stream that carries blocks follows this order:

==========  ================================================================
stream      order and framing
==========  ================================================================
``cur_``    16 rows a block, blocks in block order; ``cur_tlast`` on row 15
``col_``    one entry a block in block order; ``col_tlast`` on the last
            entry of each row of tree blocks
``fin_``    one write-back a block in block order, after its result;
            ``fin_tlast`` on the picture's last block
``res_``    one result a block in block order; ``res_tlast`` on the
            picture's last block
``ref_``    per row of tree blocks, word columns -3 to ``W + 2`` of 128 rows,
            in that order; the stream runs on across rows and pictures
==========  ================================================================

``col_`` must run independently of ``cur_``, at least six entries ahead of
the oldest block whose result has not been taken (interface description,
section Collocated motion). A DMA that sends each collocated entry with its
block's rows stalls at the two-block current store and hangs the engine. Send
each block's write-back promptly after its result: the next block's first
window read follows it within 8 cycles.

Register ring
-------------

The ring runs on ``cfg_clk`` with 8-bit bytes and a valid, in and out on the
west edge. Packets are three bytes in three consecutive cycles: a header (bit 7
reply, bit 6 write, bits 5:0 hop count), the register address and the data.
Each node takes a packet whose hop count is zero and forwards the others with
the count reduced, and forwards replies unchanged; the interface description
gives the registers and the rules (section Register ring). Write a picture's
configuration to the shadow registers, then write 1 to ``COMMIT``; every
picture needs its own commit.

Give every node of a ring the same ``cfg_rst_n``. A node reset alone while a
packet passes it drops the packet's bytes that have not yet left it, so a node
downstream that is not reset receives the packet without its end and frames
the next packets wrongly until its own reset with an idle cycle.

Test
----

Full scan on eight chains, seven on ``clk`` and one on ``cfg_clk``. Shift at
100 MHz with ``scan_en`` and ``test_mode`` at 1; ``test_mode`` bypasses both
reset synchronizers, so that the tester drives the resets directly. The scan
flops have an inverted output, so a chain of odd length inverts the stream.

======  ===========  ==========================  ==========================
chain   clock        flops, 1.1 and grade          flops, low-power and
                     revisions                     compact builds
======  ===========  ==========================  ==========================
0 to 6  ``clk``      1,444 or 1,445                913
7       ``cfg_clk``  395                           395
======  ===========  ==========================  ==========================

The reset revisions' netlist edit puts its registers on the shortest chains
of their clock domains, in front of a flop on their own clock leaf (the
layouts' scan chain files, ``build/*_reset/final/scan_chains.txt``). The five
reset-synchronizer flops (two stages for each reset, and the byte path's one
stage of ``cfg_rst_n``) have no scan twin and are on no chain.

Views
-----

Each product has its own set of views, written from the final database that
sign-off judged: the GDS, the LEF abstract and the outline DEF, the netlist
with and without supply pins, the Liberty models of both modes at SS and FF,
the SPEF at each corner and standalone constraints of both modes. Each view is
read back with a tool other than the one that wrote it, and the abstract is
routed in a test top level.

==============================  ==============================  ==============================
product                         command                         folder
==============================  ==============================  ==============================
1.1 revision, reset revision    ``make iso-reset-views``        ``build/iso_reset/views/``
grade revision, reset revision  ``make fast-iso-reset-views``   ``build/fast_iso_reset/views/``
low-power, reset revision       ``make lp-reset-views``         ``build/lp_reset/views/``
compact build, reset revision   ``make compact-reset-views``    ``build/compact_reset/views/``
the grid revisions              ``make iso-grid-views`` (and    ``build/iso_grid/views/`` (and
                                the other prefixes)             the others)
the 1.7 products                ``make iso-views`` (and the     ``build/iso/views/`` (and the
                                other prefixes)                 others)
release 1.1                     ``make hold-eco-views``         ``build/eco/views/``
==============================  ==============================  ==============================

``make views-negative`` shows each read-back check failing on a broken copy.
:doc:`views` describes each view and its check, and :doc:`release` the
commands that rebuild them.

From release 1.6 each product's SPEF is written with the extraction that
sign-off times, and the standalone constraints name the reference registers
anew. Up to release 1.5 the SPEF came from the router's own extraction, which
puts more capacitance on short nets, and the Liberty models rest on it.

If you took the 1.10 views
~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract, the outline DEF and the pins stay, and so do every port's
budget, function and cycle counts. Take the new netlists, GDS, DEF, SPEF,
timing models and standalone constraints: each product has one more cell, a
buffer between the ``test_mode`` port and its loads, and the models'
``test_mode`` pin is that buffer's input. Both modes hold ``test_mode``, so no
timed path runs through the buffer. Rerun your top-level timing with the new
models.

If you took the 1.8 views
~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract, the outline DEF and the pins are those of 1.8 (and 1.7), and
the ports keep their budgets. Take the reset revision's netlists, GDS, DEF,
SPEF and timing models, since the ECO adds cells and gives cells with ample
setup slack another threshold voltage. Rerun your top-level timing with the
new models and the new hold allowance (section Hold margin). What changes in
function is what a reset of one domain does (section Clocks and resets): at
power-up hold ``rst_n`` low for at least 16 ``clk`` cycles after
``cfg_rst_n`` falls, give every node of a ring the same ``cfg_rst_n``, and
release ``cfg_rst_n`` from a register on ``cfg_clk`` if your ring master sends
at the first edge after the release.

If you took the 1.7 views
~~~~~~~~~~~~~~~~~~~~~~~~~

The netlists are those of 1.7, and so are the abstract, the outline DEF and
the pins. Take the new GDS, DEF and SPEF of the grid revision, and its timing
models, which carry the rerouted wires and, for both reset ports, the hold
check of the asserting edge and the removal check of the release besides the
setup checks (:doc:`views`, section Resets). Time the assertion of ``rst_n``
as section Reset assertion says, feed the supply as section Feeds of the
supply says, and budget your grid to the block's new IR share and your flat
timing to the hold allowance (section Hold margin). Release 1.7's abstract had
openings of 0.095 to 0.099 um around the pins; 1.8's are 0.072 um, derived
from access along the pin's own layer alone, so take the new abstract too.

If you took the 1.6 views
~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts, the GDS, both netlists, the SPEF and the standalone constraints
of 1.7 are those of 1.6. Take the new abstract, whose obstructions leave each
pin free on its own layer, and the outline DEF, and keep the channel in front
of the ``ref_`` pins free of the cache's memories (section Outline). Take the
functional models again, which now hold the arcs from ``rst_n`` to the four
ready outputs and a check on the reset ports' asserting edge (:doc:`views`,
section Resets), and
the new scan shift models if you time shift with the block as a model.
Budget your supply grid to the block's IR share (section Supplies and IR drop)
and your flat timing to the product's hold allowance (section Hold margin).

If you took the 1.5 views
~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts, the GDS, the LEF abstract and both netlists of 1.6 are those of
1.5. Replace each product's SPEF, both Liberty models and both standalone
constraints files with those of 1.6, and time the chip again at FF for hold.
On the 1.5 views the timer read every product's worst hold slack at FF more
kindly than sign-off does, so a chip that was closed on them may have spent
hold margin that the block does not have. Setup at SS comes out better on the
1.6 views for three of the four products.

====================  ================================  ================================
product               worst setup at SS, func:          worst hold at FF, both modes:
                      1.5 views, sign-off               1.5 views, sign-off
====================  ================================  ================================
1.1 revision          +11.6 ps, +18.1 ps                +13.1 ps, +10.7 ps
grade revision        +11.0 ps, +15.9 ps                +14.0 ps, +12.6 ps
low-power build       +21.7 ps, +21.4 ps                +14.1 ps, +13.7 ps
compact build         +30.2 ps, +35.7 ps                +13.8 ps, +12.2 ps
====================  ================================  ================================

The 1.5 figures come from the views of run R06 with ``ime_func.sdc``, and
sign-off's from the same run. The 1.6 views give sign-off's figures within
0.5 ps (:doc:`views`, section Views of release 1.6). Hold inside the block is
up to 2.4 ps tighter than the 1.5 views showed (1.1 revision), so if your flat
timing left less than that above your own goal at the block's ends, repair
hold at those ends again.

Known weaknesses
----------------

* The memories have typical views only. Timing through them carries a 10%
  derate, and power, IR drop and memory timing are estimates.
* The revisions' idle and merge-only power lies only just below the start's,
  0.0019 and 0.0037 mW at idle (run R09), and only because the ECO took 7,273
  and 10,339 placed cells to another threshold voltage, most of them slower,
  far beyond the paths through the new cells. The stage measures leakage with
  the timer's default pin states, which read the new cells' leakage at about
  half of sign-off's figure in the idle window. Its target keeps 0.009 mW in
  hand for that, an allowance taken from one run (I07).
* The revisions spend setup slack: +18.1 ps against 1.1's +33.9 ps, and
  +15.9 ps against the grade's +23.9 ps (runs R06 and R05). The rebuilt enable
  still reaches the isolation gates about 150 ps after the terms on the rate
  units' longest paths.
* The hold margins over the goal are small, 0.7 ps in the 1.1 revision
  (section Hold margin).
* The isolation patch is proved equal to the frozen RTL through netlists of
  synthesis, since the direct proof stayed undecided, and the proof's
  negative case ends undecided, not different (:doc:`verification`, section
  Isolation revisions).
* Two bits of the vertical bin counts are constant, so 32 of the 816
  isolation gates save nothing. They stay as in the patched RTL.
* One mutant of sign-off's draw survives in each build with isolated columns
  (29 of 30 caught). It only clocks an idle SAD column, which no port shows,
  and the probed bench catches it (``make iso-bench-probe-negative``, ``make
  lp-bench-probe``, run L02). In the RTL of 1.0, 1.1 and the grade two such
  mutants survive, and the probed bench catches both.
* The bound of 8 cycles from a write-back to the next window read is checked
  on the netlists only for blocks that run a full search, from the results
  port. Skipped and merge-only blocks are checked on the RTL
  (:doc:`verification`, section Known gaps).
* The block's share of the IR drop, 1.37 to 1.48% on ``VDD``, holds only
  with your M8 straps at the assumed pitch and offsets (section Feeds of the
  supply). Most of it is the drop along the block's M7 straps between your
  feed points, which no strap inside the block lowers (runs D02 and K01).
* The 2.0% bar is a goal of each grid revision's configuration on the IR
  check's worst figure, since sign-off refuses a second value for
  ``ir_drop_pct`` beside the locked limits' 3%. The IR check itself reports
  its items against 3%.
* The routing test's stand-ins block only ``M1`` to ``M4``, as the kit's
  memory abstract does, so it does not show that the ``ref_`` wires fit in the
  channel under a cache that blocks every layer up to ``M7`` (run A02).
* The models' arcs from ``rst_n`` match the netlist within the read-back's
  1 ps only through the edge of the ``test_mode`` buffer at the gates where
  ``test_mode`` meets the reset, since the model writer and the timer treat
  held inputs apart (:doc:`views`, section Views of release 1.11). The kind
  of buffer was chosen for each product by the read-back's figures; the grade
  revision's, 0.390 ps in run R15, is the closest to the
  bound.
* The grid revisions' plan was reviewed while their first layouts were
  being built, not before the ECO script was written (:doc:`design_review`,
  section Review of the grid revisions).
* ``rst_n`` is asserted through registers that are reset synchronously, so
  its falling edge must arrive inside a window after an edge of ``clk``
  (section Reset assertion). A reset register balanced with the block's
  registers misses it in every product, and
  sign-off times neither side, which only the models check. An
  asynchronous assertion can leave ``res_tvalid`` and ``res_tlast`` undefined
  for one cycle (:doc:`interface`, section Reset assertion).
* The ring node's byte path is released by a reset synchronizer of one stage.
  Sign-off's crossing check takes synchronizers of two stages or more only, so
  the configurations list it as scheme ``other``, which the check takes on its
  reason and does not verify.
* Release 1.11 was judged by ``make signoff`` without the release bars (run
  R15), as the requirements define sign-off; no run applied the release bars
  to it. The 1.10 layouts had them in two runs (R12 and R13), since the
  compact build's first edit stopped at its hold stage in R12.
* Sign-off counts the reset testbench (``[[extra_bench]]``) for coverage and
  mutants, but not under the release bars. In the release runs R12 and R13
  the main bench alone
  covered 99.82% of the lines and 99.58% of the branches (not the restart
  flag's load in reset, ``ime_cfg_sync.sv`` lines 95 and 96), and 28 of 30
  mutants were caught. The second survivor ties the test bypass of the byte
  path's one-stage synchronizer (``u_cfg_live``) high; the reset bench
  catches it, the main bench does not. With the reset bench (run R15) the
  coverage was 100% of lines and 99.79% of branches, and 29 of 30 mutants
  were caught.
* The 1.1 reset revision's idle cell power is 0.0038 mW below its start's
  bound (1.9012 against 1.9050 mW, R15), and rests on the hold stage's
  leakage recovery, which takes SLVT cells to LVT where setup allows. Its
  hold slack is 0.7 ps over the goal. The reset ECO costs setup: +12.2,
  +12.9, +15.1 and +15.2 ps against the grid revisions' +18.1, +15.9,
  +21.2 and +35.7 ps.
* The window for asserting ``rst_n`` (section Reset assertion) lost 30 to
  49 ps at its late end against release 1.9, and no reset register of yours
  that is balanced with the block's registers meets it. The reset edit's
  leakage recovery slowed cells on those paths; no run has separated that
  cause from the others.
* The low-power and compact builds spend SLVT cells on the adder trees behind
  the isolation gates, 14.90% and 13.45% of their cells (run R06, see run S10).
* Keeping the isolation gates as synthesized cost the low-power build 17 ps of
  setup slack (+38.5 to +21.4 ps) and 0.15 mW at full load (run S10).
