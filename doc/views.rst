Hand-off views
==============

The chip integrates ``ime`` as a hardened block. You get it as the views below,
all written from the final routed database of the product, the one that
sign-off judges (fill included). From release 1.8 the products are the grid
revisions, and each view comes from the database of the grid revision's
metal-only ECO. ``make iso-grid-views`` writes those of the 1.1 revision's grid
revision under ``build/iso_grid/views/``, and the prefixes ``fast-iso-grid-``,
``lp-grid-`` and ``compact-grid-`` write the others under
``build/fast_iso_grid/views/``, ``build/lp_grid/views/`` and
``build/compact_grid/views/`` (section Views of release 1.8). ``make views``
writes those of release 1.0 under ``build/views/``. Each view is then read back
with a tool other than the one that wrote it. A view counts only once its
check has passed. ``make views-negative`` feeds each check a broken copy of its
view and requires the check to fail on the fault that was put in.

Views
-----

======================  ===========================================================  ======================
file                    content                                                      written by
======================  ===========================================================  ======================
``ime.gds``             layout with the kit's cells merged, fill as signed off;      GDS merge (KLayout)
                        the memories stay empty, as the kit has no layout for them
``ime.lef``             abstract: outline, pins, supply straps, obstructions with    layout tool, a
                        openings at the pins                                         session of its own
``ime_outline.def``     the L as a polygonal die area, with the same pins            layout tool, with
                                                                                     the abstract
``ime.v``               netlist with the scan chains, without taps and fill          layout tool
``ime_pg.v``            the same netlist with the supply ports ``VDD`` and ``VSS``   layout tool
                        and every cell's supply pins
``ime_SS.lib``          timing model at SS (0.63 V, 100 C)                           layout tool, SS alone
``ime_FF.lib``          timing model at FF                                           layout tool, FF alone
``ime_shift_SS.lib``    scan shift timing model at SS                                layout tool, SS alone
``ime_shift_FF.lib``    scan shift timing model at FF                                layout tool, FF alone
``ime_SS.spef``         routed parasitics, extracted at SS from the final DEF        OpenROAD's extractor
``ime_FF.spef``         routed parasitics, extracted at FF from the final DEF        OpenROAD's extractor
``ime_func.sdc``        functional constraints, standing alone                       layout tool
``ime_shift.sdc``       scan shift constraints, standing alone                       layout tool
======================  ===========================================================  ======================

Abstract
~~~~~~~~

The kit's technology LEF defines no overlap layer, so the abstract cannot draw
the L as its outline. ``SIZE`` is the bounding box of the L (222.048 x 147.960
um, 207.360 x 138.240 um for the compact build), and the L itself is given by
the obstructions. Every layer from ``V0`` to ``M7`` is blocked over the L, and
nothing is blocked in the notch or on ``M8`` and ``M9``. The abstract is
written in a session of its own (``flow/views_lef.tcl``).

The signal pins are on ``M4`` on the west edge and on ``M5`` on the south edge
and the notch's horizontal edge. ``VDD`` and ``VSS`` are pins on their ``M7``
straps only, which is where the chip's ``M8`` grid joins them. The rails and
the lower straps of the grid are covered by the obstructions.

From release 1.7 the obstruction on a pin's own layer is cut back around the
pin, so that no pin lies under an obstruction of its layer. Every cut layer
from ``V0`` to ``V6``, and the metal above and below each pin, stay blocked
over the whole L. Your router can therefore reach a signal pin only along its
own layer from outside the outline, with a wire that continues the pin
outwards and ends on it. No via can land on a signal pin. A supply strap is
reached from above, by a ``V7`` via from your ``M8`` grid that lies inside the
strap, since ``V7`` and ``M8`` are not blocked.

Your router treats the obstruction as wide metal, and the wire and the pin
must keep their spacing to it. The opening around each pin shape is that
clearance, the larger of two rules of the technology LEF:

- the spacing table (``PARALLELRUNLENGTH``) at its widest row, because the
  obstruction is wider than the row's 0.025 um (0.033 um on ``M7``), and at
  the pin's run along the obstruction,
- the end-of-line spacing at the pin's inner end, where the pin is narrower
  than the rule's end width.

=====  =======================  ==================  ===========  =========
layer  pin shapes               spacing table (um)  end of line  clearance
=====  =======================  ==================  ===========  =========
M4     238 signal, 0.024 um     0.072               0.024 um     0.072 um
       wide
M5     329 signal, 0.024 um     0.072               0.024 um     0.072 um
       wide
M7     42 supply (38 compact),  0.072               not applied  0.072 um
       0.544 um wide
=====  =======================  ==================  ===========  =========

