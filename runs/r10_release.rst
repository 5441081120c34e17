R10: release 1.9, the reset revisions
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of cfd6baa,
beside the locked limits, with ``build`` linked to an empty folder and an empty
HOME. It took 120 minutes and signed off the four reset revisions two at a
time at seven threads each; ``make signoff`` ended in an error (below). The sign-off command refuses ``--release`` and
``--record`` in one run and compares a release run's figures with the record,
and the reset revisions had no record, so this run wrote it
(``runs/signoff.csv``); no run with the release bars followed in this session.
Two earlier starts did not count: one from 9a652d1, stopped after 13 minutes
when the edit changed, and one from acec206, stopped after the first pair
failed sign-off's RTL check and the 1.1 revision's hold goal (run Q01).

Layouts and starts
------------------

Every layout was built one after the other. ``starts-check`` found the
starts equal to R05's and the 1.7 products' DEF and GDS equal to R06's, and
``views-digest-check`` the 1.7 products' netlists and SPEF equal to R07's;
both negative cases refused their changed sums. The netlist edit added 46
cells to the 1.1, low-power and compact revisions and 48 to the grade's,
removed 4 or 5, and rerouted 74 to 78 nets; the hold stage found every edited
register at 12 ps of hold or more on the router's extraction.

Sign-off
--------

All four reset revisions ended in SIGNOFF PASS, 29 checks each, with
antenna, rebuilt, levels, faults and record not applicable (the record was
written, not compared):

=====================  ==============  ==============  ==============  ==============
figure                 1.1 revision    grade revision  low-power       compact
=====================  ==============  ==============  ==============  ==============
setup at SS, func      +10.4 ps        +13.6 ps        +16.2 ps        +17.5 ps
setup at SS, shift     +484 ps         +496 ps         +519 ps         +521 ps
hold at FF, both       +10.348 ps      +12.616 ps      +13.746 ps      +11.811 ps
IR drop, worst         1.42%           1.48%           1.42%           1.37%
cells added, removed   46, 4           48, 4           46, 4           46, 5
other threshold        1,106           1,421           4,282           5,232
nets rerouted          75              75              74              78
synthesized cells      46,873          47,983          46,713          46,713
coverage, lines and    100%, 99.79%    100%, 99.79%    100%, 99.79%    100%, 99.79%
branches
mutants caught         29 of 30,       29 of 30,       29 of 30,       29 of 30,
                       20 of 20        20 of 20        20 of 20        20 of 20
block cycles           2,148.1         2,148.1         2,148.1         2,148.1
=====================  ==============  ==============  ==============  ==============

Against the grid revisions of R09 the ECO costs setup (+18.1, +15.9, +21.2
and +35.7 ps before): the leakage recovery slows cells with 25 ps of slack and
more, and the new copy adds gates to the paths that read it. Hold moved from
+10.710 to +10.348 ps in the 1.1 revision and from +12.225 to +11.811 ps in the
compact build, and stayed in the others.

Own checks
----------

The 1.1, grade and compact revisions passed every own check: the floorplan
check with 8 chains holding every scan flop, the scan shift simulation
through every chain, the four-state simulation of the final netlist, the
SLVT share (7.98, 9.63, 11.63%), clock gating (95.47, 95.47, 92.99%) and the
power bounds::

    power_ratio: PASS, idle cell power of 1.9042 mW is below 1.905 mW      (1.1 revision)
    power_ratio: PASS, merge cell power of 2.1928 mW is below 2.1954 mW
    power_ratio: PASS, idle cell power of 1.7290 mW is below 1.7324 mW     (grade revision)
    power_ratio: PASS, merge cell power of 2.0335 mW is below 2.0403 mW

Full-load cell power was 25.27, 27.08 and 17.71 mW against bounds of 25.84,
27.72 and 18.25 mW; idle 7.54, 6.38 and 9.14% and merge-only 8.68, 7.51 and
10.80% of full load. The abstract of each equals its product's byte for byte
(``reset-lef-check``).

The low-power revision's floorplan check failed::

    FAIL scan chains: 7 chains, 6385 of 6778 scan flops; ['chain 7 breaks after 359 flops', '393 scan flops are on no chain']

A hold delay cell (``HB1xp67``) fed the next scan input (``u_ring.byte_valid``)
from the ring node's taken flag, and the edit had moved that cell behind the
new gate that reads the taken flag with the packet's life, which scan mode
does not hold open. Its later own checks (SLVT share, gating, scan shift,
power) did not run. Commit 1cb34b1 gives such a scan input a copy of the cell
on the old net. Built with it in a working folder, the low-power revision's
layout (47 cells added) has no scan input behind a new gate, 8 chains with
all 6,778 scan flops, every chain shifting its full length, an SLVT share of
12.95%, 92.99% of flops gated, and cell power of 17.79 mW at full load, 9.27%
idle and 10.88% merge-only. That layout was not signed off.

Views
-----

The views of every revision were written and read back (views notes, section
Views of release 1.9). The 1.1, grade and low-power revisions passed every
read-back and their negative cases refused their broken inputs. The compact
revision's shift model at SS failed, as its grid revision's did in R09::

    check_views: arc rst_n to col_tready min: netlist 263.057 ps, model 264.118 ps, model +1.061 ps faster
    check_views: FAIL arc rst_n to col_tready min: the model's delay is out of its bounds

with 1.069 ps to ``cur_tready`` and 1.043 ps to ``fin_tready``. The reset
assertion windows (integration notes, section Reset assertion) are 161.9 to
318.8 ps (1.1), 83.7 to 225.9 ps (grade, earliest at FF), 145.3 to 355.5 ps
(low-power) and 130.8 to 316.9 ps (compact). ``cfg_rst_n`` reaches 19
registers and two clock gates besides its synchronizers, and ``rst_n`` 327
registers.

What failed, what was not run
-----------------------------

* The low-power revision's floorplan check, and the compact revision's shift
  model at SS, as above; ``make signoff`` ended in an error for both.
* The release bars: no ``--release`` run was made.
* Not run: the probed bench and the 8-cycle bound on the new netlists, the
  IR runs with moved feeds, the drop split.

CI
--

``.ci/run`` passed on a clean clone of ce3f79f with an empty HOME in 538 s
(run C05), beside the first start of R10, and on a clean clone of e407e48 in
552 s with R10 on the machine (run C06). The release commit differs from
e407e48 only in the reset ECO's layout scripts, which CI does not run, and in
the reason texts of the reset revisions' configurations. Both ran
the reset bench on both patched RTLs and its negative case on release 1.8's
RTL, and the four-state runs of both patched RTLs. Neither ran on the
commits after cfd6baa, which change the edit's rule for scan inputs, documents
and run records; CI does not build the reset revisions' layouts.
