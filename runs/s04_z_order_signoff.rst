S04: full sign-off of the z-order layout
========================================

``make gds`` built the layout of commit f53f65b from an empty build folder,
and ``signoff run signoff/ime.toml --record`` judged it in 28 minutes on eight
threads. It ended in SIGNOFF PASS and wrote its figures to
``runs/signoff.csv``, which a release run compares with. The run stood in a
folder without the locked limits beside it, so the lock check was not
applicable there.

::

    PASS  routing      6 of 6 items passed, 971 s
    PASS  mutants      2 of 2 items passed, 1692 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ime: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  ===================  ===================
figure                             S03 (raster)         S04 (z-order)
=================================  ===================  ===================
setup, func SS                     +41.8 ps             +33.9 ps
setup, shift SS                    +585 ps              +500 ps
hold, FF                           +5.9 ps              +3.1 ps
clock latency, SS                  301 ps               285 ps
clock skew                         12.6 ps              19.0 ps
port-register skew                 6.4 ps               10.3 ps
worst register clock-pin slew, TT  34.3 ps              47.0 ps
static IR drop (VDD / VSS)         2.42% / 2.08%        2.43% / 2.11%
power, full window, TT             79.6 mW              79.4 mW
synthesized cells                  43,197               44,187
placed cells                       50,775               51,616
standard-cell area                 7,998.3 um2          8,153.1 um2
router violations                  0                    0
DRC markers beyond stock           0                    0
coverage, lines / branches         100% / 99.2%         99.5% / 99.4%
mutants, all / control             28 of 30 / 19 of 20  28 of 30 / 20 of 20
block_cycles                       2,148.1              2,148.1
=================================  ===================  ===================

Hold at FF fell to 3.1 ps of margin, on the 8 ps uncertainty. The lines that
coverage leaves out are five lines of the RTL's own check of the 8-cycle bound
(``rtl/ime.sv``): the branches for a block whose last current row or last
collocated entry is the latest start event, which no committed run produces,
and the ``else`` of the commit state machine's armed state
(``rtl/ime_regs.sv``).
