R08: release 1.7
================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
db3fe71, beside the locked limits, with ``build`` linked to an empty folder,
an empty HOME and eight threads for the layouts. It built every layout one
after the other, checked the starts against run R05 and the four products'
final DEFs and GDS against run R06, and then judged the two isolation
revisions side by side and the low-power and compact builds side by side, each
at seven threads, with the release bars, its own checks, the 8-cycle bound on
its final netlist, power breakdowns, views and the routing test of its
abstract, and at the end compared the four products' netlists and SPEF with
run R07's. The run took 116 minutes: 22 to build and check every
layout, 49 for the two revisions and 44 for the low-power and
compact builds.

Two starts before it did not count. The first was stopped after a minute,
since it had been started with an emptied environment in place of the usual
one with an empty HOME. The second stopped at release 1.1's slow model, where
an edit of the written models (since removed, run A01) failed on the
attribute that the model writer declares in the library's header.

::

    starts-check: the starts are those of run R05, and the four products' DEF and GDS those of run R06
    SIGNOFF PASS ime_iso: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_fast_iso: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ime_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    views-route: PASS, summary in build/iso/views/route/summary.txt
    views-route-covered: the rebuilt abstract equals release 1.6's of ime_iso byte for byte
    views-route-negative: the test refused every broken input
    views-digest-check: the four products' netlists and SPEF are those of run R07

Every figure of the four sign-off reports equals R07's, except the RTL
simulation's wall time, and the record checks found them equal to
``runs/signoff.csv``. The final DEFs of the four products equal R06's byte for
byte, their GDS equal R06's but for the dates of writing, and the starts equal
R05's. Each product's own checks passed, the probed bench passed its 12 runs
on the revisions' patched RTL and on the low-power build's RTL, and the power
breakdowns found no logic cell of an idle SAD column or rate unit switching in
the merge-only and idle windows of any product. The 8-cycle bound held on each
product's final netlist, and its negative case failed on each.

The views of each product were written and read back. The netlists, the SPEF
and the standalone constraints equal R07's, so the views give sign-off's worst
slacks as in R07 (setup at SS +18.103, +15.859, +21.375 and +35.717 ps in func,
hold at FF +10.711, +12.616, +13.746 and +12.225 ps in both modes). The
abstracts, the outline DEFs, the models of both modes and the routing test
gave the figures of run A01 (views notes, section Views of release 1.7). The
rebuilt abstract of 1.6 equals R07's of each product, and the routing test
passed on it too. The views' other negative cases (``views-negative``) did not
run in R08. They ran on the 1.1 revision after the last change to the views
(A01), and the routing test's negative cases ran here on all four.

CI ran alone on the machine right after R08 (run C02): ``.ci/run`` on a clean
clone of db3fe71 with an empty HOME passed in 591 s, against 594 s in run C01.
The routing test, the shift models and the IR run at twice the pitch are not
part of CI.
