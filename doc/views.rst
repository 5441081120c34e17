Hand-off views
==============

The chip integrates ``ime`` as a hardened block. You get it as the views below,
all written from the final routed database of the release, the one that
sign-off judges (fill included). For release 1.1 that is the database of the
hold ECO, and ``make hold-eco-views`` writes its views under
``build/eco/views/``; ``make views`` writes those of release 1.0 under
``build/views/``. Each view is then read back with a tool other than the one
that wrote it. A view counts only once its check has passed. ``make
views-negative`` feeds each check a broken copy of its view and requires the
check to fail on the fault that was put in.

Views
-----

==================  ===========================================================  ======================
file                content                                                      written by
==================  ===========================================================  ======================
``ime.gds``         layout with the kit's cells merged, fill as signed off;      GDS merge (KLayout)
                    the memories stay empty, as the kit has no layout for them
``ime.lef``         abstract: outline, pins, supply straps, obstructions         layout tool, one
                                                                                 session at SS
``ime.v``           netlist with the scan chains, without taps and fill          layout tool
``ime_pg.v``        the same netlist with the supply ports ``VDD`` and ``VSS``   layout tool
                    and every cell's supply pins
``ime_SS.lib``      timing model at SS (0.63 V, 100 C)                           layout tool, SS alone
``ime_FF.lib``      timing model at FF                                           layout tool, FF alone
``ime_SS.spef``     routed parasitics, extracted at SS from the final DEF        OpenROAD's extractor
``ime_FF.spef``     routed parasitics, extracted at FF from the final DEF        OpenROAD's extractor
``ime_func.sdc``    functional constraints, standing alone                       layout tool
``ime_shift.sdc``   scan shift constraints, standing alone                       layout tool
==================  ===========================================================  ======================

Abstract
~~~~~~~~

The kit's technology LEF defines no overlap layer, so the abstract cannot draw
the L as its outline. ``SIZE`` is the bounding box of the L (222.048 x 147.960
um), and the L itself is given by the obstructions.
Every layer from ``V0`` to ``M7`` is blocked over the L alone, as two
rectangles, and nothing is blocked in the notch or on ``M8`` and ``M9``. If
your placer knows a macro only by its ``SIZE``, you must allow the reference
cache's memories to overlap the block's bounding box in the notch.

The signal pins are on ``M4`` on the west edge and on ``M5`` on the south edge
and the notch's horizontal edge. ``VDD`` and ``VSS`` are pins on their ``M7``
straps only, which is where the chip's ``M8`` grid joins them. The rails and
the lower straps of the grid are covered by the obstructions.

Netlists
~~~~~~~~

``ime.v`` is the netlist that the project's scan-shift and four-state
simulations ran on. ``ime_pg.v`` adds the two supply ports and connects each
cell's supply pins to them. The block has one supply, always on, so there is no
power intent beyond those two ports. You need ``ime_pg.v`` wherever the block's
supply pins must appear in a netlist, such as the chip's LVS or a simulation
with supplies. Taps and fill are physical cells only and are left out of both.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads its corner's libraries alone,
because with both corners loaded the fast model would take the slow
clock-to-output times. The session reads the corner's handed-off SPEF, so the
model rests on exactly the parasitics that you get. The constraints are the functional ones without
``set_driving_cell``, as a driving cell would count into every arc of the
model and then again with your own drivers.

The model's checks and arcs count from its clock pins (``clk``, ``cfg_clk``),
and the clock pins carry the tree's insertion delay as clock-tree-path arcs.
The setup and hold arcs of the inputs already hold the derated paths inside
the block, but the clock-to-output arcs carry no derate. You must therefore
apply the block's 5% early and late derates to the model's delays, as the chip
does to its own cells, and never to its checks. The port budgets of the
interface count from the mean clock arrival at the registers, which lies at
the figures below when the clock port is driven by an ideal edge.

===========  =========  ==========
clock        SS         FF
===========  =========  ==========
``clk``      272.4 ps   166.5 ps
``cfg_clk``  140.3 ps   81.5 ps
===========  =========  ==========