Each of these tables has a single column, for any run, so the pin's length
does not change the figure. ``M7`` has no end-of-line rule for a strap of that
width (the rule's end width is 0.0375 um). ``flow/views_lef.tcl`` and the LEF check derive the
clearance in the same way, from the layer's rules and each pin shape's width
and run. Release 1.7 also added half the longest via landing on the layer,
for openings of 0.095 to 0.099 um, although no via can reach a pin.

The openings are cut out of the L alone. They reach 0.156 um into the L on the
west and south edges and 0.168 um on the notch edge, where the pins are
longer. Pins 0.096 um apart share one slot along the edge, and between pins
0.192 um apart a strip of 0.024 um stays. Such a strip is narrower than
0.025 um, so your router keeps only the minimum spacing (0.024 um) to it. The ``ref_`` pins stand 0.240 um
apart and their openings are 0.168 um wide, so a strip of 0.072 um stays
between each two. Of the L's 26,943.4 um2 the abstract then blocks 26,939.7
um2 on ``M4``, 26,936.3 um2 on ``M5`` and 23,407.9 um2 on ``M7`` (compact
build: 22,750.9, 22,747.4 and 19,879.4 of 22,754.6 um2), in run A02 (1.7
layouts, abstract and routing test rework). Up to release 1.6 each layer was
blocked over the whole L, pins included.

Outline
~~~~~~~

``ime_outline.def`` gives the L in a form that a chip tool reads as an outline:
a DEF with the L as a polygonal die area, the same pin shapes as the abstract
and no cells. It is written in the abstract's session, from the same data.
How the reference cache's memories go into the notch depends on how your tools
see the block:

- A placer or checker that knows a macro by its LEF ``SIZE`` sees the notch as
  part of the block. Place the memories by hand as fixed instances and allow
  them to overlap the block's bounding box there, or give the block a
  placement blockage that leaves the notch out.
- A hierarchical flow that reads a partition's outline from DEF reads
  ``ime_outline.def`` and sees the L.
- DRC and layout tools read the L from the GDS boundary layer (235/0), which
  holds the same polygon.

In every case keep the routing channel in front of the ``ref_`` pins free of
the memories (see the integration notes, section Outline).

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

Since release 1.7 each corner has a scan shift model beside the functional one
(``ime_shift_SS.lib``, ``ime_shift_FF.lib``), written in a session of its own
from the shift constraints without ``set_driving_cell``. Use it where your
chip times scan shift at 100 MHz with the block as a model. Its clocks,
budgets and checks are those of ``ime_shift.sdc``, with ``scan_en`` and
``test_mode`` at 1, so it holds the scan inputs' and outputs' arcs of both
clocks.

Resets
~~~~~~

Both ports are asynchronous and go to the reset synchronizers' clears, and
``rst_n`` also reaches each stream's ready output (``ref_tready``,
``cur_tready``, ``col_tready``, ``fin_tready``), which the synchronized reset
gates. The timer leaves asynchronous clear arcs out unless told, so the
models are written with ``sta_preset_clear_arcs_enabled`` set
(``flow/views_model.sdc``, read before each mode's constraints). Each model then
holds four checks and arcs on the reset ports, each kept for its own reason:

- A setup check on the falling (asserting) edge of each reset port. The
  registers behind the synchronized reset are reset synchronously, through
  their data inputs, so the asserting edge must reach them through the clear
  in time for the next edge like any other data. Where it arrives inside a
  register's setup and hold window, that register can take neither its old
  nor its reset value at that edge.
- A hold check on the same falling edge, to the same registers. It gives the
  earliest arrival, after which no register takes the reset at the edge
  before the one that the setup check times.
- A delay arc from ``rst_n`` to each of the four ready outputs, through the
  clear (functional) and through the clear and the test bypass (shift). Each
  ready falls at once, and your sender must see it low before the edge at
  which the block takes the reset, so the arc is timed into your sender
  against the port's budget. The arc carries a late and an early delay.
- A recovery and a removal check of ``rst_n`` and ``cfg_rst_n`` against their
  clocks, on the rising (releasing) edge, as a setup and a hold arc. The
  release is synchronized, so a violation only moves it by one edge, but when
  both checks are met the block leaves reset at the second rising edge after
  the release, in a known cycle.

The asserting edge needs timing, and the models are the only views that hold
it. Sign-off does not time through the clear, and the bound of the reset
ports below leaves the clock's insertion delay out. You must not leave the
falling-edge checks out. Launch ``rst_n`` from a register on ``clk`` and time
it with the checks and the ready arcs. The integration notes give the latest
and earliest arrival of each product (:doc:`integration`, section Reset
assertion). The checks carry no clock uncertainty, so your own uncertainty
is added to them. At both corners the setup check equals the netlist's
requirement less the block's 28 ps setup uncertainty to within 1.1 ps (``make
views-reset-assertion`` on the grid revisions' views in the release run
R09). What the block does when
``rst_n`` falls outside that window is given in the interface description
(section Reset assertion).

Both modes' constraints cut hold from the reset ports (``set_false_path
-hold``), and a model written under that cut holds no hold arc on them. The
model session therefore takes the cut out again (``flow/views.tcl``), on both
edges, so the removal check of the release comes back with the hold check of
the assertion. It also leaves out the clear of each synchronizer's first stage
(``flow/views_model.sdc``). That clear reaches the second stage's data input,
but the port clears the second stage itself at once, so the hold check there is
false. Left in, it would bind the falling edge's hold check and, in the 1.1
revision at SS, ask for an assertion 68 ps (``rst_n``) and 120 ps
(``cfg_rst_n``) later than any register needs. In the reset revisions the
model session also leaves out the gate through which the configuration side's
synchronized reset reaches the first stage of the core's request
synchronizer (``reset_eco_ring_reset``). That path is a crossing, whose hold
both modes' constraints cut from ``cfg_clk`` and whose delay they bound; the
model would write it as a hold check of ``cfg_rst_n`` against ``clk``, about
100 ps more than any register on ``cfg_clk`` needs (run Q03). The reader of
the reset assertion window (``scripts/reset_assertion.py``) likewise lists a
synchronizer's first stage on the other clock as a crossing, apart from the
window. In the grid revisions' models of
the release run R09 the hold checks are these, in ps after the edge at the
clock pin (SS / FF), at ideal edges:

========================  =============  =============  ==============  =============
product, port             func, falling  func, rising   shift, falling  shift, rising
========================  =============  =============  ==============  =============
1.1, ``rst_n``            122.1 / 89.3   300.4 / 187.9  141.1 / 103.8   300.4 / 187.9
1.1, ``cfg_rst_n``        -59.3 / -10.9  159.2 / 96.0   15.0 / 25.0     159.2 / 96.0
grade, ``rst_n``          56.3 / 66.4    282.8 / 186.0  100.8 / 92.9    282.8 / 186.0
grade, ``cfg_rst_n``      -22.7 / 5.6    181.6 / 108.5  51.8 / 41.6     181.6 / 108.5
low-power, ``rst_n``      158.0 / 115.2  310.6 / 196.1  187.5 / 134.0   310.6 / 196.1
low-power, ``cfg_rst_n``  5.5 / 21.4     195.4 / 113.9  79.3 / 57.2     195.4 / 113.9
compact, ``rst_n``        106.9 / 71.5   273.0 / 171.2  134.6 / 89.7    273.0 / 171.2
compact, ``cfg_rst_n``    7.6 / 21.0     200.7 / 116.3  84.0 / 57.8     200.7 / 116.3
========================  =============  =============  ==============  =============

In each grid revision the functional falling-edge checks of ``rst_n`` are the
earliest arrivals of the integration notes (section Reset assertion) less the
block's 8 ps hold uncertainty, to within 0.3 ps. In shift the assertion also
reaches the registers through the test bypass, which moves the earliest arrival
later. The read-back (``make views-check``) takes the same cut out of the
netlist's constraints and reads the netlist with ``flow/views_model.sdc``. It
compares the hold slack of each edge of each reset port, and the early delays
from ``rst_n`` to the ready outputs, with the netlist's. On the 1.1 revision's
1.7 views (``make iso-views-check``) the hold checks of all four models were
within 0.24 ps of the netlist's, and the early delays at most 0.45 ps shorter
(func) and 0.88 ps longer (shift), within the bounds of section Read-back
checks. In run D02 the read-back found the hold checks of its grid revision
within 0.24 ps of the netlist's, with the early delays at most 0.34 ps shorter
and 0.885 ps longer. Section Views of release 1.8 gives the read-back of the
release run R09.

