A02: the abstract's access, and the routing test's channel
==========================================================

Release 1.7's abstract blocked every cut layer over the L and the metal above
and below each pin, yet its openings allowed for a via landing on the pin,
and its routing test reached every pin of the 1.6 abstract too (run A01).
These runs derived the openings from the access that the abstract allows,
rebuilt the routing test around the channel, and ran both on the four products
of release 1.7 (layouts of run R06, views rebuilt in place).

Openings
--------

A pin is reached only along its own layer from outside the outline, by a wire
of the pin's width that continues it. The clearance on each pin's layer is
the larger of the spacing table's widest row at the pin's run along the
obstruction and the end-of-line spacing. The pins (0.024 um) are narrower
than the rule's end width (0.025 um), so the end-of-line spacing applies to
them. The via-landing term is gone.

=======  ======================  ===========  ===============  ============
layer    spacing to wide metal   end of line  clearance, 1.8   1.7
=======  ======================  ===========  ===============  ============
M4       0.072 um                0.024 um     0.072 um         0.095 um
M5       0.072 um                0.024 um     0.072 um         0.099 um
M7       0.072 um                not applied  0.072 um         0.099 um
=======  ======================  ===========  ===============  ============

The layout tool's database gives a script no end-of-line rule, so both
``flow/views_lef.tcl`` and ``scripts/check_lef.py`` read it from the
technology LEF's text. The LEF check passed on all four products, with 26,939.7,
26,936.3 and 23,407.9 um2 blocked on ``M4``, ``M5`` and ``M7`` (compact build
22,750.9, 22,747.4 and 19,879.4 um2). The outline DEFs came out unchanged. Its
negative cases failed as they must on all four::

    FAIL the obstruction on M5 covers 5910.849 um2 of the notch
    FAIL the obstruction on M5 covers pin ref_tready or its clearance of 0.072 um
    FAIL the outline DEF's die area differs from the GDS outline by 88.992 um2

Release 1.7's abstract is refused by the new check as well, by 0.595 um2
(0.605 um2 on the compact build).

Routing test
------------

The stand-ins (two ``fakeram7_64x256`` of the kit) now stand exactly on the
channel's north edge, 7.56 um above the notch's horizontal edge, with what
their own abstract blocks: ``M1`` to ``M4`` over their whole area, no cut
layer and nothing above ``M4``. The test had put them 1 um higher with
blockages of its own on ``M5`` to ``M7``. A new report (``route/channel.tsv``)
gives each ``ref_`` net's wire inside the channel and north of it, and fails a
net with no wire in the channel, any wire north of it, or no crossing of the
notch's east edge inside it. A second new check fails any wire closer to the
block's obstruction than the spacing to wide metal. The router does not count
a wire that runs into the block's own obstruction at a pin, which is how it
passed the 1.6 abstract.

====================================  ========================  ========================
figure                                1.1 rev., grade rev.,     compact build
                                      low-power build
====================================  ========================  ========================
``ref_`` nets through the channel     131 of 131                131 of 131
wire of a net in the channel          55.9 to 94.1 um           55.9 to 94.0 um
wire north of the channel             0 um                      0 um
pins reached, without access          567 of 567, 0             567 of 567, 0
DRC after routing                     0                         0
nets too close to the obstruction     0                         0
supply pins joined                    42 of 42                  38 of 38
1.6 abstract                          refused, 567 nets too     refused, the same
                                      close
====================================  ========================  ========================

Negative cases, each refused on all four products::

    [ERROR DRT-0073] No access point for u_ime/cur_tdata[0] (ime).
    views-route: FAIL, stand-in u_cache_0 lies in the channel
    views-route: net ref_tlast does not pass the channel: 7.560 um of wire in it, 124.411 um north of it, does not cross the east edge
    views-route: VDD pin at x 218.816 has no via to an M8 strap

The third is new: the ``ref_`` ports of the test top level moved 20 um north.
A trial with openings of 0.071 um gave 197 pins without access, 342 DRC
violations and 197 nets too close; with 0.048 um, 380 violations.

Not shown
---------

The stand-ins block only ``M1`` to ``M4``, so the router may cross them on
``M5`` to ``M7``. The channel report shows that it did not for the ``ref_``
nets, but the test does not show that 131 wires fit in 7.56 um where your
cache blocks every layer up to ``M7``. With the stand-ins moved into the
channel, the test now fails on its own placement check, not on unreached
pins as in A01. The stand-ins leave the notch's eastern 20.5 um free. The
distance check measures wires, not vias, and grows boxes squarely, which is
stricter than the LEF's rule at corners.