The model does not hold the resets' bound (``set_max_delay 941
-ignore_clock_latency`` from ``rst_n`` and ``cfg_rst_n``), since a model has no
clock latency to leave out. If you time the reset ports, time them on the
netlist.

Parasitics
~~~~~~~~~~

Each corner's SPEF is extracted from the final DEF by OpenROAD's extractor,
with the kit's rules file and its defaults (a merge limit of 50 ohm and a
coupling threshold of 0.1 fF), after the kit's wire and via resistances are
set from the platform's RC script (``flow/views_spef.tcl``). That is the
extraction that sign-off times, and since release 1.6 the handed-off SPEF
equals sign-off's own file of the same layout except for its header. ASAP7
has one set of rules, so the SS and FF files hold the same extraction.
Drivers that have neither a load nor a wire (unused memory outputs and unused
adder outputs) have no entry.

Up to release 1.5 the SPEF came from the layout tool's own extraction, which
put 8.5 to 8.7% more capacitance on the products' nets (section Views of
release 1.6). Both tools were given the same rules file, the same merge limit
and the same coupling threshold. The difference lies in how the layout tool's
extraction engine weighs a wire's surroundings. On the 1.1 revision it kept
17.6 pF as couplings where OpenROAD keeps 29.3 pF, and put 48.9 pF to ground
against 31.9 pF, for 66.5 against 61.2 pF in all, with the median net 14.9%
heavier. Of the tool's documented options only the depth of surrounding
layers that it counts moved the total much (54.2 pF at no layer, 62.3 pF at
one, 65.5 pF at two, and 66.5 pF at its default). The coupling reach, the
merge limit, the coupling threshold, resistance from the LEF and couplings by
pairs changed nothing, and its older engine versions gave 65.0 pF. None of
them brings it to OpenROAD's figure net by net, so OpenROAD's extractor
stands in for this step. Its result also depends on the via resistances of
the RC script: without them the extraction builds 328,048 resistor segments
where sign-off's has 446,263, at the same capacitance.

Constraints
~~~~~~~~~~~

``ime_func.sdc`` and ``ime_shift.sdc`` stand alone: every value is a number,
every object a name, and no file is sourced. Times are in ps and capacitances
in fF. The project's own constraints count the port budgets from the register
that the clock tree reaches nearest the mean arrival, found when the file is
read, so at SS and FF they count from different registers. A standalone file
must name one register for both corners. Setup binds at SS, where an input's
budget counts from the reference's late arrival, and hold at FF, where it
counts from the early arrival. Each file therefore names, for each clock, the
register nearest the project's choice in the late arrival at SS and the early
arrival at FF, and in the other two next. ``ime_func.sdc`` may name any
register. ``ime_shift.sdc`` names only registers that no clock gate feeds,
because a timer may stop the clock at a gate that scan holds open, and the
budgets of a gated reference would then lose their clock. Up to release 1.5
both files took registers without a clock gate only, which put the low-power
build's worst setup slack at SS 1.1 ps above sign-off's.

Read-back checks
----------------

=========================  ==================  =============================================================
target                     reader              what must hold
=========================  ==================  =============================================================
``views-check-lef``        KLayout             LEF size is the bounding box of the GDS outline; the
                                               obstruction on each layer from ``V0`` to ``M7`` equals the L
                                               and touches no part of the notch; no obstruction above
                                               ``M7``; each signal pin matches its GDS pin in layer and
                                               shape, lies on its interface's edge inside the L, and the pin
                                               set equals the netlist's ports; the supply pins are on ``M7``
                                               alone and equal the GDS supply pins; no metal of the GDS on
                                               ``M1`` to ``M7`` reaches past the outline
``views-check-netlists``   Yosys               both netlists hold the same cells and signal ports;
                                               ``ime_pg.v`` has the supply ports and every cell on them;
                                               scan flops are present and all 16 scan ports connected
``views-check-spef-C``     timer               every driver with a load is annotated, none in part
``views-check-liberty-C``  timer               on the model and on the netlist with its SPEF, under the same
                                               port budgets, every port's setup and hold slack agrees: the
                                               model may be 1 ps faster and 28 ps slower at most, and
                                               ``res_tready`` to ``res_tvalid`` has the same arc or none