The bound of the reset ports (``set_max_delay 941 -ignore_clock_latency`` in
func, 10 ns in shift) is not in the models, since a model has no clock
latency to leave out. ``cfg_rst_n`` reaches no output. The netlist's own
delays from ``rst_n`` to each output that it reaches are given below, with
the SPEF and the mode's standalone constraints, the 5% derates and a 10 fF
load, timed through the clear. In func the clear passes the asserting edge
alone. In shift the early figure is the release through the test bypass.

================  ==============  ==============  ==============  ==============
product, mode     ``col_tready``  ``cur_tready``  ``fin_tready``  ``ref_tready``
                  SS, FF          SS, FF          SS, FF          SS, FF
================  ==============  ==============  ==============  ==============
1.1, func         354.6 / 289.2,  336.3 / 274.6,  314.1 / 259.8,  468.6 / 393.5,
                  188.3 / 155.1   176.2 / 144.6   165.6 / 137.1   245.6 / 206.5
1.1, shift        354.6 / 262.7,  336.3 / 246.9,  314.1 / 234.5,  468.6 / 374.5,
                  188.3 / 137.7   176.2 / 127.8   165.6 / 119.6   245.6 / 190.1
grade, func       395.1 / 328.0,  411.4 / 333.9,  359.4 / 297.5,  506.8 / 424.2,
                  203.4 / 168.8   212.1 / 171.7   190.8 / 158.3   268.2 / 224.7
grade, shift      395.1 / 275.9,  411.4 / 285.5,  359.4 / 247.8,  506.8 / 379.3,
                  203.4 / 137.3   212.1 / 140.1   190.8 / 128.5   268.2 / 195.5
low-power, func   203.2 / 164.5,  292.2 / 236.1,  272.0 / 220.6,  381.4 / 314.4,
                  119.6 / 97.8    159.5 / 129.8   160.7 / 131.4   223.8 / 185.3
low-power, shift  203.2 / 128.9,  292.2 / 198.1,  272.0 / 185.2,  381.4 / 283.3,
                  119.6 / 73.8    159.5 / 107.5   160.7 / 108.0   223.8 / 165.7
compact, func     283.9 / 238.5,  316.2 / 267.1,  301.5 / 249.0,  395.8 / 329.8,
                  159.7 / 134.8   176.6 / 149.4   169.8 / 141.3   227.3 / 190.2
compact, shift    283.9 / 207.1,  316.2 / 237.3,  301.5 / 216.5,  395.8 / 301.7,
                  159.7 / 113.0   176.6 / 127.0   169.8 / 119.7   227.3 / 170.8
================  ==============  ==============  ==============  ==============

The figures are late / early delays in ps, at SS and then at FF, from each grid
revision's ``views-reset-arcs`` (``make iso-grid-views-reset-arcs`` and the
other prefixes) in the release run R09. ``cfg_rst_n`` reaches no output.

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
                                               less each pin shape on that layer grown by the layer's
                                               clearance, which the check derives from the technology LEF,
                                               covers no pin or its clearance, and touches no part of the
                                               notch; no obstruction above ``M7``; each signal pin matches
                                               its GDS pin in layer and shape, lies on its interface's edge
                                               inside the L, and the pin set equals the netlist's ports;
                                               the supply pins are on ``M7`` alone and equal the GDS supply
                                               pins; no metal of the GDS on ``M1`` to ``M7`` reaches past
                                               the outline; the outline DEF's die area equals the GDS
                                               outline and its pins the LEF's
``views-check-netlists``   Yosys               both netlists hold the same cells and signal ports;
                                               ``ime_pg.v`` has the supply ports and every cell on them;
                                               scan flops are present and all 16 scan ports connected
``views-check-spef-C``     timer               every driver with a load is annotated, none in part
``views-check-liberty-C``  timer               on the model and on the netlist with its SPEF, under the same
                                               port budgets and with the model session's settings (hold
                                               cut taken off the reset ports, ``flow/views_model.sdc``),
                                               every port's setup and hold slack agrees: the model may be
                                               1 ps faster and 28 ps slower at most; the reset ports' hold
                                               slack is compared on each edge, and their setup, which their
                                               bound (section Resets) governs in the netlist, is cut in
                                               both and not compared; every delay from an input
                                               to an output (``rst_n`` to the ready outputs), late and
                                               early, is in both and within the same bounds; the
                                               functional model in func, the shift model
                                               (``views-check-liberty-shift-C``) in shift
``views-reset-arcs``       timer               the netlist gives a late and an early delay from each reset
                                               port to every output that it reaches, in both modes at both
                                               corners (``checks/reset_arcs_M_C.tsv``)
``views-reset-assertion``  timer               on the netlist with its SPEF and ``ime_func.sdc`` at both
                                               corners, each reset port reaches registers, and every ready
                                               output that it forces has a late and an early figure; the
                                               ready outputs' budgets in the constraints equal the
                                               product's limits; ``scripts/reset_assertion.py`` gives the
                                               window after the clock edge in which the port may fall
                                               (``checks/reset_assertion/reset_assertion.tsv``)
``views-route``            router              the abstract routes in a test top level (section Routing
                                               test)
``views-check-sdc-M-C``    timer               the file holds only constraint commands with plain values;
                                               on the netlist with its SPEF it gives the same endpoint
                                               counts, the same worst slack and every port's slack as the
                                               project's file, within the two reference registers' arrival
                                               difference, which must stay under 9.41 ps; for a product of
                                               release 1.7, the standalone file's worst setup slack at SS
                                               and worst hold slack at FF lie within 0.5 ps of sign-off's in
                                               the release run (``runs/r06_signoff_slacks.tsv``, written
                                               from run R06's reports by ``scripts/signoff_slacks.py``)
=========================  ==================  =============================================================

``make views`` runs every target of the table, ``views-arcs`` and the routing
test of release 1.6's abstract (``views-route-covered``).
``C`` is ``SS`` or ``FF`` and ``M`` is ``func`` or ``shift``. The timer holds
the test enable of every clock gate low in these checks, since it passes no
clock edge through a gate whose test enable is held high. The clock path
through the gate is the same either way.

The model check moves each reference register's clock arrival into the model's
port delays as a number, and applies the block's 5% derates to the model. The
slack that the model may lose against the netlist is bounded by one setup
uncertainty (28 ps). It loses it where one check arc stands for registers with
different clock arrivals.

Routing test
~~~~~~~~~~~~

``make views-route`` (``flow/views_route.tcl``) places the abstract
unrotated at the origin of a test top level whose die reaches 17.28 um past
the block on every side. The margin is a whole multiple of 8.64 um, the least
common multiple of the track steps on ``M1`` to ``M7``, so the block's pins
stay on the test's tracks, which the test checks. ``M8`` straps run every
21.6 um for each net at the offsets that the IR check assumes, ``M9`` straps
every 43.2 um, and each block ``M7`` pin is joined to the ``M8`` straps that
cross it. Every signal pin gets a port on the test's edge (west pins on the
west edge, south pins on the south edge, ``ref_`` pins on the east edge inside
the channel), and the router routes them on ``M2`` to ``M7``, globally and
then in detail.

