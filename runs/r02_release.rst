R02: release 1.1
================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of commit
94d31d2, beside the locked limits, with ``build`` linked to an empty folder, an
empty HOME and eight threads. It built the layout of release 1.0 from
synthesis to the routed database, ran the hold ECO on it, filled it and wrote
its GDS, then ran the whole sign-off of release 1.1 with the release bars
applied, the project's own checks on the ECO's layout, the three power windows
side by side, and wrote and read back every hand-off view from the ECO's
database. It took 38 minutes.

::

    PASS  frozen       7 of 7 items passed, 168 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  slack        42 of 42 items passed, 157 s
    PASS  mutants      2 of 2 items passed, 1064 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    vt_share: PASS, SLVT share 9.11% is at most 32.0%
    gating_share: PASS, 95.53% is at least 92.0%
    scan: every chain shifts its full length
    xcheck: no control output unknown after reset
    power_ratio: PASS, idle at 7.45% of full load is at most 15.0%
    power_ratio: PASS, merge at 8.58% of full load is at most 35.0%
    checks: every own check passed on the final layout
    check_lef: PASS, the LEF matches the GDS outline, pins and supply straps
    views: every view written and read back in build/eco/views

The record check compared the figures with those that S05 wrote, and every
one came out equal. The layout picture of the README was drawn from this
run's layout with ``make hold-eco-picture``. The frozen check held the layout to the routed database
of 1.0 that the same run built (ports, pins, pin order, outline, clock tree,
logic and placement, 0 changes).

=================================  ===================  ===================
figure                             R01 (1.0)            R02 (1.1)
=================================  ===================  ===================
hold, func FF                      +3.1 ps              +11.7 ps
hold, shift FF                     +3.1 ps              +11.7 ps
setup, func SS                     +33.9 ps             +33.9 ps
setup, shift SS                    +500 ps              +500 ps
cells added by the ECO             -                    640
cells removed, resized or moved    -                    0
nets routed again                  -                    1,283
placed cells                       51,616               52,256
standard-cell area                 8,153.1 um2          8,190.5 um2
SLVT share                         9.23%                9.11%
DRC beyond the stock block         0                    0
static IR drop (VDD / VSS)         2.43% / 2.11%        2.43% / 2.11%
power, full load, TT               79.37 mW             79.42 mW
standard cells, full load          25.53 mW             25.58 mW
idle / merge-only, cell power      7.46% / 8.60%        7.45% / 8.58%
line / branch coverage             99.5% / 99.4%        100% / 99.8%
=================================  ===================  ===================

The hold figures are sign-off's ``hold_slack_func_FF_ns`` and
``hold_slack_shift_FF_ns``; the goals of 1.1 ask for at least +10 ps, and for
at least +20 ps of setup in func at SS. Coverage rose with the bench's
held-back rows and entries, not with the ECO.

Not run here: the negative tests and the probed bench. Right after R02, ``make
views-negative`` on the views of the same ECO layout (in the build folder of
E04 and S05) refused each of the five broken views, and ``make
checks-negative`` failed each own check on its bad input. CI runs the probed
bench. ``make signoff-1.0`` is not part of a release run of 1.1. The antenna
check is not applicable, because the kit has no antenna rules.
