R11: release run of the reset revisions with the long-reset and kept-copy mends
===============================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of fe98a57,
beside the locked limits, with ``build`` linked to an empty folder and an
empty HOME, from 22:42 to 00:46 (124 minutes), beside the release run R12 from 23:49 on. An earlier start from 883f4fd was stopped
after its first pair: the 1.1 and grade revisions failed sign-off's electrical
check (a scan link's hold delay cell drove a long wire, fixed in 67f71d8) and
its record check (the excepted endpoints rose by 6 with the new synchronizer
stages, renewed in fe98a57 by ``signoff run --record --only exceptions``).

Layouts and starts
------------------

Every layout was built one after the other. ``starts-check`` found the
starts equal to R05's and the 1.7 products' DEF and GDS equal to R06's, and
``views-digest-check`` the 1.7 products' netlists and SPEF equal to R07's;
both negative cases refused their changed sums. The netlist edit added 68
cells to the 1.1 and compact revisions, 69 to the low-power and 70 to the
grade's, removed 4 or 5, and needed no hold delay cell in front of a new scan
input; the hold stage found every edited register and scan link at 12 ps of
hold or more on the router's extraction.

Sign-off
--------

=====================  ==============  ==============  ==============  ==============
figure                 1.1 revision    grade revision  low-power       compact
=====================  ==============  ==============  ==============  ==============
verdict                SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF FAIL    SIGNOFF FAIL
                       (30 checks)     (electrical)    (electrical)    (electrical)
setup at SS, func      +12.2 ps        +13.6 ps        +15.1 ps        +15.0 ps
setup at SS, shift     +484 ps         +496 ps         +519 ps         +514 ps
hold at FF, both       +10.707 ps      +12.616 ps      +13.746 ps      +11.234 ps
IR drop, worst         1.42%           1.48%           1.42%           1.37%
synthesized cells      46,879          47,989          46,719          46,719
=====================  ==============  ==============  ==============  ==============

The record check passed on all four (25 of 25 figures within 2% of the
renewed record), and antenna, rebuilt, levels and faults were not applicable.
In the grade, low-power and compact revisions the electrical check found one
scan link each whose hold delay cell, placed beside the new flop, drove the
wire to the next flop of the chain at 0.339 to 0.417 ns of slew against
0.32 ns (to ``u_lists.operand_vector[6]``, ``u_motion.q0_motion[10]`` and
``u_cur_store.cur_row[47]``), in functional and shift mode at SS.

Own checks
----------

Every revision passed the floorplan check (8 chains holding all 10,506 or
6,786 scan flops), the scan shift simulation through every chain, the
four-state simulation, the SLVT share (6.86, 8.25, 9.09, 7.70%), clock gating
(95.45, 95.45, 92.96, 92.96%) and the power checks::

    power_ratio: PASS, idle cell power of 1.9015 mW is below 1.905 mW      (1.1 revision)
    power_ratio: PASS, merge cell power of 2.1903 mW is below 2.1954 mW
    power_ratio: PASS, idle cell power of 1.7238 mW is below 1.7324 mW     (grade revision)
    power_ratio: PASS, merge cell power of 2.0285 mW is below 2.0403 mW

Full-load cell power was 25.27, 27.07, 17.71 and 17.66 mW, idle 7.53, 6.37,
9.21 and 9.07% and merge-only 8.67, 7.49, 10.83 and 10.73% of full load.

Two checks of the views failed. The reset assertion reader failed every
revision: the configuration reset's synchronized value now reaches the first
stage of the core's request synchronizer, which the reader took for a
register on the wrong clock (``cfg_rst_n reaches
u_cfg_sync.u_request_sync.first_stage[2]$_DFF_P_/D on clock clk``). And the
compact revision's shift model at SS gave the early delays from ``rst_n`` to
the four ready outputs 1.22 to 1.30 ps above the netlist's, against the
read-back's 1 ps. The functional models' hold of ``cfg_rst_n`` now agrees
with the netlist (136.353 against 136.355 ps in the compact build), since the
models leave out that crossing.

What failed, and what followed
------------------------------

* Sign-off's electrical check in the grade, low-power and compact
  revisions. Commit de9d5fb moves each link's hold delay cell beside the next
  flop, so that the new flop drives the wire; with it the grade, 1.1 and
  low-power revisions pass electrical and slack in a working build. In the
  compact build that wire on the restart flag's output put the hold stage at
  -9.92 ps of setup, so commit 08a9348 gives the compact build a buffer beside
  the new flop as well (run R13).
* The reset assertion reader, in every revision. Commit 70f780f lists a
  synchronizer's first stage on the other clock as a crossing, apart from the
  window; a report in which a ring register of ``cfg_rst_n`` sits on ``clk``
  is still refused (new negative case).
* The compact revision's shift model at SS, as in R09 and R10.
* ``make signoff`` therefore ended in an error. Only the 1.1 revision of
  fe98a57 is signed off with the release bars.