Two of the kit's memories (``fakeram7_64x256``, 33.250 x 46.800 um, read from
the platform) stand for the reference cache in the notch. They stand in a row
1 um apart from the notch's inner edge, with their south edges on the
channel's north edge, 7.56 um above the notch edge. The channel is derived in
the integration notes (section Outline), and the test derives it again from
the pins and tracks. Each stand-in blocks exactly what its own abstract
blocks, and the test adds no blockage. That abstract blocks ``M1`` to ``M4``
over the whole memory and no cut layer, so the router may cross the stand-ins
on ``M5`` to ``M7``. The test prints the layers that the stand-ins block and
those left open over them. Up to run A01 the memories
stood 1 um above the channel, and the test added blockages on ``M5`` to
``M7`` over each memory grown by 1 um.

The test passes when:

- both routing steps finish with no global overflow, no pin without an access
  point, no net unrouted and no DRC violation, after detailed routing and on
  the whole test layout,
- every signal pin is reached by a wire of its net,
- no wire comes closer to the block's obstruction of its layer than the
  layer's spacing to wide metal (0.072 um on ``M4`` to ``M7``, the minimum
  spacing of 0.018 um on ``M2`` and ``M3``),
- every ``ref_`` net passes the channel: it has wire inside the channel, which
  spans the notch's width and the channel's height, crosses the notch's east
  edge inside it, and has no wire north of it east of the notch's inner edge,
- a via of its own net joins every ``M7`` supply pin to an ``M8`` strap.

The distance to the obstruction is measured because the router does not count
a wire that runs into the block's own obstruction at a pin. The lengths are
taken along each wire's centre line, and ``route/channel.tsv`` gives each
``ref_`` net's wire in the channel and north of it. ``make
views-route-covered`` runs the test on the abstract of release 1.6, rebuilt
from the new one by blocking each layer over the whole L. The rebuilt file must
equal release 1.6's abstract byte for byte (``runs/r07_abstracts.sha256``),
and the test must refuse it for wires too close to the obstruction. The file
names release 1.7's four products only. For a grid revision the target says
so and skips the comparison, and the test must still refuse the rebuilt
abstract.

The figures below come from the grid revisions' routing tests in the release
run R09, on their abstracts with the clearance of section Abstract.

=============================  ====================  ====================  ====================  ====================
figure                         1.1 revision          grade revision        low-power             compact
=============================  ====================  ====================  ====================  ====================
stand-ins from y, x (um)       89.100, 134.056 to    the same              the same              79.380, 119.368 to
                               201.556                                                           186.868
``ref_`` nets through the      131 of 131, 0 um      131 of 131, 0 um      131 of 131, 0 um      131 of 131, 0 um
channel, wire north of it
wire in the channel, a net     55.884 to 94.092 um   the same              the same              55.860 to 94.029 um
channel wire of all ``ref_``   M2 1,380.9, M3 64.9,  the same              the same              M2 1,551.3, M3 61.9,
nets by layer (um)             M4 4,370.8, M5                                                    M4 4,415.1, M5
                               396.9, M6 3,597.2                                                 393.1, M6 3,382.6
pins reached, without access   567 of 567, 0         567 of 567, 0         567 of 567, 0         567 of 567, 0
nets too close to the          0                     0                     0                     0
obstruction
DRC after routing, whole       0, 0                  0, 0                  0, 0                  0, 0
layout
supply pins joined             42 of 42              42 of 42              42 of 42              38 of 38
1.6 abstract: nets too close   567, refused          567, refused          567, refused          567, refused
=============================  ====================  ====================  ====================  ====================

The abstract of release 1.6 gave every other figure of the table as well,
down to the same wire lengths in the channel, so only the distance to the
obstruction tells the two apart. The negative cases failed for the fault put
in on all four abstracts::

    [ERROR DRT-0073] No access point for u_ime/cur_tdata[0] (ime).
    views-route: FAIL, stand-in u_cache_0 lies in the channel
    views-route: net ref_tlast does not pass the channel: 7.560 um of wire in it, 124.411 um north of it, does not cross the east edge
    views-route: VDD pin at x 218.816 has no via to an M8 strap

