R06: release 1.5
================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of commit
9b5b80e, beside the locked limits, with ``build`` linked to an empty folder,
an empty HOME and eight threads for the layouts. It built every layout one
after the other (release 1.0, its hold ECO, the isolation revision of 1.1,
the 1.125 GHz grade, its final stage and its isolation revision, the
low-power build and the compact build), checked that the five starts came out
as in run R05, and then judged the two revisions side by side and the
low-power and compact builds side by side, each at seven threads, with the
release bars, its own checks, power breakdowns and views. CI ran on another
clean clone of the same commit beside it and passed in 24.7 minutes (1,479
s). The run took 104 minutes: 22 to build every layout, 40 for the two
revisions and 42 for the low-power and compact builds.

::

    starts-check: the five layouts are those of run R05
    SIGNOFF PASS ime_iso: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_fast_iso: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    power_ratio: PASS, idle cell power of 1.9027 mW is below 1.905 mW
    power_ratio: PASS, merge cell power of 2.1916 mW is below 2.1954 mW
    power_ratio: PASS, idle cell power of 1.7286 mW is below 1.7324 mW
    power_ratio: PASS, merge cell power of 2.0335 mW is below 2.0403 mW
    views: every view written and read back in build/iso/views
    views: every view written and read back in build/fast_iso/views
    lef-compare: outline, origin and every pin's shapes are equal

The record checks compared the run's figures with those in
``runs/signoff.csv`` (the revisions' of S14 and S15, the low-power build's of
S10 and the compact build's of S11), and every figure came out equal. The
layouts are the same to the byte: the routed DEF of 1.0, the ECO DEF of 1.1
and the final DEFs of the grade, the low-power build and the compact build
equal those of R05 (``make starts-check``), and the revisions' final DEFs
equal the ones that S14 and S15 signed off. Each product's own checks passed:
SLVT share, gating share, all 8 chains shifting, the four-state check, the
floorplan check and the power bounds. The probed bench passed its 12 runs
with the revisions' idle-column monitor and with the low-power build's
idle-clock monitor in the low-power and compact builds. In the merge-only and
idle windows no logic cell of an idle SAD column or rate unit switches in any
of the four products.

====================================  ===================  ===================  ===================  ===================
figure                                1.1 revision         grade revision       low-power build      compact build
====================================  ===================  ===================  ===================  ===================
setup, func SS                        +18.1 ps             +15.9 ps             +21.4 ps             +35.7 ps
hold, func and shift FF               +10.7 ps             +12.6 ps             +13.7 ps             +12.2 ps
cells synthesized                     46,831               47,939               46,671               46,671
placed cells                          56,036               59,535               55,500               54,856
cells added to the start              3,780                3,883                -                    -
standard-cell area                    8,470.9 um2          8,677.3 um2          7,395.4 um2          7,364.4 um2
wire length                           400,011 um           408,093 um           347,478 um           345,207 um
cell power, full load                 25.31 mW             27.14 mW             17.87 mW             17.83 mW
cell power, idle                      1.9027 mW            1.7286 mW            1.6619 mW            1.6313 mW
cell power, merge-only                2.1916 mW            2.0335 mW            1.9471 mW            1.9244 mW
static IR drop, VDD                   2.43%                2.54%                2.43%                2.34%
static IR drop, VSS                   2.11%                2.21%                2.11%                2.18%
SLVT share                            8.61%                10.58%               14.90%               13.45%
gated flops                           95.53%               95.53%               93.08%               93.08%
power estimate, full load             79.15 mW             82.67 mW             71.69 mW             71.65 mW
====================================  ===================  ===================  ===================  ===================

The revisions' power figures equal those of I10, and their switching cells of
idle columns and rate units are 0 in both windows, against 8 to 11 and 156 to
242 in the merge-only window of their starts. The low-power and compact
builds' figures equal R05's. "Cells added" counts fill cells too, since each
revision's frozen start is its layout before fill.

