S05: recorded sign-off of the hold ECO
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 84e12a9 with eight
threads, on the build folder of E01 to E04: the routed layout of 1.0 and the
ECO's database of E04 were current, so only sign-off, the own checks and the
views ran. Sign-off judged the configuration of release 1.1 and wrote its
figures to ``runs/signoff.csv`` under the name ``ime_eco``, which the record
check of a release run compares against.

::

    PASS  frozen       7 of 7 items passed, 190 s
    PASS  electrical   13 of 13 items passed, 179 s
    PASS  slack        42 of 42 items passed, 184 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ime_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    power_ratio: PASS, idle at 7.45% of full load is at most 15.0%
    power_ratio: PASS, merge at 8.58% of full load is at most 35.0%
    checks: every own check passed on the final layout

The goals of 1.1 read ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``
at 0.011708 (at least 0.01), ``setup_slack_func_SS_ns`` at 0.033858 (at least
0.02) and ``setup_slack_shift_SS_ns`` at 0.50013. The frozen check found 0
changes to ports, pins, pin order, outline, clock tree, logic and placement,
with 640 cells added, 0 removed, resized or moved, and 1,283 nets routed again.
The bench ran with the held-back rows and entries of the quadrants and
temporal run, and coverage rose to 100% of lines and 99.8% of branches. The
mutants are unchanged at 28 of 30 and 20 of 20.

The three power windows ran side by side, each on three threads, where they
ran one after another in R01. All figures equal those of the release run R02,
which :doc:`r02_release` gives against R01.
