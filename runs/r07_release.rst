R07: release 1.6
================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of commit
c19a901, beside the locked limits, with ``build`` linked to an empty folder,
an empty HOME and eight threads for the layouts. It built every layout one
after the other, checked the starts against run R05 and the four products'
final DEFs and GDS against run R06, and then judged the two isolation
revisions side by side and the low-power and compact builds side by side, each
at seven threads, with the release bars, its own checks, the 8-cycle bound on
its final netlist, power breakdowns and views. Nothing else ran on the machine.
The run took 103 minutes: 20 to build and check every layout, 46 for the two
revisions and 37 for the low-power and compact builds. CI had run alone just
before it (run C01).

::

    starts-check: the starts are those of run R05, and the four products' DEF and GDS those of run R06
    SIGNOFF PASS ime_iso: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_fast_iso: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_views: worst setup slack on the handed-off views 18.103 ps, sign-off 18.103 ps, +0.000 ps
    check_views: worst hold slack on the handed-off views 10.711 ps, sign-off 10.711 ps, -0.000 ps
    netlist-bound: every first window read came within the bound on build/iso/final/ime.v
    netlist-bound-negative: every block kind failed past the lowered bound, and the misplaced probe failed, as they must

Every figure of the four sign-off reports equals R06's, except the RTL
simulation's wall time, and the record checks compared them with
``runs/signoff.csv`` and found them equal. The final DEFs of the four products
equal R06's byte for byte, and their GDS equal R06's but for the dates of
writing. The starts (the routed DEF of 1.0, the ECO DEF of 1.1 and the final
DEFs of the grade, the low-power build and the compact build) equal R05's.
Each product's own checks passed: SLVT share, gating share, all 8 chains
shifting, the four-state check, the floorplan check and the power bounds. The
probed bench passed its 12 runs on the revisions' patched RTL with their
idle-column monitor (in ``signoff-iso``; the grade's revision shares that RTL)
and on the low-power build's RTL in the low-power and compact builds. In the
merge-only and idle windows no logic cell of an idle SAD column or rate unit
switches in any of the four products, by the power breakdowns of this run.

The views of each product were written from its final layout with the SPEF of
sign-off's extraction, and read back. The abstract and both netlists are byte
for byte those of R06, the models stay within their bounds, and the standalone
constraints give sign-off's worst slacks:

==============================  ==============  ==============  ==============  ==============
worst slack on the views        1.1 revision    grade revision  low-power       compact
==============================  ==============  ==============  ==============  ==============
setup at SS, func               +18.103 ps      +15.859 ps      +21.375 ps      +35.717 ps
setup at SS, shift              +488.683 ps     +491.308 ps     +519.417 ps     +521.496 ps
hold at FF, func and shift      +10.711 ps      +12.616 ps      +13.746 ps      +12.225 ps
gap to sign-off, at most        0.000 ps        0.000 ps        0.001 ps        0.000 ps
==============================  ==============  ==============  ==============  ==============

The 8-cycle bound held on each product's final netlist with the figures of
run N01 (12 searched, 14 skipped and 21 merge-only blocks, 5 of them without a
read, every wait 6 cycles), and the negative case failed on each. The picture
in the README is ``build/iso/layout.png`` of this run, with the 3,780 cells
that the isolation ECO added marked.
