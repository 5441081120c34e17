P03: the z-order RTL in the frozen outline
==========================================

The flow ran on the z-order RTL (44,195 cells and 10,502 registers at
synthesis, against 43,199 and 10,098 before) with the bank-channel rows and
the notch blockage of F01, first to placement and then through GDS, with
sign-off's slack, electrical, clocks and routing checks on the results. Three
faults came up, one after the other, and each was fixed at its cause before
the next run.

**The outline grew.** The floorplan still sized the L from the synthesized
area, so 2% more cells gave an outline of 223.776 x 149.040 um instead of the
one frozen at the RTL freeze. The outline is now a setting, the floorplan takes
it, and the floorplan check fails on any other outline (it failed on the grown
placement). The utilization of the L at the first floorplan is now 52.63%
(6,689.4 um2 of cells and 7,490.6 um2 of memories over 26,943.4 um2).

**Metal past the outline.** The read-back of the LEF against the GDS found 216
shapes reaching past the south and north edges, by up to 23 nm: the rows ended
on the die edge, and their rails, which are centred on the row edges, took
the grid's via stacks and the M7 strap ends with them. None reached into the
notch. The rows now stop one row height inside those edges, and the memories
stand on the first and last rows. The GDS of the next run had no shape outside
the outline.

**A wire too close to the notch.** Sign-off's routing check found one M5 wire
of ``ref_tready`` 0.059 um below the notch edge, against the 0.072 um that the
notch, read as a wide obstruction, needs. The router had not seen it, because
the notch blockage on M5 starts 0.072 um above the edge since F01, to clear the
pin ends. A strip of M5 blockage one wide spacing deep now lines the edge
below the notch, open a spacing around each ``ref_`` pin, and the ``ref_`` pins
stand five tracks (0.24 um) apart so that the strip's pieces between them are
wide. The next run passed the routing check.

===============================  ==========================  ==============================
figure                           first run (grown outline)   last run (frozen, inset, strip)
===============================  ==========================  ==============================
outline                          223.776 x 149.040 um        222.048 x 147.960 um
setup at placement, ideal clock  +8.9 ps                     -
setup, func SS (sign-off)        passed                      +33.9 ps
hold, FF (sign-off)              passed                      +3.1 ps
router markers                   0                           0
sign-off routing check           1 marker (M5 spacing)       passed
shapes past the outline          216 (up to 23 nm)           0
===============================  ==========================  ==============================

Only the checks named above ran on these layouts; the full sign-off ran on the
last one as S04.
