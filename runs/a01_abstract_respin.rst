A01: an abstract that a chip router can reach, and shift-mode models
======================================================================

Release 1.6 blocked every layer from ``V0`` to ``M7`` of the abstract over the
whole L, so each signal pin on ``M4`` and ``M5`` and each supply strap on
``M7`` lay under an obstruction of its own layer. These runs rewrote the four
products' abstracts, added the outline DEF and the scan shift models, routed
each abstract in a test top level, and ran sign-off's IR check with the chip's
M8 straps at twice the assumed pitch. The layouts are those of run R07
(``make starts-check``), and so are the netlists and SPEF (``make
views-digest-check``, ``runs/r07_views.digest``).

Abstract
--------

The abstract is now written in a session of its own (``flow/views_lef.tcl``).
On each pin's layer the obstruction is the L less every pin shape grown by the
layer's clearance: the spacing to wide metal (0.072 um on ``M4``, ``M5`` and
``M7``) plus half the longest via landing on the layer (0.023 um on ``M4``,
0.027 um on ``M5`` and ``M7``). The LEF check derives the same clearances from
the technology LEF and expects exactly that obstruction::

    check_lef: M4 open around 238 pin shapes by 0.095 um, 26939.1 um2 blocked
    check_lef: M5 open around 329 pin shapes by 0.099 um, 26933.5 um2 blocked
    check_lef: M7 open around 42 pin shapes by 0.099 um, 23129.3 um2 blocked
    check_lef: outline DEF with 6 corners and 609 pin shapes
    check_lef: PASS, the LEF matches the GDS outline, pins and supply straps

With the pin ``ref_tready`` covered again on ``M5``, and with the outline DEF's
notch corner 1 um lower, the check failed as it must::

    check_lef: FAIL the obstruction on M5 covers pin ref_tready or its clearance of 0.099 um
    check_lef: FAIL the outline DEF's die area differs from the GDS outline by 88.992 um2

Routing test
------------

``make views-route`` placed each abstract in a test top level 17.28 um larger
on every side, with two ``fakeram7_64x256`` of the kit against a channel of
7.56 um in front of the 131 ``ref_`` pins (131 / (0.5 x 36.46 tracks per um on
``M4`` and ``M6``) = 7.19 um, on the 0.54 um step), an M8 and M9 grid at the IR
check's pitch, and a port on the edge for each signal pin.
``views-route-covered`` rebuilt the abstract of release 1.6 from the new one;
it equals R07's abstract of each product byte for byte
(``runs/r07_abstracts.sha256``).

===================================  ==================  ==================  ==================  ==================
figure                               1.1 revision        grade revision      low-power build     compact build
===================================  ==================  ==================  ==================  ==================
blocked on ``M4``, 1.6 / 1.7 (um2)   26,943.4 /          26,943.4 /          26,943.4 /          22,754.6 /
                                     26,939.1            26,939.1            26,939.1            22,750.3
blocked on ``M5``, 1.6 / 1.7 (um2)   26,943.4 /          26,943.4 /          26,943.4 /          22,754.6 /
                                     26,933.5            26,933.5            26,933.5            22,744.3
blocked on ``M7``, 1.6 / 1.7 (um2)   26,943.4 /          26,943.4 /          26,943.4 /          22,754.6 /
                                     23,129.3            23,129.3            23,129.3            19,652.5
blocked on the other 11 layers       26,943.4, both      26,943.4, both      26,943.4, both      22,754.6, both
pins reached, 1.6 / 1.7              567 / 567 of 567    567 / 567 of 567    567 / 567 of 567    567 / 567 of 567
pins without access, 1.6 / 1.7       0 / 0               0 / 0               0 / 0               0 / 0
DRC after routing, 1.6 / 1.7         0 / 0               0 / 0               0 / 0               0 / 0
supply pins joined, 1.6 / 1.7        42 / 42 of 42       42 / 42 of 42       42 / 42 of 42       38 / 38 of 38
===================================  ==================  ==================  ==================  ==================

Global routing had no overflow and no net stayed unrouted in any run. The
router reached the covered pins of the 1.6 abstract as it reached the new
ones: each wire comes in along the pin's own track from outside the L and
ends 0.024 to 0.036 um inside the pin, and the router does not count the
block's own obstruction around it as a fault. In this router the test
therefore cannot tell the two abstracts apart, and what the openings gain is
shown only by the rules they are derived from. The test does not model a
chip's congestion, and it does not force a wire to turn or a via to land at a
pin.

The negative cases failed for the fault put in, on all four abstracts::

    [ERROR DRT-0073] No access point for u_ime/cur_tdata[0] (ime).
    views-route: pin ref_tdata[101] is not reached
    views-route: VDD pin at x 218.816 has no via to an M8 strap

The first is one signal pin moved 2 um inside the west edge, under the
obstruction. The second puts the stand-ins 1 um above the notch edge, over the
channel, where 31 pins could not be routed. The third cuts the first ``VDD``
strap to 30 to 40 um, between two ``VDD`` straps of the chip.