The first moves one signal pin 2 um inside the west edge, under the
obstruction. The second moves the stand-ins down to 1 um above the notch edge,
into the channel. The third moves the ports of the ``ref_`` pins 20 um north,
above the channel. The fourth cuts the first ``VDD`` strap to 30 to 40 um,
between two ``VDD`` straps of the chip (the compact build's at x 197.216 um).

The test has these limits:

- Because the stand-ins block only ``M1`` to ``M4``, the router may cross
  them on ``M5`` to ``M7``. No ``ref_`` wire went north of the channel, but the test
  does not show that 131 wires fit in 7.56 um when your cache blocks every
  layer up to ``M7`` over its memories. With the stand-ins moved into the
  channel the router still reached every pin, over them, so that case fails
  only on the test's own check of where the stand-ins stand.
- The stand-ins leave the notch's eastern 20.5 um free.
- The distance to the obstruction is measured for wires, not vias.
- The router is the one that the project uses, and no other router read the
  abstract. The test does not model a chip's congestion.

Setup and hold arcs
~~~~~~~~~~~~~~~~~~~

Each model gives a setup and a hold check for every input, against the clock
pin, so its figures include the tree's insertion delay. The table gives the
largest check of each bus at ideal edges on the clock and the data pin, in the
functional models of the four grid revisions, as ``make iso-grid-views-arcs``
and the other prefixes print it (``scripts/liberty_arcs.py``) in the release
run R09. Each cell holds the setup check at SS, the hold check at FF and the
hold check at SS, in ps.

=================  ===========  =====================  =====================  =====================  =====================
bus                clock        1.1 rev.               grade rev.             low-power              compact
=================  ===========  =====================  =====================  =====================  =====================
``col_tdata``      ``clk``      -72.1 / 135.6 / 195.1  -53.4 / 126.3 / 171.4  -10.6 / 108.4 / 136.7  1.7 / 93.3 / 122.6
``col_tlast``      ``clk``      -70.9 / 132.7 / 187.3  -22.9 / 114.2 / 134.3  23.7 / 104.5 / 125.6   38.8 / 86.0 / 95.4
``col_tvalid``     ``clk``      114.8 / 129.4 / 185.6  32.2 / 120.1 / 158.0   101.9 / 92.9 / 104.4   62.7 / 94.2 / 141.0
``cur_tdata``      ``clk``      -66.3 / 136.7 / 193.9  -52.7 / 126.1 / 169.2  -12.9 / 113.2 / 148.7  -0.2 / 96.2 / 127.2
``cur_tlast``      ``clk``      -67.2 / 124.5 / 170.7  -41.5 / 123.6 / 156.9  -0.9 / 105.7 / 109.5   12.5 / 89.2 / 94.7
``cur_tvalid``     ``clk``      48.7 / 130.9 / 185.3   59.0 / 115.0 / 147.6   124.3 / 87.5 / 94.2    91.1 / 93.4 / 115.6
``fin_tdata``      ``clk``      -62.8 / 136.0 / 198.7  -29.8 / 127.0 / 174.2  -42.4 / 115.3 / 156.7  -11.3 / 113.3 / 173.2
``fin_tlast``      ``clk``      -44.1 / 120.5 / 159.2  -50.9 / 122.2 / 161.9  6.6 / 104.5 / 120.2    -18.8 / 94.4 / 128.1
``fin_tvalid``     ``clk``      -7.1 / 134.6 / 184.9   -24.4 / 121.1 / 157.1  20.5 / 107.1 / 138.8   70.9 / 93.4 / 129.2
``ref_tdata``      ``clk``      -23.8 / 135.6 / 199.9  -13.6 / 130.0 / 189.8  -5.3 / 113.9 / 153.9   66.4 / 96.8 / 127.8
``ref_tlast``      ``clk``      35.9 / 72.3 / 83.0     -23.0 / 106.8 / 138.7  -15.9 / 105.0 / 124.7  21.3 / 70.5 / 87.1
``ref_tvalid``     ``clk``      129.8 / 108.0 / 142.1  166.7 / 117.6 / 176.9  178.7 / 93.7 / 96.9    168.5 / 82.3 / 126.0
``res_tready``     ``clk``      157.8 / 126.5 / 180.3  4.1 / 118.1 / 175.4    149.9 / 103.3 / 96.0   104.2 / 95.3 / 137.3
``ring_in_data``   ``cfg_clk``  214.3 / 54.0 / 68.1    237.6 / 52.7 / 65.9    261.8 / 67.5 / 94.8    186.4 / 61.0 / 76.3
``ring_in_valid``  ``cfg_clk``  139.3 / 43.0 / 45.9    155.0 / 44.6 / 49.3    89.8 / 61.7 / 87.0     102.5 / 56.5 / 67.1
``scan_in``        ``cfg_clk``  19.1 / 44.9 / 63.4     -3.8 / 55.6 / 82.3     4.4 / 57.2 / 78.2      -26.9 / 59.2 / 90.5
``scan_in``        ``clk``      35.3 / 133.3 / 189.8   -8.7 / 127.6 / 176.2   20.7 / 106.8 / 175.0   40.9 / 91.9 / 122.2
=================  ===========  =====================  =====================  =====================  =====================

The shift models give the same figure for every bus but one, the grade
revision's ``res_tready`` hold at SS (175.7 ps in shift, 175.4 ps in func).
The largest hold check of a data input is 136.7 ps at FF (the 1.1 revision's
``cur_tdata``) and 199.9 ps at SS (its ``ref_tdata``). The removal check of
``rst_n`` is larger still, up to 196.1 ps at FF and 310.6 ps at SS in the
low-power revision (section Resets).

The next table gives the reset ports' checks in the grid revisions' models of
the release run R09, in ps at ideal edges. On the rising edge the setup check
is the recovery check and the hold check the removal check. On the falling edge
both time the asserting edge through the clear (section Resets). Up to release
1.7 the models held the setup checks only.

=========  =============  =====  ===============================  ================================
product    port           check  func: rising, falling (SS / FF)  shift: rising, falling (SS / FF)
=========  =============  =====  ===============================  ================================
1.1        ``rst_n``      setup  -234.5, 569.8 / -149.2, 263.4    525.4, 569.9 / 232.4, 263.4
1.1        ``rst_n``      hold   300.4, 122.1 / 187.9, 89.3       300.4, 141.1 / 187.9, 103.8
1.1        ``cfg_rst_n``  setup  -128.7, 335.0 / -74.6, 145.9     254.0, 335.0 / 107.0, 145.9
1.1        ``cfg_rst_n``  hold   159.2, -59.3 / 96.0, -10.9       159.2, 15.0 / 96.0, 25.0
grade      ``rst_n``      setup  -175.9, 611.3 / -127.1, 272.2    533.0, 611.3 / 228.8, 272.2
grade      ``rst_n``      hold   282.8, 56.3 / 186.0, 66.4        282.8, 100.8 / 186.0, 92.9
grade      ``cfg_rst_n``  setup  -147.3, 344.6 / -85.4, 151.9     212.4, 344.6 / 85.0, 151.9
grade      ``cfg_rst_n``  hold   181.6, -22.7 / 108.5, 5.6        181.6, 51.8 / 108.5, 41.6
low-power  ``rst_n``      setup  -245.1, 376.3 / -157.8, 171.1    346.0, 376.3 / 144.7, 171.1
low-power  ``rst_n``      hold   310.6, 158.0 / 196.1, 115.2      310.6, 187.5 / 196.1, 134.0
low-power  ``cfg_rst_n``  setup  -164.9, 281.4 / -92.2, 118.2     185.2, 281.5 / 78.4, 118.2
low-power  ``cfg_rst_n``  hold   195.4, 5.5 / 113.9, 21.4         195.4, 79.3 / 113.9, 57.2
compact    ``rst_n``      setup  -209.5, 461.1 / -134.3, 229.9    430.4, 461.1 / 198.7, 229.9
compact    ``rst_n``      hold   273.0, 106.9 / 171.2, 71.5       273.0, 134.6 / 171.2, 89.7
compact    ``cfg_rst_n``  setup  -168.8, 257.8 / -94.2, 112.7     178.6, 257.8 / 74.1, 112.7
compact    ``cfg_rst_n``  hold   200.7, 7.6 / 116.3, 21.0         200.7, 84.0 / 116.3, 57.8
=========  =============  =====  ===============================  ================================

In shift the release reaches the registers through the test bypass, so its
recovery check is that of a data input. Up to release 1.6 the table gave
releases 1.0 and 1.1 (run R02).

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

Views of release 1.7
--------------------

Release 1.7 writes the four products' abstracts, outline DEFs and timing
models again from their final layouts, which are those of release 1.5. Both
netlists and the SPEF equal those of release 1.6 (``make
views-digest-check``), and so do the standalone constraints, so the worst
slacks of section Views of release 1.6 stand. The figures below come from the
release run R08.

=============================  ====================  ====================  ====================  ====================
check                          1.1 revision          grade revision        low-power             compact
=============================  ====================  ====================  ====================  ====================
LEF, blocked on ``M4``,        26,939.1, 26,933.5,   the same              the same              22,750.3, 22,744.3,
``M5``, ``M7`` (um2)           23,129.3                                                          19,652.5
routing test: pins reached,    567 of 567, 0, 0,     567 of 567, 0, 0,     567 of 567, 0, 0,     567 of 567, 0, 0,
without access, DRC, supply    42 of 42              42 of 42              42 of 42              38 of 38
pins joined
the same, 1.6 abstract         the same              the same              the same              the same
func model at SS, faster /     0.19 / 7.91 ps        0.16 / 8.90 ps        0.08 / 16.70 ps       0.30 / 14.43 ps
slower at most
func model at FF               0.11 / 3.90 ps        0.10 / 7.78 ps        0.07 / 8.63 ps        0.08 / 7.08 ps
shift model at SS              0.19 / 7.91 ps        0.16 / 8.90 ps        0.08 / 16.70 ps       0.30 / 14.43 ps
shift model at FF              0.11 / 3.90 ps        0.10 / 7.78 ps        0.07 / 8.63 ps        0.08 / 7.08 ps
``rst_n`` to the ready         within 0.21 ps        within 0.19 ps        within 0.28 ps        within 0.23 ps
outputs, late
=============================  ====================  ====================  ====================  ====================

The largest gaps are at the same ports in both modes (``scan_in`` hold and
``fin_tvalid`` setup in the 1.1 revision, ``res_tready`` and ``ring_in_valid``
setup in the grade's, ``col_tlast`` hold in the low-power and compact
builds). The routing
test ran with the kit's memories against the 7.56 um channel, and its three
negative cases failed as they must on every product. The rebuilt abstract of
1.6 equals R07's byte for byte on each.

Views of release 1.11
---------------------

Release 1.11 hands off the same four reset revisions with one more cell each:
a buffer between the ``test_mode`` port and its loads, placed and routed by a
second ECO after the reset ECO's hold stage (``flow/test_port_eco.tcl``). The
abstract, outline DEF and pins stay; the netlists, GDS, SPEF, models and
standalone constraints are written again from the new final database.

The buffer is there for the read-back of the models. The model writer leaves
the arcs of inputs that the mode holds out of the slews that it propagates,
while the timer that reads the models back takes a gate's slew from every
input arc, held ones included. Both modes hold ``test_mode``, and it meets
``rst_n`` in the reset synchronizers' test bypass gates. Unbuffered, and with
the models' ideal input edges, its net switched in under a picosecond, and
the timer took the bypass gate's early slew from it: the compact build's
shift model at SS read the early delays from ``rst_n`` to the ready outputs
1.206 to 1.290 ps later than the netlist (run R14), where 1 ps is allowed. A
held edge much slower than the reset's does the same to the late delays where
``test_mode`` enters a gate on the reset's late path. The buffer is a hold
buffer (HB1xp67), whose edge of about 60 ps at the bypass gates is slower than
the reset's there; in the grade revision, whose ``test_mode`` net also reaches
the gate that joins the bypass to the synchronized reset, 25 um from the port,
it is a BUFx2 (runs Q04 and R15). It also keeps your driver of ``test_mode``
out of the block's internal timing; the port's capacitance in the models is
the buffer's input.

In run R15 every view of the four reset revisions passed its read-back and
every negative case failed as it must. Over the 32 arcs from ``rst_n`` to the
ready outputs in each revision's four models, a late delay reads at most
0.165 ps (1.1 revision), 0.390 ps (grade), 0.057 ps (low-power) and 0.012 ps
(compact) shorter, or an early delay that much longer, in the model than in
the netlist. The compact build's shift model at SS gives the early delay to
``col_tready`` as 246.592 ps against the netlist's 246.673 ps. The abstract
equals the product's byte for byte (``make iso-reset-lef-check`` and the
other prefixes).

