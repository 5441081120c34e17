R03: release 1.2
================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of commit
8ca491a, beside the locked limits, with ``build`` linked to an empty folder, an
empty HOME and eight threads. It built the layout of release 1.0, ran the hold
ECO of release 1.1 on it, and judged 1.1 with the release bars, its own checks
and its views (``make signoff-1.1``). It then built the 1.125 GHz grade from
synthesis, with the pins of 1.0's floorplan, and judged it in the same way,
with the comparison of its abstract against 1.1's and that comparison's
negative test (``make signoff-fast``). CI ran on another clean clone of the
same commit beside it. The run took 76 minutes, of which the
sign-off of 1.1 took 16 minutes and that of the grade 18.

::

    SIGNOFF PASS ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    vt_share: PASS, SLVT share 9.11% is at most 32.0%
    power_ratio: PASS, idle at 7.45% of full load is at most 15.0%
    power_ratio: PASS, merge at 8.58% of full load is at most 35.0%
    checks: every own check passed on the final layout
    views: every view written and read back in build/eco/views
    PASS  frozen       4 of 4 items passed, 154 s
    PASS  slack        42 of 42 items passed, 193 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ime_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    vt_share: PASS, SLVT share 11.48% is at most 32.0%
    gating_share: PASS, 95.53% is at least 92.0%
    scan: every chain shifts its full length
    xcheck: no control output unknown after reset
    power_ratio: PASS, idle at 6.31% of full load is at most 15.0%
    power_ratio: PASS, merge at 7.43% of full load is at most 35.0%
    checks: every own check passed on the final layout
    views: every view written and read back in build/fast/views
    lef-compare: outline, origin and every pin's shapes are equal
    fast-lef-compare-negative: the comparison failed on the moved pin, as it must

Both record checks compared the run's figures with those in
``runs/signoff.csv``, 1.1's with S05's and the grade's with S07's, and every
figure came out equal. The layouts are the same to the byte: the routed DEF
of 1.0 and the ECO's DEF equal those of R02, and the grade's final DEF equals
the one that S07 signed off.

====================================  ===================  ===================
figure                                1.1                  grade
====================================  ===================  ===================
core clock                            941 ps               889 ps
setup, func SS                        +33.9 ps             +23.9 ps
setup, shift SS                       +500 ps              +491 ps
hold, func and shift FF               +11.7 ps             +12.7 ps
cells synthesized                     44,187               45,201
placed cells                          52,256               55,652
standard-cell area                    8,190.5 um2          8,392.5 um2
SLVT share                            9.11%                11.48%
gated flops                           95.53%               95.53%
DRC beyond the stock block            0                    0
router violations                     0                    0
static IR drop (VDD / VSS)            2.43% / 2.11%        2.54% / 2.21%
power, full load, TT                  79.41 mW             82.98 mW
standard cells, full load             25.58 mW             27.45 mW
idle / merge-only, cell power         7.45% / 8.58%        6.31% / 7.43%
block_cycles                          2,148.1              2,148.1
line / branch coverage                100% / 99.8%         100% / 99.8%
mutants, all / control                28 of 30, 20 of 20   28 of 30, 20 of 20
====================================  ===================  ===================

The grade's ``frozen`` check held its ports, pins, pin order and outline to
the routed layout of 1.0 that the same run built, with 0 changes. Its other
frozen figures (9,246 cells added, 5,210 removed, 33,708 resized, 46,405
moved, 63,308 nets routed again) only show that the grade is a layout of its
own. The release bars found nothing open in ``signoff/pending``, and
``tb/pending`` does not exist.

Not run here: the negative tests of the views and of the own checks, and the
probed bench. ``make fast-views-negative`` on the grade's views of S07, the
same layout, refused each of the five broken views; CI runs ``make
script-faults``, the floorplan check's negative test and the probed bench.
``make signoff-1.0`` is not part of the release run; release 1.0's layout is
the one that run S06 signed off, rebuilt byte for byte here. The antenna
check is not applicable, because the kit has no antenna rules.

The abstract comparison asks for 1.1's views with ``make hold-eco-views``,
which reruns their read-back checks although ``make signoff-1.1`` had just
run them; that took about 10 of the 76 minutes.
