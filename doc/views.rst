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
pin, so that no pin lies under an obstruction of its layer. Your router treats
the obstruction as wide metal, and it may end a wire or land a via on the pin.
The opening around each pin shape is therefore the layer's spacing to wide
metal plus half the longest side of any via landing on that layer:

=====  ==========================  ====================  =========  ===============
layer  spacing to wide metal (um)  longest landing (um)  clearance  pin shapes
=====  ==========================  ====================  =========  ===============
M4     0.072                       0.046 (``VIA45``)     0.095 um   238 signal
M5     0.072                       0.054 (``VIA56``)     0.099 um   329 signal
M7     0.072                       0.054 (``VIA67``,     0.099 um   42 supply
                                   ``VIA78``)                       (38 compact)
=====  ==========================  ====================  =========  ===============

The openings are cut out of the L alone. They reach 0.179 um into the L on the
west edge, 0.183 um on the south edge and 0.195 um on the notch edge, where the
pins are longer. Where two pins stand closer than an opening's width, their
openings merge into one slot along the edge. The ``ref_`` pins stand 0.240 um
apart and their openings 0.222 um wide, so an 18 nm strip of obstruction stays
between each two. Up to release 1.6 each layer was blocked over the whole L,
pins included.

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
holds:

- a recovery check of ``rst_n`` and ``cfg_rst_n`` against their clocks, on
  the rising (releasing) edge, as a setup arc,
- a setup check on the falling (asserting) edge of each reset port, which
  times the assertion through the clear into the registers that the
  synchronized reset clears at the next edge,
- a delay arc from ``rst_n`` to each of the four ready outputs, through the
  clear (functional) and through the clear and the test bypass (shift).

The asserting edge needs no timing in the design: the synchronized reset
stays asserted until two edges after the port is released, so every register
that it resets synchronously takes it at a later edge. Sign-off does not time
through the clear. Leave the falling-edge check out if your flow does not
time reset assertion.

The removal check is not in the models. Both modes' constraints cut hold
from the reset ports (``set_false_path -hold``), and the model writer then
writes no hold arc at all. It cannot write the removal on one edge alone. The
bound of the reset ports (``set_max_delay 941 -ignore_clock_latency`` in
func, 10 ns in shift) is not in the models either, since a model has no clock
latency to leave out. ``cfg_rst_n`` reaches no output. The netlist's own
delays from ``rst_n`` to each output that it reaches are given below, with
the SPEF and the mode's standalone constraints, the 5% derates and a 10 fF
load, timed through the clear. In func the clear passes the asserting edge
alone. In shift the early figure is the release through the test bypass.

================  ===============  ===============  ===============  ===============
product, mode     ``col_tready``   ``cur_tready``   ``fin_tready``   ``ref_tready``
                  SS, FF           SS, FF           SS, FF           SS, FF
================  ===============  ===============  ===============  ===============
1.1, func         352.8 / 287.7,   336.1 / 274.5,   313.9 / 259.6,   468.4 / 393.3,
                  187.4 / 154.2    176.1 / 144.5    165.5 / 137.0    245.6 / 206.4
1.1, shift        352.8 / 261.1,   336.1 / 246.7,   313.9 / 234.3,   468.4 / 374.3,
                  187.4 / 136.9    176.1 / 127.8    165.5 / 119.5    245.6 / 190.0
grade, func       394.0 / 327.5,   411.5 / 333.9,   359.0 / 297.2,   506.5 / 424.0,
                  203.1 / 168.4    212.2 / 171.7    190.6 / 158.1    268.0 / 224.5
grade, shift      394.0 / 275.4,   411.5 / 285.6,   359.0 / 247.6,   506.5 / 379.0,
                  203.1 / 137.1    212.2 / 140.1    190.6 / 128.3    268.0 / 195.3
low-power, func   204.1 / 165.3,   292.2 / 236.1,   273.1 / 221.5,   382.4 / 315.3,
                  120.1 / 98.3     159.5 / 129.8    161.3 / 131.9    224.4 / 185.8
low-power, shift  204.1 / 129.6,   292.2 / 198.1,   273.1 / 186.2,   382.4 / 284.2,
                  120.1 / 74.2     159.5 / 107.5    161.3 / 108.5    224.4 / 166.2
compact, func     283.9 / 238.5,   316.2 / 267.1,   301.5 / 249.0,   395.8 / 329.8,
                  159.7 / 134.8    176.6 / 149.4    169.8 / 141.3    227.3 / 190.2
compact, shift    283.9 / 207.1,   316.2 / 237.3,   301.5 / 216.5,   395.8 / 301.7,
                  159.7 / 113.0    176.6 / 127.0    169.8 / 119.7    227.3 / 170.8
================  ===============  ===============  ===============  ===============