Views of release 1.9
--------------------

Release 1.9 hands off the reset revisions of release 1.8's grid revisions
(``ime_iso_reset``, ``ime_fast_iso_reset``, ``ime_lp_reset`` and
``ime_compact_reset``). The same flow writes the same views from each reset
ECO's final database into ``build/iso_reset/views/`` and so on, and reads them
back with the same checks. The abstract equals the product's byte for byte
(``make iso-reset-lef-check`` and the other prefixes), since the ECO keeps
every pin and supply shape; the netlists, GDS, SPEF, models and standalone
constraints are new.

In the release run R10 the views of the 1.1, grade and low-power revisions
passed every read-back and their negative cases. Their shift models at SS gave
the early delays from ``rst_n`` to ``col_tready``, ``cur_tready`` and
``fin_tready`` within 0.85 ps of the netlist's (1.1 revision), 0.10 ps (grade)
and 0.54 ps (low-power), where 1 ps is allowed. The compact revision's shift
model at SS failed the same check as its grid revision's did in R09: its early
delays to those three outputs are 1.061, 1.069 and 1.043 ps above the
netlist's (264.118 against 263.057 ps to ``col_tready``). That model does not
count as checked; the compact revision's other models passed. The low-power
revision's views were written from its R10 layout, whose scan chain 7 is
broken (:doc:`integration`, section Known weaknesses).

