R09: release 1.8
================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
50b6d3d, beside the locked limits, with ``build`` linked to an empty folder, an
empty HOME and eight threads for the layouts. It built every layout one after
the other (the starts, the four products of release 1.7 with their netlists,
SPEF and abstracts, and the four grid revisions), checked the starts against
run R05, the products' final DEFs and GDS against run R06 and their netlists
and SPEF against run R07, and then judged the grid revisions of the two
isolation revisions side by side and those of the low-power and compact builds
side by side, each at seven threads. The run took 136 minutes: 24 to build and
check every layout, 59 for the first pair and 53 for the second. Run K01 ran
beside it, two IR checks at a time at two threads.

::

    starts-check: the starts are those of run R05, and the four products' DEF and GDS those of run R06
    views-digest-check: the four products' netlists and SPEF are those of run R07
    SIGNOFF PASS ime_iso_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_fast_iso_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_lp_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_compact_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_views: FAIL 3 port figures of build/compact_grid/views/ime_shift_SS.lib differ from the netlist
    make: *** [Makefile:225: signoff] Error 1

Every sign-off figure of the four grid revisions equals that of its record
run in D02, except the RTL simulation's wall time, and the record checks
found them within their bounds of ``runs/signoff.csv``. The grid revisions'
DEFs equal those of D02 byte for byte. Each grid revision's netlist equals its
product's, and so does its abstract (``grid-netlist-check``,
``grid-lef-check``). The negative cases of the starts' sums, the view digests
and the grid compares were refused.

=============================  ===========  ===========  ===========  ===========
figure                         1.1 rev.     grade rev.   low-power    compact
=============================  ===========  ===========  ===========  ===========
setup at SS, func / shift      +18.1 /      +15.9 /      +21.2 /      +35.7 /
                               +484 ps      +496 ps      +519 ps      +521 ps
hold at FF, both modes         +10.7 ps     +12.6 ps     +13.7 ps     +12.2 ps
IR drop, VDD / VSS             1.42 /       1.48 /       1.42 /       1.37 /
                               1.02%        1.07%        1.02%        1.20%
nets rerouted                  141          148          143          70
cell power, full load          25.32 mW     27.14 mW     17.87 mW     17.83 mW
idle, merge-only cell power    1.9031,      1.7287,      1.6622,      1.6313,
                               2.1920 mW    2.0336 mW    1.9475 mW    1.9244 mW
=============================  ===========  ===========  ===========  ===========

The own checks (SLVT share, clock gating, scan shift on eight chains, the
four-state check, the floorplan check and the power bounds of each product)
passed on all four, and the power breakdowns found no logic cell of an idle
SAD column or rate unit switching in the merge-only and idle windows. The
revisions' idle and merge-only cell power stays below their starts' of run
R05, by 0.0019 and 0.0034 mW (1.1 revision) and 0.0037 and 0.0067 mW (grade).

Each grid revision's views were written and read back, and their routing
test, reset assertion window and negative cases ran. Three of them passed
every check. The compact build's failed one: its shift model at SS gives the
early delays from ``rst_n`` to ``col_tready``, ``cur_tready`` and
``fin_tready`` 1.118, 1.029 and 1.107 ps above the netlist's (208.241 against
207.123 ps, 238.280 against 237.250 ps, 217.610 against 216.503 ps), where
the read-back allows 1 ps. Release 1.7 read the same delays but did not bound
them. The make target therefore failed, and the failure stays listed (views
notes, section Views of release 1.8). The views' figures are in the views
notes, the reset assertion windows in the integration notes.

Not run in R09: the probed bench and the 8-cycle bound on the netlists, which
equal the products' of R08, where both passed; the comparison of the grid
revisions' views with sign-off's slacks, which has no recorded figures for
them; and the views' case with the router's own SPEF, which needs them.

CI ran alone on the machine right after R09 (run C04): ``.ci/run`` on a clean
clone of 73d5dd8, whose code equals 50b6d3d's, with an empty HOME passed in
544 s, against 591 s in run C02. It now also runs the negative cases of the
drop split and of the feed table. The grid ECO, the feed runs and the views
are not part of CI.
