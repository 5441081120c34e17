R04: release 1.3
================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of commit
68a7dcf, beside the locked limits, with ``build`` linked to an empty folder, an
empty HOME and eight threads. It built the layout of release 1.0, ran the hold
ECO of release 1.1 on it and judged 1.1 (``make signoff-1.1``), built and
judged the 1.125 GHz grade (``make signoff-fast``), and built and judged the
low-power build from its patched RTL (``make signoff-lp``), each with the
release bars, its own checks and its views, and the grade and the low-power
build with the comparison of their abstracts against 1.1's. CI ran on another
clean clone of the same commit beside it and passed in 16.5 minutes. The run
took 112 minutes: 38 for 1.1, 46 for the grade and 28 for the low-power build.

::

    SIGNOFF PASS ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    vt_share: PASS, SLVT share 15.27% is at most 32.0%
    gating_share: PASS, 93.08% is at least 92.0%
    power_ratio: PASS, full-load cell power of 17.7158 mW is at most 23.0 mW
    power_ratio: PASS, idle at 9.43% of full load is at most 15.0%
    power_ratio: PASS, merge at 11.00% of full load is at most 35.0%
    layout-checks: every check passed on build/lp/final/ime.def and build/lp/final/ime.v
    power_breakdown: PASS, 54827 instances attributed, 17.7158 mW, in 8 s
    idle clocks: 153224 idle column-cycles without a column clock edge, 153208 with
      still rate terms and group start, 2998 idle cycles without an operand clock edge, 0 errors
    views: every view written and read back in build/lp/views
    lef-compare: outline, origin and every pin's shapes are equal

The three record checks compared the run's figures with those in
``runs/signoff.csv`` (1.1's of S05, the grade's of S07 and the low-power
build's of S09), and every figure came out equal. The layouts are the same to
the byte: the routed DEF of 1.0 and the ECO's DEF of 1.1 equal those of R03,
the grade's final DEF equals R03's, and the low-power build's final DEF
equals the one that S09 signed off. Each product's own checks passed: SLVT
share, gating share, all 8 chains shifting, the four-state check, the
floorplan check and the power ratios. The probed bench of the low-power build
passed its 12 runs with the idle-clock monitor.

====================================  ===================  ===================  ===================
figure                                1.1                  grade                low-power build
====================================  ===================  ===================  ===================
core clock                            941 ps               889 ps               941 ps
setup, func SS                        +33.9 ps             +23.9 ps             +38.5 ps
setup, shift SS                       +500 ps              +491 ps              +608 ps
hold, func and shift FF               +11.7 ps             +12.7 ps             +14.3 ps
cells synthesized                     44,187               45,201               46,671
placed cells                          52,256               55,652               54,819
registers                             10,502               10,502               6,782
standard-cell area                    8,190.5 um2          8,392.5 um2          7,330.8 um2
SLVT share                            9.11%                11.48%               15.27%
gated flops                           95.53%               95.53%               93.08%
DRC beyond the stock block            0                    0                    0
router violations                     0                    0                    0
static IR drop (VDD / VSS)            2.43% / 2.11%        2.54% / 2.21%        2.43% / 2.11%
power, full load, TT                  79.41 mW             82.98 mW             71.54 mW
standard cells, full load             25.58 mW             27.45 mW             17.72 mW
idle / merge-only, cell power         7.45% / 8.58%        6.31% / 7.43%        9.43% / 11.00%
block_cycles                          2,148.1              2,148.1              2,148.1
line / branch coverage                100% / 99.8%         100% / 99.8%         100% / 99.8%
mutants, all / control                28 of 30, 20 of 20   28 of 30, 20 of 20   29 of 30, 20 of 20
====================================  ===================  ===================  ===================

The low-power build's ``frozen`` check held its ports, pins, pin order and
outline to the routed layout of 1.0 that the same run built, with 0 changes.
Its power breakdowns (``make lp-power-breakdowns``) gave the same figures as
run L04: 17.72 against 1.1's 25.58 mW at full load, and no switching logic
cell in an idle column or rate unit in the merge-only and idle windows. The
release bars found nothing open in ``signoff/pending``, and ``tb/pending``
does not exist.

Not run here: the negative tests of the views and of the own checks, and the
probed bench's negative cases. ``make lp-views-negative`` on the low-power
build's views of S09, the same layout, refused each broken view; ``make
lp-bench-probe-negative`` failed each of its four cases (run L04); CI runs
``make script-faults``, the floorplan check's negative test and the probed
bench of 1.0. ``make signoff-1.0`` is not part of the release run; release
1.0's layout is the one that run S06 signed off, rebuilt byte for byte here.
The antenna check is not applicable, because the kit has no antenna rules.
The abstract comparisons now write 1.1's LEF without rerunning its read-back
checks, which saved about 10 minutes against R03 for each build compared.