In the first layouts of the reset ECO, whose own gates loaded the buffered
``rst_n`` net and the core reset synchronizer's last stage, the 1.1 revision's
shift model at SS gave those delays 1.32 to 1.36 ps above the netlist's; the
edit now takes the core reset from the synchronizer's own bypass gates (run
Q01).

Views of release 1.8
--------------------

Release 1.8 hands off the grid revisions of release 1.7's four products
(``ime_iso_grid``, ``ime_fast_iso_grid``, ``ime_lp_grid`` and
``ime_compact_grid``). Each is its product's final layout with M5 and M6
supply straps added over the two current-block register files and the signal
wires in their way rerouted, by a metal-only ECO (:doc:`plan`, section Grid
revisions). The same flow writes the same views from the ECO's final database
into ``build/iso_grid/views/``, ``build/fast_iso_grid/views/``,
``build/lp_grid/views/`` and ``build/compact_grid/views/``, and reads them
back with the same checks. Each view relates to its product's as follows:

=====================  ================================================================
view                   against the product's
=====================  ================================================================
``ime.v``              equal byte for byte
``ime.lef``            equal byte for byte, since the ECO adds no ``M7`` strap and so no
                       supply pin
``ime_pg.v``,          written again from the same netlist, pins and outline
``ime_outline.def``
``ime.gds``            new, with the straps and the rerouted wires
``ime_SS.spef``,       new, extracted from the ECO's final DEF
``ime_FF.spef``
the four models        new, written on the new SPEF, and unlike release 1.7's with the
                       reset ports' hold checks (section Resets)
``ime_func.sdc``,      the same budgets, with the reference registers chosen again from
``ime_shift.sdc``      the new clock arrivals
=====================  ================================================================

``make iso-grid-netlist-check`` compares the final netlist, which the views
copy, and ``make iso-grid-lef-check`` the abstract with the product's, byte
for byte (the prefixes ``fast-iso-grid-``, ``lp-grid-`` and
``compact-grid-`` for the others). Each grid revision's sign-off target runs
both. The product's abstract is the one that release 1.8's flow writes for it,
with the openings of section Abstract. Release 1.7 handed off openings of
0.095 to 0.099 um, so use the new abstract in place of release 1.7's even
though pins and outline stay the same. Sections Abstract, Outline and Routing
test apply to the grid revisions unchanged. The rerouted wires move the
models' checks and arcs, the reset arcs and the window of the reset assertion
(:doc:`integration`, section Reset assertion) a little against the
product's.

Run D02 built the 1.1 revision's grid revision with this flow and read its
views back. Its abstract, outline DEF and both netlists came out equal byte
for byte to the 1.1 revision's, and its standalone constraints name other
reference registers in three of the four pairs of mode and clock. Its models
were at most 0.18 ps faster and 7.91 ps slower than the netlist at the ports
at SS, and 0.10 and 3.90 ps at FF, in both modes, with the largest gaps at
``scan_in`` hold and ``fin_tvalid`` setup as in run R08. Its delays from
``rst_n`` to the ready outputs were those of the 1.1 revision in run R08 or up
to 1.8 ps longer (``col_tready``). The routing test gave every figure of the
1.1 revision in section Routing test again. On its own views the standalone
functional constraints read a worst setup slack of +18.103 ps at SS and a
worst hold slack of +10.710 ps at FF.

In run A01, before the early delays from ``rst_n`` were bounded, the compact
build's shift model at SS gave the early delay to ``col_tready`` 1.12 ps
above the netlist's. That is more than the 1 ps that the read-back now
allows.

In the release run R09 the compact grid revision's shift model at SS failed
this check. Its early delays from ``rst_n`` are longer than the netlist's by
1.118 ps to ``col_tready`` (208.241 against 207.123 ps), 1.029 ps to
``cur_tready`` (238.280 against 237.250 ps) and 1.107 ps to ``fin_tready``
(217.610 against 216.503 ps), where 1 ps is allowed. Its early delay to
``ref_tready`` and its late delays are within 0.11 ps, and its port checks
within their bounds. ``views-check-liberty-shift-SS`` therefore fails on the
compact grid revision, and with it ``make compact-grid-views`` and ``make
signoff-compact-grid``, whose sign-off run itself gave SIGNOFF PASS. That
model does not count as checked. The other three models of the revision
passed their read-back.

The release run R09 wrote and read back the views of the four grid
revisions. The table gives the figures of each revision's read-back, routing
test and sign-off report. A model's gaps compare its slack at every port with
the netlist's: faster is the model's optimism (1 ps allowed) and slower its
pessimism (28 ps allowed). The rows of the reset ports give the largest gap of
the hold check on each edge of ``rst_n`` and ``cfg_rst_n``, and the delays
from ``rst_n`` to the four ready outputs, over the four models of the
revision. A late delay is faster when it is shorter than the netlist's and an
early delay when it is longer.

=============================  ======================  ======================  ======================  ======================
figure                         1.1 revision            grade revision          low-power               compact
=============================  ======================  ======================  ======================  ======================
LEF, blocked on ``M4``,        26,939.7, 26,936.3,     26,939.7, 26,936.3,     26,939.7, 26,936.3,     22,750.9, 22,747.4,
``M5``, ``M7`` (um2)           23,407.9                23,407.9                23,407.9                19,879.4
routing test: pins reached,    567 of 567, 0, 0,       567 of 567, 0, 0,       567 of 567, 0, 0,       567 of 567, 0, 0,
without access, DRC, supply    42 of 42                42 of 42                42 of 42                38 of 38
pins joined
rebuilt 1.6 abstract: nets     567, refused            567, refused            567, refused            567, refused
too close
func model at SS, faster /     0.18 / 7.91 ps          0.17 / 8.89 ps          0.09 / 16.68 ps         0.30 / 14.42 ps
slower at most
func model at FF               0.10 / 3.90 ps          0.10 / 7.77 ps          0.07 / 8.63 ps          0.07 / 7.09 ps
shift model at SS              0.18 / 7.91 ps          0.17 / 8.89 ps          0.30 / 16.68 ps         0.30 / 14.42 ps
shift model at FF              0.10 / 3.89 ps          0.10 / 7.77 ps          0.27 / 8.63 ps          0.07 / 7.09 ps
reset ports' hold, rising      0.00 / 0.08 ps          0.04 / 0.05 ps          0.04 / 0.05 ps          0.00 / 0.07 ps
edge
reset ports' hold, falling     0.01 / 0.24 ps          0.49 / 3.84 ps          0.18 / 0.28 ps          0.03 / 5.77 ps
edge
``rst_n`` to the ready         0.20 / 0.15 ps          0.00 / 0.23 ps          0.00 / 0.28 ps          0.09 / 0.23 ps
outputs, late
the same, early                0.89 / 0.34 ps          0.28 / 0.51 ps          0.34 / 0.24 ps          1.12 / 0.49 ps,
                                                                                                       failed