The figures are late / early delays in ps, at SS and then at FF, from ``make
views-reset-arcs`` in the release run R08. ``cfg_rst_n`` reaches no output.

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
                                               port budgets, every port's setup and hold slack agrees: the
                                               model may be 1 ps faster and 28 ps slower at most; every
                                               delay from an input to an output (``rst_n`` to the ready
                                               outputs) is in both and within the same bounds, except the
                                               early delay from a port whose hold is cut; the functional
                                               model in func, the shift model
                                               (``views-check-liberty-shift-C``) in shift
``views-reset-arcs``       timer               the netlist gives a late and an early delay from each reset
                                               port to every output that it reaches, in both modes at both
                                               corners (``checks/reset_arcs_M_C.tsv``)
``views-route``            router              the abstract routes in a test top level (section Routing
                                               test)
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

Routing test
~~~~~~~~~~~~

``make views-route`` (``flow/views_route.tcl``) places the abstract
unrotated at the origin of a test top level whose die reaches 17.28 um past
the block on every side. The margin is a whole multiple of 8.64 um, the least
common multiple of the track steps on ``M1`` to ``M7``, so the block's pins
stay on the test's tracks, which the test checks. Two of the kit's memories
(``fakeram7_64x256``, read from the platform) stand for the reference cache in
the notch, 1 um above the channel in front of the ``ref_`` pins, with routing
blockages on ``M5`` to ``M7`` over them, because a cache routes its own wires
there. The channel is 7.56 um, derived in the integration notes (section
Outline). ``M8`` straps run every 21.6 um for each net at the offsets that the
IR check assumes, ``M9`` straps every 43.2 um, and each block ``M7`` pin is
joined to the ``M8`` straps that cross it. Every signal pin gets a port on the
test's edge (west pins on the west edge, south pins on the south edge, ``ref_``
pins on the east edge inside the channel), and the router routes them, globally
and then in detail.

The test passes when both routing steps finish with no global overflow, no
pin without an access point, no net unrouted, no DRC violation after detailed
routing and on the whole test layout, every signal pin reached by a wire of
its net, and every ``M7`` supply pin joined by a via to an ``M8`` strap of its
own net. ``make views-route-covered`` runs the same test on the abstract of
release 1.6, rebuilt from the new one by blocking each layer over the whole L.
It must equal release 1.6's abstract byte for byte (``runs/r07_abstracts.sha256``),
and its outcome is recorded, not judged.

Setup and hold arcs
~~~~~~~~~~~~~~~~~~~

Each model gives a setup and a hold check for every input, against the clock
pin, so its figures include the tree's insertion delay. The table gives the
largest check of each bus at ideal edges on the clock and the data pin, in
the functional models of the four ordered products, as ``make views`` prints
it (``scripts/liberty_arcs.py``) in the release run R08. Each cell holds the
setup check at SS, the hold check at FF and the hold check at SS, in ps.

