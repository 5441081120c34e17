R12 and R13: release runs of release 1.10
=========================================

R12
---

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 70f780f,
beside the locked limits, with ``build`` linked to an empty folder and an
empty HOME, from 23:49 to 01:44 (115 minutes), beside the end of R11 and the whole of
R13.

The layout build stopped at the compact build's reset hold stage::

    Error: reset_hold.tcl, 104 reset: worst setup slack of func_slow is -9.92 ps

With the link out of each new flop ending at a delay cell beside the next
flop, the restart flag drove the link's 55 um wire, and the restart flag
starts the copy, the compact build's most critical path. The 1.1, grade and
low-power revisions' layouts were built before it. ``starts-check`` found
the starts equal to R05's and the 1.7 products' DEF and GDS equal to R06's,
and its negative cases refused their changed sums. The layout build stopped
before the 1.7 products' views, so ``views-digest-check`` and its negative case
failed (no files), as did each revision's compare of its abstract with its
product's. Each abstract equals the product's abstract of run R11 (``cmp``
after the runs).

=====================  ==============  ==============  ==============
figure                 1.1 revision    grade revision  low-power
=====================  ==============  ==============  ==============
verdict                SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
                       (30 checks)     (30 checks)     (30 checks)
setup at SS, func      +12.2 ps        +12.9 ps        +15.1 ps
setup at SS, shift     +484 ps         +496 ps         +519 ps
hold at FF, both       +10.709 ps      +12.616 ps      +13.746 ps
IR drop, worst         1.42%           1.48%           1.42%
cells added, removed   68, 4           70, 4           69, 5
other threshold        1,107           1,461           3,218
nets rerouted          104             107             109
synthesized cells      46,879          47,989          46,719
=====================  ==============  ==============  ==============

Antenna, rebuilt, levels and faults were not applicable, and the record
check passed. Sign-off does not run the extra bench at a release: coverage of
the main bench was 99.82% of lines and 99.58% of branches, and 28 of 30 and
20 of 20 mutants were caught. Survivor 7 is the one of every earlier release;
survivor 16 ties the test bypass of ``u_cfg_live`` high.

Own checks: the floorplan check (8 chains, all scan flops), the scan shift
simulation through every chain, the four-state simulation, the SLVT share
(6.84, 8.25, 9.09%), clock gating (95.45, 95.45, 92.96%) and the
power checks passed::

    power_ratio: PASS, idle cell power of 1.9012 mW is below 1.905 mW      (1.1 revision)
    power_ratio: PASS, merge cell power of 2.1901 mW is below 2.1954 mW
    power_ratio: PASS, idle cell power of 1.7236 mW is below 1.7324 mW     (grade revision)
    power_ratio: PASS, merge cell power of 2.0282 mW is below 2.0403 mW

Full-load cell power was 25.27, 27.07 and 17.71 mW, idle 7.52, 6.37 and
9.21% and merge-only 8.67, 7.49 and 10.83% of full load. The views of
each were written and read back, and every negative case refused its broken
input; the reset assertion reader listed
``u_cfg_sync.u_request_sync.first_stage[2]`` as the one synchronizer input of
``cfg_rst_n`` on ``clk``, and refused the new negative case.

R13
---

Commit 08a9348 gives the compact build a buffer beside each new scan flop
for its link out, and leaves the other products' edit as it was: the 1.1,
grade and low-power layouts rebuilt at 08a9348 in a working build equal R12's
byte for byte (``sha256sum`` of the final DEFs). From a clean clone of
08a9348, beside the locked limits, with an empty HOME, the compact build's
layouts were built one after the other (``iso-rtl lp-rtl hold-eco-start
hold-eco-gds``, ``compact-final``, ``compact-grid-final``, ``reset-rtl``, the
compact netlist edit) and ``make signoff-compact-reset
SIGNOFF_FLAGS=--release`` ran at seven threads, from 00:31 to 01:21. The
compact build's final DEF equals R05's and R06's, and its GDS R06's
(``sha256sum --check`` and ``scripts/gds_digest.py --check`` on the compact
lines alone).

SIGNOFF PASS, 30 checks, with antenna, rebuilt, levels and faults not
applicable: setup +15.2 ps (func) and +514 ps (shift) at SS, hold +11.319 ps
at FF, IR drop 1.37%, 76 cells added (8 buffers more than the 1.1 revision),
5 removed, 3,161 on another threshold voltage, 117 nets rerouted; coverage
and mutants as in R12.

Own checks: floorplan check (8 chains, 6,786 scan flops), scan shift,
four-state simulation, SLVT share 7.68%, clock gating 92.96% and power
passed (17.66 mW at full load, 9.07% idle, 10.73% merge-only). The views'
negative cases refused their inputs. Two checks failed: the shift model at SS
gives the early delays from ``rst_n`` to the four ready outputs 1.21 to 1.29
ps above the netlist's (bound 1 ps), and the compare of the abstract with the
product's found no product views, which R13 did not build; the abstract
equals the compact product's of R11. The reset assertion window is 76.0 to
267.9 ps after the edge at SS.

CI
--

``.ci/run`` passed on a clean clone of 8eff209 with an empty HOME in 480 s
(run C09), after both runs; it ran the reset bench with
``core_reset_kept_copy`` on both patched RTLs and its negative cases. It
passed on 67f71d8 in 545 s (run C08), beside the start of R11.
