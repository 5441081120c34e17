S03: full sign-off pass
=======================

``make gds`` rebuilt the layout from the clock tree on, since the shift-mode
constraints are an input of every stage from there, and the whole sign-off ran
with ``--record`` in 31 minutes on eight threads. It ended in SIGNOFF PASS:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record were
not applicable (this run wrote ``runs/signoff.csv``). The static IR check now
feeds the grid where assumed M8 straps, 21.6 um apart for each net, cross the
M7 supply pins, instead of over the whole of every pin.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (``make layout-checks`` on the
final DEF and netlist, and ``make power-ratios``) all pass.

=================================  ===================  ===================
figure                             S01                  S03
=================================  ===================  ===================
setup, func SS                     -30.4 ps             +41.8 ps
setup, shift SS                    -4,634 ps            +585 ps
hold, FF                           +5.6 ps              +5.9 ps
clock latency, SS                  282 ps               301 ps
clock skew                         28.4 ps              12.6 ps
port-register skew                 16.8 ps              6.4 ps
clock-pin slew, TT                 42.4 ps              34.3 ps
static IR drop (VDD / VSS)         1.61% (all pins)     2.42% / 2.08%
power, full window, TT             78.9 mW              79.6 mW
idle / merge-only, cell power      -                    5.97% / 7.10%
SLVT share                         -                    12.1%
flops behind clock gates           95.9%                95.9%
placed cells                       51,062               50,775
standard-cell area                 8,052.8 um2          7,998.3 um2
router violations                  0                    0
DRC markers beyond stock           0                    0
coverage, lines / branches         -                    100% / 99.2%
mutants, all / control             25 of 30             28 of 30 / 19 of 20
=================================  ===================  ===================

Not checked by sign-off and left as observed: the clock pin of window bank 3
slews 63.7 ps at TT by the router's own extraction, over the 60 ps that the
check applies to register pins, because the pin sits 68 to 86 um from the
nearest row; rows in the bank channels would need channels of at least 18 um.
The router also reports 262 markers where the ``ref_`` pins meet the notch's
M5 obstruction, which sign-off's routing check, run afresh, does not find.