``views-check-sdc-M-C``    timer               the file holds only constraint commands with plain values;
                                               on the netlist with its SPEF it gives the same endpoint
                                               counts, the same worst slack and every port's slack as the
                                               project's file, within the two reference registers' arrival
                                               difference, which must stay under 9.41 ps; for an ordered
                                               product, the standalone file's worst setup slack at SS and
                                               worst hold slack at FF lie within 0.5 ps of sign-off's in the
                                               release run (``runs/r06_signoff_slacks.tsv``, written from
                                               run R06's reports by ``scripts/signoff_slacks.py``)
=========================  ==================  =============================================================

``C`` is ``SS`` or ``FF`` and ``M`` is ``func`` or ``shift``. The timer holds
the test enable of every clock gate low in these checks, since it passes no
clock edge through a gate whose test enable is held high. The clock path
through the gate is the same either way.

The model check moves each reference register's clock arrival into the model's
port delays as a number, and applies the block's 5% derates to the model. The
slack that the model may lose against the netlist is bounded by one setup
uncertainty (28 ps). It loses it where one check arc stands for registers with
different clock arrivals.

Setup and hold arcs
~~~~~~~~~~~~~~~~~~~

Each model gives a setup and a hold check for every input, against the clock
pin, so its figures include the tree's insertion delay. The table gives the
largest check of each bus at ideal edges on the clock and the data pin, as
``make views`` prints it (``scripts/liberty_arcs.py``), for release 1.1 (run
R02) and for release 1.0 (its layout rebuilt for runs E01 to E04, which gave R01's
sign-off figures exactly). Buses that the table leaves out changed by 0.2 ps
or less. The hold ECO put delay cells behind some inputs, so they need less
hold and more setup at the pin, and the scan inputs' hold fell most.

=================  ===========  =======  =======  =======  =======  ========  =======
bus                clock        hold FF           hold SS           setup SS
                                1.0      1.1      1.0      1.1      1.0       1.1
=================  ===========  =======  =======  =======  =======  ========  =======
``col_tdata``      ``clk``      133.7    132.6    191.9    191.0    -92.6     -67.3
``cur_tdata``      ``clk``      135.3    132.7    191.9    188.6    -83.8     -61.4
``fin_tdata``      ``clk``      134.9    133.3    195.8    195.2    -71.7     -59.2
``ref_tdata``      ``clk``      133.3    132.5    195.6    195.7    -18.3     -18.4
``ring_in_data``   ``cfg_clk``  57.3     54.2     76.5     68.6     215.5     215.4
``ring_in_valid``  ``cfg_clk``  55.7     43.1     73.8     46.1     142.1     142.3
``scan_in``        ``clk``      135.2    131.6    211.8    193.3    -51.2     -51.2
``scan_in``        ``cfg_clk``  60.9     45.0     101.3    62.6     -16.8     20.6
=================  ===========  =======  =======  =======  =======  ========  =======

The largest hold check is 133.3 ps at FF (``fin_tdata[19]``) and 195.7 ps at
SS (``ref_tdata[72]``). The resets have a setup check only, as a recovery arc.

Results
-------

The figures below come from ``make hold-eco-views`` in the release run R02,
on the final routed database that its sign-off judged.

=========================  =======================================================================  ========
check                      figures                                                                  result
=========================  =======================================================================  ========
LEF                        outline 222.048 x 147.960 um, notch 5,910.8 um2 free on all 14 layers;   pass
                           567 signal pins (238 west on ``M4``, 198 south and 131 notch on
                           ``M5``), 42 supply straps, all equal to the GDS; no metal past the
                           outline
netlists                   567 signal ports, 52,264 cells on ``VDD`` and ``VSS``, 10,498 scan       pass
                           flops, 16 scan ports connected
SPEF, SS and FF            every loaded net annotated; 100 drivers without load or wire             pass
Liberty, SS                model at most 0.15 ps faster (``scan_in`` hold) and 7.2 ps slower        pass
                           (``fin_tvalid`` setup) than the netlist; no path from ``res_tready``
                           to ``res_tvalid`` in either
Liberty, FF                at most 0.10 ps faster and 3.8 ps slower, at the same ports              pass
constraints, func and      same endpoint counts and worst slacks (setup 28.441 ps, hold 27.853      pass
shift at SS                ps in func); ports within 5.15 ps, the gap between the reference
                           registers of ``cfg_clk``
constraints, func and      same endpoint counts, worst hold 13.034 ps, worst setup 246.82           pass
shift at FF                against 249.19 ps; ports within 2.51 ps, the references' gap
=========================  =======================================================================  ========

On the handed-off SPEF the timer finds a worst setup slack of 28.4 ps at SS,
where sign-off's own extraction gives 33.9 ps. Worst hold at FF is 13.0 ps
against sign-off's 11.7 ps, so the SPEF reads the hold ends up to 1.3 ps more
kindly than sign-off does.

Views of the 1.125 GHz grade
----------------------------

``make fast-views`` writes the same views of the grade under
``build/fast/views/``, from its own final database, and reads each back with
the same checks. Their constraints are the grade's (``constraints/fast``), and
the standalone files' reference registers may lie a hundredth of the grade's
period (8.89 ps) from the flow's. The figures below come from run G03, on the
layout that S07 signed off.

=========================  =======================================================================  ========
check                      figures                                                                  result
=========================  =======================================================================  ========
LEF                        the same outline, notch, pins and supply straps as 1.1, equal to the     pass
                           grade's GDS
netlists                   567 signal ports, 55,660 cells on ``VDD`` and ``VSS``, 10,498 scan       pass
                           flops, 16 scan ports connected
SPEF, SS and FF            every loaded net annotated; 125 drivers without load or wire             pass
Liberty, SS                model at most 0.07 ps faster (``scan_in`` hold) and 8.3 ps slower        pass
                           (``ring_in_valid`` setup) than the netlist; no path from
                           ``res_tready`` to ``res_tvalid`` in either
Liberty, FF                at most 0.10 ps faster and 7.8 ps slower                                 pass
constraints, func at SS    same endpoint counts, worst setup 16.910 ps (20.610 standalone), hold    pass
                           34.611 ps; ports within 4.84 ps, the references' gap
constraints, func at FF    worst hold 14.094 ps in both; ports within 2.28 ps                       pass
=========================  =======================================================================  ========

On the handed-off SPEF the timer finds a worst setup slack of 16.9 ps at SS
with the project's constraints and 20.6 ps with ``ime_func.sdc``, where
sign-off's own extraction gives 23.9 ps, and a worst hold slack of 14.1 ps at
FF against sign-off's 12.7 ps. The next section gives the cause.

The grade's models carry its own clock: ``clk`` reaches the registers at a
mean of 276.8 ps at SS and 171.1 ps at FF, and ``cfg_clk`` at 156.0 and
91.2 ps. The largest checks of each bus, next to those of 1.1:

=================  ===========  =======  =======  =======  =======  ========  =======
bus                clock        hold FF           hold SS           setup SS
                                1.1      grade    1.1      grade    1.1       grade
=================  ===========  =======  =======  =======  =======  ========  =======
``col_tdata``      ``clk``      132.6    123.5    191.0    167.4    -67.3     -50.0
``cur_tdata``      ``clk``      132.7    123.4    188.6    165.5    -61.4     -49.4
``fin_tdata``      ``clk``      133.3    124.0    195.2    170.5    -59.2     -27.8
``ref_tdata``      ``clk``      132.5    127.6    195.7    186.4    -18.4     -11.0
``res_tready``     ``clk``      129.0    111.8    195.2    170.5    98.2      5.0
``ring_in_data``   ``cfg_clk``  54.2     52.5     68.6     65.6     215.4     239.6
``ring_in_valid``  ``cfg_clk``  43.1     44.5     46.1     49.1     142.3     156.5
``scan_in``        ``clk``      131.6    122.6    193.3    169.4    -51.2     -44.9
``scan_in``        ``cfg_clk``  45.0     53.7     62.6     78.0     20.6      1.8
=================  ===========  =======  =======  =======  =======  ========  =======

The grade's inputs need up to 25 ps less hold at the pin than 1.1's, and most
of its setup checks are larger. Both mean that the grade has more delay
between its input pins and their registers, at a clock arrival within 5 ps
of 1.1's. The delay was not broken down by cell for this table.

Drop-in footprint
~~~~~~~~~~~~~~~~~

``make fast-lef-compare`` compares the grade's abstract with 1.1's
(``scripts/compare_lef.py``): ``SIZE``, ``ORIGIN`` and every pin's direction,
use, layers and shapes must be equal. The pins of 1.1 are those of 1.0, which
its own ``frozen`` check holds. It found both equal, with the outline of
222.048 x 147.960 um and 569 pins with 609 shapes, and the obstructions equal
as well, which it reports without judging. ``make fast-lef-compare-negative``
moves one shape of ``ref_tvalid`` by 0.1 um in a copy, and the comparison must
fail on that pin.

Views of the low-power build
----------------------------

``make lp-views`` writes the same views of the low-power build under
``build/lp/views/``, from its own final database, and reads each back with
the same checks. Its constraints are those of 1.0 and 1.1, so its standalone
files are held to a hundredth of 941 ps. The figures below come from the
views of the layout that run S10 signed off, which keeps every isolation gate
as synthesized.

=========================  =======================================================================  ========
check                      figures                                                                  result
=========================  =======================================================================  ========
LEF                        the same outline, notch, pins and supply straps as 1.1, equal to the     pass
                           build's GDS
netlists                   567 signal ports, 55,508 cells on ``VDD`` and ``VSS``, 6,778 scan        pass
                           flops, 16 scan ports connected
SPEF, SS and FF            every loaded net annotated; 92 drivers without load or wire              pass
Liberty, SS                model at most 0.08 ps faster (``ref_tdata`` hold) and 16.7 ps slower     pass
                           (``col_tlast`` hold) than the netlist; no path from ``res_tready`` to
                           ``res_tvalid`` in either
Liberty, FF                at most 0.07 ps faster and 8.6 ps slower                                 pass
constraints, func at SS    worst setup 20.230 ps in the flow and 21.728 ps standing alone, hold      pass
                           35.998 ps in both; within a hundredth of the period
constraints, func at FF    worst hold 14.078 ps in both                                             pass
=========================  =======================================================================  ========

On the handed-off SPEF the timer finds a worst setup slack of 20.2 ps at SS
and a worst hold slack of 14.1 ps at FF, where sign-off's own extraction gives
21.4 and 13.7 ps. The models' largest checks of each bus, at ideal edges:

=================  ===========  =======  =======  ========
bus                clock        hold FF  hold SS  setup SS
=================  ===========  =======  =======  ========
``col_tdata``      ``clk``      104.1    131.9    -5.3
``cur_tdata``      ``clk``      110.1    144.6    -8.6
``fin_tdata``      ``clk``      112.3    153.6    -33.2
``ref_tdata``      ``clk``      110.6    150.0    -1.1
=================  ===========  =======  =======  ========

``make lp-lef-compare`` compares the build's abstract with 1.1's, as for the
grade, and found outline and every pin shape equal.

Views of the compact build
--------------------------

``make compact-views`` writes the same views of the compact build under
``build/compact/views/`` and reads each back with the same checks. Its
abstract is a new one: 207.360 x 138.240 um, with the notch of 1.0's size
free on all 14 layers, and the pins of 1.0 on their edges in 1.0's order
(integration notes, section Compact build). ``make compact-lef-check`` finds
every signal pin of it on the edge and at the place in the order of 1.1's
abstract; its negative case, with the shapes of ``ref_tdata[0]`` and
``ref_tdata[1]`` swapped in a copy, fails as it must. The figures below come
from the views of the layout that run S11 signed off.

=========================  =======================================================================  ========
check                      figures                                                                  result
=========================  =======================================================================  ========
LEF                        outline and notch of the build, 131 notch, 198 south and 238 west        pass
                           signal pins and 38 supply straps on M7, equal to the build's GDS
netlists                   567 signal ports, 54,864 cells on ``VDD`` and ``VSS``, 6,778 scan        pass
                           flops, 16 scan ports connected
SPEF, SS and FF            every loaded net annotated; 91 drivers without load or wire              pass
Liberty, SS                model at most 0.21 ps faster (``scan_in`` hold) and 14.5 ps slower       pass
                           (``col_tlast`` hold) than the netlist
Liberty, FF                at most 0.07 ps faster and 7.1 ps slower                                 pass
constraints, func at SS    worst setup 30.190 ps, hold 35.452 ps, standing alone as in the flow      pass
constraints, func at FF    worst hold 13.822 ps in both                                             pass
=========================  =======================================================================  ========

On the handed-off SPEF the timer finds a worst setup slack of 30.2 ps at SS
and a worst hold slack of 13.8 ps at FF, where sign-off's own extraction gives
35.7 and 12.2 ps; the next section gives the cause. The models' largest checks
of each bus, at ideal edges:

=================  ===========  =======  =======  ========
bus                clock        hold FF  hold SS  setup SS
=================  ===========  =======  =======  ========
``col_tdata``      ``clk``      91.4     119.5    6.3
``cur_tdata``      ``clk``      93.2     122.6    4.8
``fin_tdata``      ``clk``      113.5    173.5    -6.7
``ref_tdata``      ``clk``      95.1     125.1    68.1
=================  ===========  =======  =======  ========

Views of the isolation revisions
--------------------------------

``make iso-views`` and ``make fast-iso-views`` write the same views of the
two isolation revisions under ``build/iso/views/`` and
``build/fast_iso/views/``, each from its own final database, and read each
back with the same checks. The 1.1 revision uses the constraints of 1.0 and
1.1, the grade's revision those of the grade. The figures below come from the
release run R06, on the views of release 1.5. Section Views of release 1.6
gives the slacks of the views that replace them.

=========================  ===============================================  ===============================================  ========
check                      1.1 revision                                     grade revision                                   result
=========================  ===============================================  ===============================================  ========
LEF                        the same outline, notch, pins and supply         the same                                         pass
                           straps as 1.1, equal to the revision's GDS
netlists                   567 signal ports, 56,044 cells on ``VDD`` and    567 signal ports, 59,543 cells, 10,498 scan      pass
                           ``VSS``, 10,498 scan flops, 16 scan ports        flops, 16 scan ports connected
                           connected
SPEF, SS and FF            every loaded net annotated; 100 drivers          every loaded net annotated; 125 drivers          pass
                           without load or wire                             without load or wire
Liberty, SS                model at most 0.15 ps faster (``fin_tlast``      at most 0.14 ps faster (``res_tready`` setup)    pass
                           setup) and 7.8 ps slower (``fin_tvalid``         and 8.4 ps slower (``ring_in_valid`` setup)
                           setup) than the netlist
Liberty, FF                at most 0.11 ps faster and 3.8 ps slower         at most 0.09 ps faster and 7.8 ps slower         pass
constraints, func at SS    worst setup 11.642 ps, hold 29.341 ps, in the    worst setup 10.975 ps, hold 36.625 ps, in the    pass
                           flow and standing alone                          flow and standing alone
constraints, func at FF    worst hold 13.059 ps in both                     worst hold 14.029 ps in both                     pass
=========================  ===============================================  ===============================================  ========

On the handed-off SPEF the timer finds a worst setup slack at SS of 11.6 ps
(1.1 revision) and 11.0 ps (grade revision), where sign-off's own extraction
gives 18.1 and 15.9 ps, and a worst hold slack at FF of 13.1 and 14.0 ps,
where sign-off gives 10.7 and 12.6 ps. The router's extraction reads the new
nets with more capacitance than sign-off's, as it does the short nets of the
grade (section Slack on the handed-off parasitics), and the hold repair aimed
on it. ``make iso-lef-compare`` and ``make fast-iso-lef-compare`` found each
abstract equal to 1.1's in outline, origin and every pin shape.

Views of release 1.6
--------------------

Release 1.6 writes the four products' views again from their final layouts,
which are those of release 1.5, with each SPEF from sign-off's extraction and
the reference registers chosen where setup and hold bind. The abstract and
both netlists are byte for byte those of 1.5. On each product's handed-off
netlist, SPEF and standalone constraints the timer gives sign-off's worst
slacks:

==============================  ==============  ==============  ==============  ==============
worst slack                     1.1 revision    grade revision  low-power       compact
==============================  ==============  ==============  ==============  ==============
setup at SS, func               +18.103 ps      +15.859 ps      +21.375 ps      +35.717 ps
setup at SS, shift              +488.683 ps     +491.308 ps     +519.417 ps     +521.496 ps
hold at FF, func and shift      +10.711 ps      +12.616 ps      +13.746 ps      +12.225 ps
sign-off, the same three        +18.103,        +15.859,        +21.376,        +35.717,
                                +488.683,       +491.308,       +519.417,       +521.496,
                                +10.711 ps      +12.616 ps      +13.746 ps      +12.225 ps
1.5 views, the same three       +11.642,        +10.975,        +21.728,        +30.190,
                                +482.519,       +482.280,       +508.560,       +499.953,
                                +13.059 ps      +14.029 ps      +14.078 ps      +13.822 ps
==============================  ==============  ==============  ==============  ==============

Each model stays within its bounds against the netlist: at most 0.30 ps
faster at SS and 0.11 ps at FF, and at most 16.7 ps slower (the low-power
build's ``col_tlast`` hold at SS). The figures come from run V01 and sign-off's
from run R06, and the release run R07 gave the same figures from a clean
checkout.

Slack on the router's parasitics (release 1.5 and earlier)
----------------------------------------------------------

This section describes the views up to release 1.5, whose SPEF came from the
router's own extraction. If you time the grade's netlist on its views (``ime.v`` with ``ime_SS.spef``
or ``ime_FF.spef`` and ``ime_func.sdc``), expect a worst setup slack of
+20.6 ps at SS and a worst hold slack of +14.1 ps at FF. Sign-off reads the
same layout at +23.9 and +12.7 ps, and its figures are the block's. The
handed-off parasitics read setup up to 7 ps worse and hold 1.4 ps better than
sign-off, so you must not count on more hold margin than +12.7 ps. The timing
models were written on the handed-off SPEF and rest on the same extraction.

==================================  ===============  ===============
functional mode, worst slack        handed-off SPEF  sign-off's SPEF
==================================  ===============  ===============
setup at SS, ``ime_func.sdc``       +20.6 ps         +24.0 ps
setup at SS, project's constraints  +16.9 ps         +23.9 ps
setup at SS, register to register   +28.5 ps         +33.6 ps
hold at FF, either constraints      +14.1 ps         +12.7 ps
==================================  ===============  ===============

The figures come from the timer on the grade's final netlist and the
parasitics of run R03 (run T01). On sign-off's SPEF the timer repeats
sign-off's slack at every functional end within 0.12 ps.

Sign-off does not read the handed-off SPEF. It extracts the final layout again
with OpenROAD's extractor, while the handed-off SPEF comes from the layout
tool's own extraction. Both use the kit's rules file and agree on resistance
within 2%, but the handed-off SPEF holds 8.5% more capacitance in all (61.1
against 56.3 pF). Short nets carry most of the excess, and the long nets of
the core clock's tree carry a little less than in sign-off's file:

=======================================  ======  ==============================
nets, by their load in sign-off's SPEF   count   handed-off against sign-off's
=======================================  ======  ==============================
under 0.3 fF                             38,731  +23.5%
0.3 to 1 fF                              12,367  +16.7%
1 to 3 fF                                5,156   +12.2%
3 to 10 fF                               3,691   +6.2%
10 fF and over                           1,146   +1.9%
``clk`` tree nets of 8 fF and over       15      -0.1% to -6.7%
=======================================  ======  ==============================

The timer counts coupling capacitance as grounded, so only the totals matter.
Each tool writes the same extraction into its SS and FF files.

The worst setup end is the same in every reading, the path from ``cur_tvalid``
to ``u_cur_store.cur_tready_q`` under the current block's input budget of 470
ps. On the handed-off SPEF its data path is 3.2 ps slower, and its clock
arrives 4.6 ps earlier, 4.2 ps of it by the fourth level of the tree, whose
long nets are lighter, and its setup check is 0.3 ps shorter. The project's
constraints count the budget from the register nearest the mean clock arrival,
chosen when they are read. On the handed-off SPEF they choose a gated register
in a SAD column, whose late arrival is only 0.5 ps earlier than that of the
register that sign-off's reading chooses. Together that is the 7.0 ps between
+16.9 and +23.9 ps. ``ime_func.sdc`` names a fixed reference register without
a clock gate, whose clock moves with that of ``cur_tready_q``, so with it the
end loses 3.4 ps instead. Paths near the worst lose about 5 ps on average, and
release 1.1's views show the same effect on its worst end, a
register-to-register path (+28.4 against +33.9 ps).

Only the parasitics move the gap. The readings below each change one thing:

================================================  ================  ================
reading (setup at SS, hold at FF)                 handed-off SPEF   sign-off's SPEF
================================================  ================  ================
project's constraints, as above                   +16.9, +14.1 ps   +23.9, +12.7 ps
sign-off's constraints as its timer holds them    +21.2, +14.1 ps   +23.9, +12.7 ps
driving cells left out                            +25.5, +14.1 ps   +29.7, +12.7 ps
memory derates left out                           +16.9, +14.1 ps   +23.9, +12.7 ps
sign-off's copies of the sequential libraries     +16.9, +14.1 ps   +23.9, +12.7 ps
clock gates' test enables not held low            +16.9, +14.1 ps   +23.9, +12.7 ps
SPEF read again after the constraints             +16.9, +14.1 ps   +23.9, +12.7 ps
clock nets taken from the other SPEF              +20.5, +13.7 ps   +19.6, +13.0 ps
================================================  ================  ================

The clock nets account for 3.6 to 4.3 ps of the setup gap and 0.35 ps of the
hold gap, and the data nets for the rest. The ends that differ most are the
current-sample registers that row registers such as ``cur_row[115]`` feed over
long nets with slow edges. They differ by up to 33 ps at setup and 12.8 ps at
hold, with over 125 ps of slack in either reading. Shift mode and the typical
corner were not compared.

Aim of the hold repair
~~~~~~~~~~~~~~~~~~~~~~

The grade's routing stage repairs hold to +14 ps on the router's extraction,
which is the extraction of the handed-off SPEF. Both read the worst hold end at
+14.1 ps. Sign-off reads the 83 ends that the handed-off SPEF puts under +16 ps
at most 1.45 ps lower, and every end under +20 ps at most 3.2 ps lower, so the
goal of +10 ps held with 2.7 ps to spare. The aim is no bound at the memories'
pins, though. Sign-off reads their 795 data, address and control pins 3.1 ps
lower on average and up to 6.6 ps lower. Every one of them came out of the
repair at +16.2 ps or more, and the lowest at sign-off is +13.2 ps
(``wd_in[67]`` of banks 1 and 2). A memory pin repaired to exactly +14 ps and
read 6.6 ps lower would end at +7.4 ps.

Negative tests
--------------

==================  ==========================================================  ==============================
check               broken copy                                                 failure required
==================  ==========================================================  ==============================
LEF                 the ``M5`` obstruction widened to the bounding box          the obstruction covers the notch
netlists            one cell's ground pin on ``VDD``                            supply pin off its port
SPEF                the first net's parasitics taken out                        a loaded net without parasitics
Liberty (SS)        ``res_tvalid``'s clock-to-output 50 ps faster               ``res_tvalid`` faster than the
                                                                                netlist
constraints (func)  the reference fill's input budget at 300 ps instead of 330  ``ref_`` port slacks differ
sign-off's slack    the SPEF of the layout tool's own extraction, as release    worst setup at SS more than
(func, SS)          1.5 handed off, for an ordered product                      0.5 ps from sign-off's
==================  ==========================================================  ==============================

What is not checked
-------------------

- The GDS is read back only for its outline and pins. Its layout is judged by
  sign-off's DRC and LVS.
- The models' power and the memories' timing inside them rest on the memories'
  typical-only views, so they are estimates.
- The reset ports' bound is not in the models (see above) and is not compared.
- The models are checked at their ports under the block's own budgets, one
  load (10 fF) and ideal input edges. Other loads and slews are read from the
  same tables but are not compared with the netlist.
