R05: release 1.4
================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of commit
d2691cc, beside the locked limits, with ``build`` linked to an empty folder, an
empty HOME and eight threads. It built the layout of release 1.0, ran the hold
ECO of release 1.1 on it and judged 1.1 (``make signoff-1.1``), built and
judged the 1.125 GHz grade (``make signoff-fast``), the low-power build
(``make signoff-lp``) and the compact build (``make signoff-compact``) from the
low-power build's patched RTL, each with the release bars, its own checks and
its views. CI ran on another clean clone of the same commit beside it and
passed in 20.2 minutes. The run took 140 minutes: 38 for 1.1, 34 for the grade, 33 for the low-power
build and 34 for the compact build.

::

    SIGNOFF PASS ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    compact-sources-check: signoff/ime_compact.sources.toml matches the build's floorplan
    vt_share: PASS, SLVT share 13.45% is at most 32.0%
    gating_share: PASS, 93.08% is at least 92.0%
    layout-checks: every check passed on build/compact/final/ime.def and build/compact/final/ime.v
    power_ratio: PASS, full-load cell power of 17.8279 mW is at most 18.25 mW
    power_ratio: PASS, idle at 9.15% of full load is at most 15.0%
    power_ratio: PASS, merge at 10.79% of full load is at most 35.0%
    isolation-check: all 4912 isolation gates of synthesis stand in build/compact/final/ime.v as they were
    power_breakdown: PASS, 54864 instances attributed, 17.8279 mW, in 9 s
    idle clocks: 153224 idle column-cycles without a column clock edge, 153208 with
      still rate terms and group start, 2998 idle cycles without an operand clock edge, 0 errors
    views: every view written and read back in build/compact/views
    lef-compare: every signal pin has the edge and the place in the order of the reference

The four record checks compared the run's figures with those in
``runs/signoff.csv`` (1.1's of S05, the grade's of S07, the low-power build's
of S10 and the compact build's of S11), and every figure came out equal. The
layouts are the same to the byte: the routed DEF of 1.0 and the ECO's DEF of
1.1 equal those of R04, the grade's final DEF equals R04's, the low-power
build's final DEF equals the one that S10 signed off, and the compact build's
the one that S11 signed off. Each product's own checks passed: SLVT share,
gating share, all 8 chains shifting, the four-state check, the floorplan check
and the power ratios, with the power targets of the low-power and compact
builds. The isolation checks of both builds found all 4,912 gates as
synthesized and refused the swapped gate of their negative cases. The probed
bench passed its 12 runs with the idle-clock monitor in both builds.

====================================  ===================  ===================  ===================  ===================
figure                                1.1                  grade                low-power build      compact build
====================================  ===================  ===================  ===================  ===================
outline                               222.048 x 147.960    222.048 x 147.960    222.048 x 147.960    207.360 x 138.240
L area                                26,943.4 um2         26,943.4 um2         26,943.4 um2         22,754.6 um2
core clock                            941 ps               889 ps               941 ps               941 ps
setup, func SS                        +33.9 ps             +23.9 ps             +21.4 ps             +35.7 ps
setup, shift SS                       +500 ps              +491 ps              +519 ps              +522 ps
hold, func and shift FF               +11.7 ps             +12.7 ps             +13.7 ps             +12.2 ps
cells synthesized                     44,187               45,201               46,671               46,671
placed cells                          52,256               55,652               55,500               54,856
registers                             10,502               10,502               6,782                6,782
standard-cell area                    8,190.5 um2          8,392.5 um2          7,395.4 um2          7,364.4 um2
SLVT share                            9.11%                11.48%               14.90%               13.45%
gated flops                           95.53%               95.53%               93.08%               93.08%
DRC beyond the stock block            0                    0                    0                    0
router violations                     0                    0                    0                    0
static IR drop (VDD / VSS)            2.43% / 2.11%        2.54% / 2.21%        2.43% / 2.11%        2.34% / 2.18%
power, full load, TT                  79.41 mW             82.98 mW             71.69 mW             71.65 mW
standard cells, full load             25.58 mW             27.45 mW             17.87 mW             17.83 mW
idle / merge-only, cell power         7.45% / 8.58%        6.31% / 7.43%        9.30% / 10.90%       9.15% / 10.79%
block_cycles                          2,148.1              2,148.1              2,148.1              2,148.1
line / branch coverage                100% / 99.8%         100% / 99.8%         100% / 99.8%         100% / 99.8%
mutants, all / control                28 of 30, 20 of 20   28 of 30, 20 of 20   29 of 30, 20 of 20   29 of 30, 20 of 20
====================================  ===================  ===================  ===================  ===================

The compact build's ``frozen`` check held its ports and pin order to the
routed layout of 1.0 that the same run built, with 0 changes, and its goals
held the bounding area (28,665 um2, at most 28,812) and hold. Its abstract
keeps every signal pin on the edge and at the place in the order of 1.1's
(``make compact-lef-check``), and the check refused the copy with two pins
swapped. The low-power build's abstract equals 1.1's in outline and every pin
shape. The power breakdowns of both builds found no switching logic cell in
an idle column or rate unit in the merge-only and idle windows. The release
bars found nothing open in ``signoff/pending``, and ``tb/pending`` does not
exist.

Not run here: the negative tests of the views and of most own checks, and the
probed bench's negative cases. ``make compact-views-negative`` on the compact
build's views of S11, the same layout, refused each broken view; ``make
lp-bench-probe-negative`` failed each of its four cases on the patched RTL that
both builds read (run L04); CI runs ``make script-faults``, the floorplan
check's negative tests, among them the compact build's larger L, and the
probed bench of 1.0. ``make signoff-1.0`` is not part of the release run;
release 1.0's layout is the one that run S06 signed off, rebuilt byte for byte
here. The antenna check is not applicable, because the kit has no antenna
rules.