``ime_func.sdc``, setup at SS  +18.103 / +10.710 ps    +15.859 / +12.616 ps    +21.419 / +13.746 ps    +35.717 / +12.225 ps
/ hold at FF
``ime_shift.sdc``, the same    +483.969 / +10.710 ps   +496.209 / +12.616 ps   +519.417 / +13.746 ps   +521.496 / +12.225 ps
sign-off, func                 +18.103 / +10.710 ps    +15.859 / +12.616 ps    +21.153 / +13.746 ps    +35.717 / +12.225 ps
sign-off, shift                +483.969 / +10.710 ps   +496.208 / +12.616 ps   +519.417 / +13.746 ps   +521.496 / +12.225 ps
=============================  ======================  ======================  ======================  ======================

The models are slower than the netlist by most at the same ports in both
modes, as in run R08: ``fin_tvalid`` setup in the 1.1 revision,
``ring_in_valid`` setup in the grade revision and ``col_tlast`` hold in the
low-power and compact revisions. The largest gap of a reset port's hold check
is that of the falling edge of ``cfg_rst_n``, where the models are up to 3.84
ps (grade) and 5.77 ps (compact) slower than the netlist. The compact
revision's early delays from ``rst_n`` failed in the shift model at SS, as
given above.

The standalone constraints give sign-off's worst slacks in all but one case,
to within 0.001 ps. In the low-power revision ``ime_func.sdc`` reads a worst
setup slack of +21.419 ps at SS where sign-off and the project's constraints
read +21.153 ps. The 0.266 ps is the difference between the late clock
arrivals of the two files' reference registers on ``clk``, which the
read-back allows. No target holds a grid revision's standalone constraints to
sign-off's slacks (section What is not checked).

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
LEF                 a pin's own shape added back to the ``M5`` obstruction      the obstruction covers the pin
                                                                                (``ref_tready``)
outline DEF         the notch's inner corner 1 um lower                         die area differs from the GDS
Liberty, shift      ``rst_n`` to ``ref_tready`` 50 ps faster                    the arc is out of its bounds
(SS)
Liberty (SS)        the falling-edge hold check of ``rst_n`` 50 ps smaller      ``rst_n``'s falling-edge hold
                                                                                is out of its bounds
reset assertion     the SS report without the latest ends of ``rst_n``          no late ends of ``rst_n``
reset assertion     ``ref_tready``'s output budget at 300 ps instead of 330     the constraints' budget differs
                                                                                from the limits'
routing test        one signal pin moved 2 um inside the west edge, under the   no access point for the pin
                    obstruction
routing test        the stand-ins moved down to 1 um above the notch edge,      a stand-in lies in the channel
                    into the channel
routing test        the ``ref_`` pins' ports moved 20 um north, above the       a ``ref_`` net does not pass
                    channel                                                     the channel
routing test        the abstract of release 1.6, rebuilt                        wires too close to the
                                                                                obstruction
routing test        the first ``VDD`` strap cut to 30 to 40 um, between two     the pin has no via to an M8
                    ``VDD`` straps of the chip                                  strap
constraints (func)  the reference fill's input budget at 300 ps instead of 330  ``ref_`` port slacks differ
sign-off's slack    the SPEF of the layout tool's own extraction, as release    worst setup at SS more than
(func, SS)          1.5 handed off, for a product of release 1.7                0.5 ps from sign-off's
grid compare        the 1.1 revision's grid netlist with one flop's scan input  the netlist differs from the
                    (the 100th) tied to 0                                       product's
grid compare        the 1.1 revision's grid abstract with the left edge of its  the abstract differs from the
                    first ``VDD`` strap moved to x 0.001 um                     product's
==================  ==========================================================  ==============================

``make views-negative`` runs the routing test's cases first
(``views-route-negative``), and ``make views-reset-assertion-negative`` reads
the reports of ``views-reset-assertion``. From release 1.8 each grid
revision's sign-off target (``make signoff-iso-grid`` and so on) runs both
after its views, so the release run tries these cases on every product. The
case with the layout tool's SPEF needs sign-off's figures of the product and
is skipped on the grid revisions, which have none (section Views of release
1.8). ``make signoff`` runs the two grid compares once, on the 1.1 revision's
grid revision, as ``make grid-netlist-check-negative``.

What is not checked
-------------------

- The GDS is read back only for its outline and pins. Its layout is judged by
  sign-off's DRC and LVS.
- The models' power and the memories' timing inside them rest on the memories'
  typical-only views, so they are estimates.
- The reset ports' bound is not in the models (section Resets), and the
  read-back does not compare their setup checks (the recovery check and the
  asserting edge's setup check) with the netlist. Only section Resets relates
  the asserting edge's setup check to the netlist's latest arrival, on the
  views of the release run R09.
- The grid revisions' standalone constraints are not compared with sign-off's
  worst slacks, and the negative case with the layout tool's SPEF does not run
  on them, because ``runs/r06_signoff_slacks.tsv`` names release 1.7's
  products only. ``runs/r07_abstracts.sha256`` names only those four as well,
  so a grid revision's rebuilt abstract of release 1.6 is not compared with
  its sum (section Routing test).
- The grid compares are tried on a bad input for the 1.1 revision's grid
  revision only. No target compares a grid revision's outline DEF and supply
  netlist with its product's.
- The routing test's stand-ins block only ``M1`` to ``M4``, as the kit's
  memory abstract does, so the test does not show that the ``ref_`` wires fit
  in the channel when your cache blocks every layer up to ``M7`` (section
  Routing test).
- The match of the models' arcs from ``rst_n`` with the netlist rests on the
  ``test_mode`` buffer's edge at the gates where it meets the reset, which was
  chosen for each product by the read-back's figures (section Views of
  release 1.11). The grade revision's figure, 0.39 ps in run Q04, is the
  closest to the bound.
- The models are checked at their ports under the block's own budgets, one
  load (10 fF) and ideal input edges. Other loads and slews are read from the
  same tables but are not compared with the netlist.
