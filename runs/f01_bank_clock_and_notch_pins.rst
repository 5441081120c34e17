F01: bank clock pins and the notch's pin edge
=============================================

Two weaknesses that S03 left as observations were fixed at their cause on the
RTL of S03, and the flow ran from the floorplan through GDS. Sign-off's slack,
electrical, routing and clocks checks ran on the result; the rest of sign-off
did not run on this layout.

The clock pins of the window banks are the northmost pins of their pin edges,
and the channels between the banks had no rows, since the row pieces between
the halos fell under the 14 um that a row with taps needs. Each bank's clock
buffer stood 19 to 80 um from its pin, and bank 3's pin hung on an 84 um wire.
The floorplan now puts four short rows with end caps at the north end of both
bank channels, kept free by a placement blockage that the clock tree stage
lifts before it places each memory's buffer at the nearest free site, 2 to 3 um
from the pin. The flow's clock report now holds every clock pin, the memories'
included, to the 60 ps that register pins get, reads the typical corner, and
fails the stage when a pin is over; a second report on the routed block uses
the router's extraction. Run on the S03 layout, it failed at both points, as it
must.

The router's 262 markers (131 shorts and 131 end-of-line faults) sat where each
``ref_`` pin ends at the notch edge, on which the notch's M5 blockage started.
The blockage now starts 0.072 um above the edge, the layer's wide-metal
spacing; gaps of 0.024 and 0.048 um still left 131 spacing markers. The
floorplan check now also fails on any wire, via or patch that reaches into
the notch, and it failed on a copy of the final DEF with one ``ref_`` wire moved
there.

=================================  ===================  ===================
figure                             S03                  F01
=================================  ===================  ===================
bank 3 clock-pin slew, TT          67.0 ps              18.5 ps
(sign-off's wires; banks 0 to 2)   28.8 / 36.6 / 60.1   19.2 / 18.2 / 18.6
worst register clock-pin slew, TT  34.3 ps              36.6 ps
router markers, last pass          262                  0
setup, func SS                     +41.8 ps             +35.0 ps
hold, FF                           +5.9 ps              +6.4 ps
clock latency, SS                  301 ps               268 ps
clock skew                         12.6 ps              14.9 ps
port-register skew                 6.4 ps               8.5 ps
=================================  ===================  ===================

The README's 63.7 ps for bank 3 came from the router's extraction; the same
database reads 62.8 ps there, and 67.0 ps with sign-off's wires. Not run on
F01: DRC, LVS, IR, power, the function checks, scan shift, the four-state check
and the Vt and gating shares. The notch wire check judges a via by its centre.