=================  ===========  =====================  =====================  =====================  =====================
bus                clock        1.1 rev.               grade rev.             low-power              compact
=================  ===========  =====================  =====================  =====================  =====================
``col_tdata``      ``clk``      -71.9 / 135.5 / 194.9  -53.4 / 126.3 / 171.5  -10.2 / 108.1 / 136.3  1.7 / 93.3 / 122.6
``col_tlast``      ``clk``      -72.0 / 133.1 / 187.9  -23.1 / 114.3 / 134.7  24.1 / 104.1 / 125.2   38.5 / 86.0 / 95.6
``col_tvalid``     ``clk``      113.0 / 130.3 / 187.1  31.6 / 120.2 / 158.1   100.6 / 92.9 / 105.5   62.7 / 94.2 / 141.0
``cur_tdata``      ``clk``      -66.1 / 136.6 / 193.8  -52.8 / 126.0 / 169.2  -12.5 / 112.9 / 148.3  -0.3 / 96.3 / 127.2
``cur_tlast``      ``clk``      -67.2 / 124.5 / 170.7  -41.6 / 123.7 / 157.0  -0.4 / 105.3 / 109.0   12.5 / 89.2 / 94.7
``cur_tvalid``     ``clk``      48.7 / 130.8 / 185.1   59.0 / 115.0 / 147.6   124.8 / 87.1 / 93.6    91.1 / 93.4 / 115.6
``fin_tdata``      ``clk``      -62.8 / 136.0 / 198.7  -29.8 / 127.0 / 174.2  -42.1 / 115.0 / 156.3  -11.3 / 113.3 / 173.2
``fin_tlast``      ``clk``      -43.9 / 120.3 / 158.9  -50.9 / 122.2 / 162.0  7.0 / 104.2 / 119.8    -18.8 / 94.4 / 128.1
``fin_tvalid``     ``clk``      -6.9 / 134.5 / 184.7   -29.5 / 121.1 / 160.7  21.0 / 106.8 / 138.4   70.9 / 93.4 / 129.2
``ref_tdata``      ``clk``      -23.8 / 135.6 / 199.9  -13.6 / 130.0 / 189.8  -5.0 / 113.6 / 153.6   66.4 / 96.8 / 127.8
``ref_tlast``      ``clk``      35.9 / 72.3 / 82.8     -23.1 / 106.8 / 138.7  -15.6 / 104.7 / 124.3  21.3 / 70.5 / 87.1
``ref_tvalid``     ``clk``      129.9 / 108.0 / 142.1  166.6 / 117.7 / 176.9  179.1 / 93.3 / 96.3    168.5 / 82.3 / 126.0
``res_tready``     ``clk``      157.8 / 126.4 / 180.0  3.5 / 118.4 / 176.0    150.5 / 103.0 / 95.5   104.2 / 95.3 / 137.3
``ring_in_data``   ``cfg_clk``  214.3 / 54.0 / 68.1    237.6 / 52.7 / 65.8    261.8 / 67.5 / 94.8    186.4 / 61.0 / 76.3
``ring_in_valid``  ``cfg_clk``  139.3 / 43.0 / 45.9    155.0 / 44.6 / 49.2    89.8 / 61.7 / 87.0     102.5 / 56.5 / 67.1
``scan_in``        ``cfg_clk``  17.7 / 45.5 / 64.5     -3.4 / 55.1 / 81.8     3.0 / 57.8 / 79.3      -26.9 / 59.2 / 90.5
``scan_in``        ``clk``      31.8 / 133.9 / 190.7   -8.8 / 127.6 / 176.1   21.1 / 106.7 / 174.7   40.2 / 90.8 / 123.2
=================  ===========  =====================  =====================  =====================  =====================

The shift models give the same figure for every bus but one, the grade
revision's ``res_tready`` hold at SS (176.2 ps in shift, 176.0 ps in func).
The largest hold check is 136.6 ps at FF (the 1.1 revision's ``cur_tdata``)
and 199.9 ps at SS (its ``ref_tdata``).

The reset ports have setup checks only. The rising edge is the recovery
check, and the falling edge the asserting edge through the clear (section
Resets):

==============  ===============  ===============================  ================================
product         port             func: rising, falling (SS / FF)  shift: rising, falling (SS / FF)
==============  ===============  ===============================  ================================
1.1 revision    ``rst_n``        -234.5, 569.6 / -149.2, 263.3    525.2, 569.8 / 232.3, 263.4
                ``cfg_rst_n``    -128.7, 335.0 / -74.6, 145.9     254.0, 335.0 / 107.0, 145.9
grade revision  ``rst_n``        -176.0, 617.9 / -127.2, 275.9    538.3, 617.9 / 232.4, 275.9
                ``cfg_rst_n``    -147.3, 344.6 / -85.4, 151.9     212.4, 344.6 / 85.0, 151.9
low-power       ``rst_n``        -244.6, 377.8 / -157.5, 172.0    347.6, 377.8 / 145.6, 172.0
                ``cfg_rst_n``    -164.9, 281.4 / -92.2, 118.2     185.2, 281.5 / 78.4, 118.2
compact         ``rst_n``        -209.5, 461.1 / -134.3, 229.9    430.4, 461.1 / 198.7, 229.9
                ``cfg_rst_n``    -168.8, 257.8 / -94.2, 112.7     178.6, 257.8 / 74.1, 112.7
==============  ===============  ===============================  ================================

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
routing test        one signal pin moved 2 um inside the west edge, under the   no access point for the pin
                    obstruction
routing test        the stand-ins moved onto the notch edge, over the channel   a ``ref_`` pin is not reached
routing test        the first ``VDD`` strap cut to 30 to 40 um, between two     the pin has no via to an M8
                    ``VDD`` straps of the chip                                  strap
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
- The reset ports' bound and removal check are not in the models (section
  Resets). The early delays from the reset ports, whose hold is cut, are
  printed but not bounded. At the compact build's SS the shift model's
  early ``rst_n`` to ``col_tready`` delay lies 1.1 ps above the netlist's.
- The views' negative cases other than the routing test's did not run in the
  release run R08. They ran on the 1.1 revision after the last change to the
  views (run A01).
- The routing test shows that a chip's router reaches every pin. It cannot
  tell the abstracts of release 1.6 and 1.7 apart, because the router reached
  the covered pins of 1.6 along their own tracks as well (section Routing
  test).
- The models are checked at their ports under the block's own budgets, one
  load (10 fF) and ideal input edges. Other loads and slews are read from the
  same tables but are not compared with the netlist.
