S06: release 1.0 judged again
=============================

``make signoff-1.0`` ran on commit 892ab9d with six threads, on the build
folder of E01 to E04 and S05, where ``make gds`` had rebuilt the layout of
release 1.0 from the flow of 2ef0ccc. It shows that the configuration of 1.0
still runs after its shared part moved to ``signoff/ime.common.toml``, and
that 1.0 still signs off with the bench of 1.1.

::

    SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    power_ratio: PASS, idle at 7.46% of full load is at most 15.0%
    power_ratio: PASS, merge at 8.60% of full load is at most 35.0%
    checks: every own check passed on the final layout
    views: every view written and read back in build/views

The record check compared every figure with R01's in ``runs/signoff.csv``
under ``ime`` and found them equal: setup +33.859 ps in func at SS, hold
+3.069 ps at FF. The bench of 1.1 passed on the RTL and both netlists of 1.0.
It took 41 minutes.
