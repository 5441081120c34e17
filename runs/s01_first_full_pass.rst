S01: first full pass and sign-off
=================================

The placed design of P02 taken through the clock tree, global and detailed
routing, fill and the GDS merge (4 minutes 20 seconds on eight threads from
synthesis), then the whole sign-off in 28 minutes: 23 checks passed.

The clock tree hangs each memory's clock pin on a buffer of its own, placed
before the tree at the row point nearest the pin and balanced by the tree
builder; hanging the pins on the nearest leaf put all four window banks on one
net, 637 ps late against registers at 316 to 366 ps. With the buffers the
registers spread over 18 ps at SS, the memories lie within 14 ps of them, and
the port registers within 10 ps of the mean.

Sign-off's failures and their causes:

- ``slack``: functional setup at SS missed by 30.4 ps on ``rst_n`` to
  ``fin_tready``, and shift mode by 4.6 ns on ``rst_n`` to the ready outputs.
  Register-to-register setup met by 25.5 ps; hold met by 5.6 ps at FF.
- ``crossings``: ``rst_n`` reached about 300 core flops in functional mode.
  Synthesis had built the reset bypass ``test_mode ? rst_n : stages[1]`` with
  the added term ``rst_n | stages[1]``, which the case analysis cannot block;
  the same term gave the functional reset-to-ready miss.
- ``electrical``: 12 pins of the ``scan_en`` net at 451 ps of slew against
  320 ps, because repair left the test controls alone under their case
  analysis; ``ref_tvalid`` met logic without a port buffer.
- ``structure``: the 57 input bits and 37 output bits that the interface
  leaves unused were not listed.
- ``mutants``: 25 of 30, from a bench older than M02.

=========================  ===============
figure                     S01
=========================  ===============
register setup, SS         +25.5 ps
hold, FF                   +5.6 ps
clock latency, SS          282 ps
clock skew                 28.4 ps
port register skew         16.8 ps
static IR drop             1.61%
power (full window, TT)    78.9 mW
router violations          0
DRC beyond stock           0
placed cells               51,062
=========================  ===============
