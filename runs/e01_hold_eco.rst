E01 to E04: hold ECO on the routed layout of 1.0
================================================

The layout of release 1.0 was rebuilt with ``make gds`` from a checkout of
e957a82, whose flow, settings, constraints and RTL are those of 2ef0ccc. Sign-off's
slack check (``--only slack``) on the rebuilt layout gave R01's figures
exactly: setup +33.859 ps in func at SS, hold +3.069 ps at FF in both modes.
The ECO stage (``make hold-eco``, ``flow/hold_eco.tcl``) was then developed
on that routed database in the four attempts E01 to E04 below, each judged by
sign-off's ``slack``, ``frozen`` and, from E03 on, ``electrical`` checks.

Hold ends of 1.0
----------------

Sign-off's FF timing of 1.0 has the same 154 ends below +10 ps in func and in
shift, 52 of them below +8 ps. 151 are scan-in pins of flops stitched to a
near neighbour, and 3 are write-data pins of window banks 2 and 3::

    0.003069 u_sad_array.g_column[9].u_sad.reference_q[15]$_DFF_P_/SI
    0.005028 u_sad_array.g_column[4].u_sad.current_q[75]$_DFF_P_/SI
    0.006652 u_window.g_bank[2].u_bank.u_macro/wd_in[42]
    0.007445 u_window.g_bank[3].u_bank.u_macro/wd_in[118]
    0.007956 u_window.g_bank[3].u_bank.u_macro/wd_in[33]

The flow's last hold repair runs in the routing stage on the global routes
(``estimate_parasitics -global_routing``) with a margin of 5 ps, and it ended
at +5.00 ps. Detailed routing follows with no repair after it. Scan was
stitched after placement, ahead of the clock tree, so the scan-in paths were
in both hold repairs, and both repairs timed the fast corner. The cause is
therefore the step from estimated to extracted wires. The worst path, timed
by the router on its estimate and on its own extraction of the same routed
database, shows where the 1.8 ps went:

=====================================  ================  =========  =========
worst path (``reference_q[15]/SI``)    global routes     extracted  sign-off
=====================================  ================  =========  =========
leaf buffer to launching clock pin     3.3 ps            1.1 ps
leaf buffer to capturing clock pin     4.6 ps            4.1 ps
clock-to-QN (SDFHx4, SLVT)             23.4 ps           23.1 ps
wire from QN to SI                     0.1 ps            0.1 ps
hold slack                             +5.0 ps           +3.2 ps    +3.1 ps
=====================================  ================  =========  =========

Both flops hang on the same leaf of column 9's gated clock, and the data path
is one flop's output straight into its neighbour's scan input. Its slack is
the launching flop's clock-to-output less the hold time, the 8 ps
uncertainty and the skew between the two clock pins, so it moves with the
extracted leaf wire alone. The bank data pins hang on a write-data net that
feeds all four banks; there the estimate was 4.7 ps too optimistic by the
router's extraction (+13.3 against +8.6 ps) and 6.7 ps by sign-off's
(+6.65 ps).

A later build of the flow would repair hold once more on extracted wires after
detailed routing, in the routing stage, as this ECO does, and would aim that
repair 3 ps above the target because sign-off reads some ends up to 2.5 ps
lower than the router's extraction. Release 1.0's scripts stay as they are.

Attempts
--------

Each attempt pads the fast corner's hold ends on the router's extraction with
``repair_timing -hold``, places the new cells with every cell of 1.0 locked,
and routes the changed nets globally and then in detail. The stage's own
figures are the router's extraction; the last columns are sign-off's.

====  =================================================  ======  =========  ======  =========  ===========
run   change                                             cells   router's   nets    hold FF    electrical
                                                         added   hold FF    routed  sign-off
====  =================================================  ======  =========  ======  =========  ===========
E01   aim 14 ps, ends that meet the aim padded too       2,457   -          -       -          -
E02   aim 12 ps, misses only, 1.0 cells held in size     383     +12.1 ps   765     +10.755    not run
      and place, a second round on the new wires
E03   aim 13 ps                                          640     +13.0 ps   1,285   +11.708    fail
E04   aim 13 ps, new cells sized for their loads         640     +13.0 ps   1,283   +11.708    pass
====  =================================================  ======  =========  ======  =========  ===========

E01 stopped on the stage's own guard: the repair resized 1,361 cells of
1.0 to make up setup, and kept padding ends that already met the aim. From
E02 on, every cell of 1.0 is held in size and place during the repair,
only misses are padded, and only the RVT delay cells and BUFx2 are offered.
Routing a net again changed its tree, so that bank 2's ``wd_in[33]``, which
was not padded, fell from +15.9 to +5.5 ps; a second round on the new wires
padded it and three more. E02 met the +10 ps goal by 0.8 ps. Sign-off
reads the scan-in ends up to 1.3 ps and the memory pins up to 2.5 ps lower
than the router, so E03 aims 1 ps higher. Its sign-off run failed the
electrical check on one delay cell in front of bank 3's ``wd_in[118]``::

    fail slew/func/SS: 1 pins over; worst hold11810/Y 0.3287 ns (at most 0.32)

An HB1xp67 is a weak driver, and the memory pin with its wire is a 14 fF
load. E04 sizes the new cells for slew and capacitance in each round,
with the cells of 1.0 held; four delay cells became BUFx2, and sign-off's
electrical check passes. In every run from E02 on, sign-off's frozen check
passed with ports, pins, pin order, outline, clock tree, logic and placement
kept (0 cells removed, resized or moved), and setup in func at SS stayed at
+33.858 ps, since the padded paths are scan-in paths and port inputs with
setup to spare.

E04 is the ECO of release 1.1. The same ends of the fast corner, by sign-off
before (1.0) and after (E04, as R02 judged it)::

    before  after     end
    0.003069  0.016546  u_sad_array.g_column[9].u_sad.reference_q[15]$_DFF_P_/SI
    0.005028  0.018205  u_sad_array.g_column[4].u_sad.current_q[75]$_DFF_P_/SI
    0.006652  0.035378  u_window.g_bank[2].u_bank.u_macro/wd_in[42]
    0.007445  0.031271  u_window.g_bank[3].u_bank.u_macro/wd_in[118]
    0.007956  0.037414  u_window.g_bank[3].u_bank.u_macro/wd_in[33]

The worst end after the ECO is another scan input, at +11.708 ps::

    0.011708  u_result.result_data[36]$_DFF_P_/SI
    0.011819  u_sad_array.g_column[3].u_sad.reference_q[12]$_DFF_P_/SI
    0.011942  u_window.g_entry[1].entry_data[14]$_DFF_P_/SI

The figures of E04 against release 1.0, from S05, which judged the layout of
E04 in full (R02 rebuilt it and found the same):

=================================  ===================  ===================
figure                             R01 (1.0)            E04 (S05)
=================================  ===================  ===================
hold, func FF                      +3.1 ps              +11.7 ps
hold, shift FF                     +3.1 ps              +11.7 ps
setup, func SS                     +33.9 ps             +33.9 ps
cells added                        -                    640
nets routed again                  -                    1,283
placed cells                       51,616               52,256
SLVT share                         9.23%                9.11%
DRC beyond the stock block         0                    0
static IR drop (VDD / VSS)         2.43% / 2.11%        2.43% / 2.11%
power, full load, TT               79.37 mW             79.42 mW
idle standard-cell power           1.905 mW (7.46%)     1.905 mW (7.45%)
=================================  ===================  ===================

E01 to E03 had only the checks named above, since each was replaced before a
full run.
