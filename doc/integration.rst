Integration notes
=================

These notes give what you need to place one ``ime`` engine in the encoder: its
outline and pins, supplies, clocks and resets, test access and the views that
``make views`` writes. The figures come from the full sign-off run S03 in
``runs/``; those that rest on the memories' typical-only models (power, IR
drop, timing through the memories) are estimates.

Outline and pins
----------------

The block is an L: a rectangle of ``W x H`` with its north-east corner
removed for the reference cache's SRAMs. Nothing of the block lies in the
notch, on any layer, so the cache's macros may abut the notch edges.

==========================  =====================================
item                        value
==========================  =====================================
width ``W``                 222.048 um
height ``H``                147.960 um
inner corner of the notch   (133.056, 81.540) um
bounding box                32,854.2 um2
area of the L               26,943.4 um2
==========================  =====================================

Pins are on M4 (west and south edges) and M5 (the notch's horizontal inner
edge). The ``ref_`` pins start at the notch's inner corner and run east along
its horizontal edge, so the cache drives them across the notch boundary; the
eastern window bank stands against the notch's vertical edge and leaves no pin
room there.

==========================================  ==========================
ports                                       edge
==========================================  ==========================
``ref_*``                                   notch, horizontal edge
``cur_*``, ``col_*``                        west
``ring_*``, clocks, resets, test ports      west
``fin_*``, ``res_*``                        south
==========================================  ==========================

Every input goes to a register through one buffer, and every output comes
from a register through one buffer, except the ``tready`` outputs, which the
asynchronously asserted reset forces low, and ``res_tready``, which acts on
the result register in the cycle it is seen. The port budgets of the interface
count from the mean clock arrival at the registers, and the port registers
sit within 30 ps of that mean at every corner.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's supply pins, as vertical M7 straps of
0.544 um at a 10.8 um pitch over the whole L. The block uses M1 to M7; M8 and
M9 are yours. The static drop was judged with the block fed where horizontal
M8 straps of the chip grid, assumed at a pitch of 21.6 um for each net,
cross the M7 pins.

=====================================  =============================
item                                   value
=====================================  =============================
full-load power (workload, TT)         79.6 mW, of which memories 53.8 mW (estimate)
supply current at 0.7 V                114 mA
static IR drop, block share            2.42% (VDD), 2.08% (VSS)
=====================================  =============================

The 3% limit is the block's own share, from its supply pins. The drop in the
chip's M8 and M9 grid comes on top and is yours to budget.

Clocks and resets
-----------------

``clk`` is the core clock (941 ps at SS, 0.63 V, 100 C); ``cfg_clk`` is the
configuration clock at 5 ns, asynchronous to it. Both enter on the west edge.
The core tree's insertion delay is 301 ps at SS (225 ps at TT, 184 ps at FF). Each domain has its own
active-low reset, asserted asynchronously and released through a two-flop
synchronizer; see the specification, section Resets, for what each one does
alone.

Test
----

Full scan on eight chains, seven on ``clk`` and one on ``cfg_clk``
(``scan_in[7]`` to ``scan_out[7]``). Shift at 100 MHz with ``scan_en`` and
``test_mode`` at 1; ``test_mode`` bypasses both reset synchronizers so that the
tester drives the resets directly. The scan flops have an inverted output, so a
chain of odd length inverts the stream.

=======  =========  ========
chain    clock      flops
=======  =========  ========
0 to 6   ``clk``    1,385 or 1,386 each
7        cfg_clk    393
=======  =========  ========

The four reset-synchronizer flops have no scan twin and are on no chain.

Views
-----

``make views`` writes, under ``build/views/``, the GDS, the LEF abstract, the
Liberty timing views at SS and FF (each written in a session of its own, from
constraints without the slow library's driving cell), the netlist, the
parasitics (SPEF) at each corner and the constraints of both modes.