Shift-mode models
-----------------

Each product now has ``ime_shift_SS.lib`` and ``ime_shift_FF.lib``, written
from the shift constraints without their driving cell. Both modes' models are
written through the reset synchronizers' clear (``flow/views_model.sdc``), so
they hold a delay arc from ``rst_n`` to the four ready outputs. The model
writer also puts an attribute of its own on those pins, which it declares in
the library's header as Liberty allows. A first version of the views deleted
it after writing, and that edit failed on the declaration and stopped the
first attempt at the release run, so the models now stay as written. Read back against the
netlist and SPEF in shift mode with the functional models' bounds (1 ps
faster, 28 ps slower), the shift models gave:

==================  =================================  ==============================  ===============
product             SS, faster / slower at most        FF, faster / slower at most     result
==================  =================================  ==============================  ===============
1.1 revision        0.19 ps (``scan_in`` hold) /       0.11 / 3.90 ps                  pass
                    7.91 ps (``fin_tvalid`` setup)
grade revision      0.16 ps (``res_tready`` setup)     0.10 / 7.78 ps                  pass
                    / 8.90 ps (``ring_in_valid``
                    setup)
low-power build     0.08 ps (``ref_tdata`` setup)      0.07 / 8.63 ps                  pass
                    / 16.70 ps (``col_tlast`` hold)
compact build       0.30 ps (``scan_in`` hold) /       0.08 / 7.08 ps                  pass
                    14.43 ps (``col_tlast`` hold)
==================  =================================  ==============================  ===============

The arcs from ``rst_n`` to the ready outputs lay within 0.3 ps of the netlist
in late delay. The early delays from the reset ports, whose hold both modes
cut, are printed and not bounded. At the compact build's SS one of them in
the shift model (``rst_n`` to ``col_tready``) lies 1.12 ps above the
netlist's, more than the 1 ps that the other figures may differ by. With
``rst_n`` to ``ref_tready`` 50 ps faster in the slow shift model, the check
failed::

    check_views: FAIL arc rst_n to ref_tready max: the model's delay is out of its bounds

Without timing through the clear, the functional models had no arc from
``rst_n`` to the ready outputs, and the shift models' arcs through the test
bypass alone came out 27 to 56 ps too fast on the falling edge at SS. The
removal checks of the reset ports are not in
any model, since both modes cut hold from those ports and the writer then
writes no hold arc.

Reset arcs
----------

``make views-reset-arcs`` gives the netlist's delays from each reset port to
every output that it reaches, with the SPEF, the mode's standalone
constraints, the 5% derates and a 10 fF load. ``cfg_rst_n`` reaches no output.
``rst_n`` reaches the four ready outputs (late / early, ps):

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

In func only the asserting edge passes the clear. In shift the early figure is
the release through the test bypass. Timed through the clear under the
functional bound (``set_max_delay 941 -ignore_clock_latency`` from the port),
the 1.1 revision's ``rst_n`` to ``ref_tready`` reads -157 ps, because the
port's input delay counts from the reference register's clock arrival (about
300 ps), which the bound does not take out. Port to port the path is 468.4 ps
against the 611 ps that 941 ps less the output budget of 330 ps leaves (grade
revision 506.5 ps against 559 ps). Sign-off does not time through the clear,
so it does not see this path.

IR drop at twice the pitch
--------------------------

``make ir-wide-pitch`` ran sign-off's IR check alone (``--only ir``, each with
its own ``--out``) on each product's final layout, with the feed points of M8
straps 43.2 um apart for each net (``VDD`` at y = 10.8 um + k x 43.2 um, ``VSS``
half a pitch above), 68 and 55 points in place of 123 each:

=================  ====================  ====================
product            VDD, 21.6 / 43.2 um   VSS, 21.6 / 43.2 um
=================  ====================  ====================
1.1 revision       2.43 / 4.57%          2.11 / 2.69%
grade revision     2.54 / 4.79%          2.21 / 2.83%
low-power build    2.43 / 4.58%          2.11 / 2.70%
compact build      2.34 / 4.09%          2.18 / 3.04%
=================  ====================  ====================

::

    fail drop/VDD: 4.571 % (at most 3), 32 mV at u_cur_store.u_left.u_macro (4.18, 73.056)
    note: static, with ideal supplies: VDD at the 68 points of power.sources; VSS at the 55 points of power.sources

The worst point stays at the current store's left memory, which then lies
19.1 um from the nearest ``VDD`` feed instead of 2.9 um. The figures at 21.6 um
are sign-off's of run R07. All are estimates, as the memories' currents rest on
their typical-only models, and no limit was judged by them. The integration
notes now give each product's share and what is left to the chip.

Not checked
-----------

The test top level is routed by the router that the project uses, and no other
router read the abstract. The early delays from the reset ports are not
bounded. The grade revision's and the low-power build's views were checked in
these runs only for the shift models, the reset arcs and the routing test; the
release run R08 checks every view of all four.
