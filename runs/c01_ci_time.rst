C01: CI on its own
==================

CI of release 1.5 took 24.7 minutes with the release run beside it and 21.7
minutes after it, against the 20 asked. ``make ci`` ran its 33 steps one after
the other at eight threads. Timed one by one on a clean clone at commit
c3315fd, with other jobs on the machine, they took 1,696 s in all. The
longest were the low-power build's mutants (162 to 360 s over four runs), the
mutants (167 s), sign-off's early checks (98 to 133 s each, four of them),
the placements with their syntheses (117 to 121 s for 1.0 and the low-power
build) and the isolation patch's proof (94 s). Two syntheses ran twice from
the same inputs: the frozen RTL for the isolation proof, which 1.0 also
synthesizes, and the patched RTL of the compact build, which the low-power
build also synthesizes. Their netlists and input records were byte for byte
equal.

``make ci`` now builds what every group reads in a shared phase, copies the two
syntheses instead of repeating them, and runs the rest in three groups side by
side (``flow/ci.mk``). The synthesized netlists and the placed and floorplan
DEFs of all four builds came out byte for byte equal at 2, 4 and 8 threads, so
the groups' thread counts change no result.

``.ci/run`` ran on a clean clone of commit 3a5d367 with an empty HOME and
nothing else on the machine, and passed in 594 s (9.9 minutes)::

    ci lowpower: every target passed in 425 s
    ci release: every target passed in 475 s
    ci sources: every target passed in 554 s
    ci: all steps passed in 594 s

==================  =======  =====================================================
group               threads  time
==================  =======  =====================================================
shared              15       40 s (quick checks, patched RTL, 1.0's floorplan)
sources             7        554 s (mutants 184 s, low-power mutants 140 s, proof
                             of the isolation patch 96 s, its negative case 54 s)
release             4        475 s (1.0 and grade placements with their early
                             checks 148 and 178 s)
lowpower            4        425 s (early checks 144 and 145 s)
==================  =======  =====================================================

With one group's input broken in a copy (a line added to the compact build's
sources file), that group stopped at ``compact-sources-check``, the other two
ran to their end, and ``make ci`` failed with the group's log printed. Peak
memory of the three groups side by side was not measured. The sources group
sets the time, and its proof of the isolation patch cannot move to another
group, since both its steps use the frozen synthesis folder.
