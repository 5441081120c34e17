L01: where the full-load power of release 1.1 goes
==================================================

Before any change for the low-power build, the full-load standard-cell power
of release 1.1 was broken down by unit and by class. The input is sign-off's
power run of the full-load window on the routed layout of 1.1 from the release
run R03 (commit 8ca491a): its per-instance table, its netlist and the
activity of its gate-level workload run, at the typical corner with the
router's SPEF. Nothing was simulated again.

``make power-breakdown`` runs ``scripts/power_breakdown.py`` on such a folder.
The register class is split into clock pins and data by a second timer run
(``flow/power_clock_pins.tcl``) on the same inputs, in which every flop pin but
the clock has no transitions: what a flop draws there is its clock-pin power,
and the rest of its power in sign-off's table is its data power. That run
gives sign-off's flop power to 0.043% per flop. Logic cells are shared out to
the registers, memories and clock gates that they feed, and clock buffers to
the registers below them, by count. Both are rules of attribution, not
measurements. The script fails where its sum is off sign-off's cell power by
more than 0.1%, where any cell is left out or counted twice, and on a line it
cannot read (``make power-breakdown-negative`` shows each).

::

    power_breakdown: attributed 25.5827 mW against the report's 25.5827 mW (+0.0000%)
      clock network      5.117  report     5.117
      registers         13.098  report    13.098
      other cells        7.368  report     7.368

By unit and by class
--------------------

=====================  ======  ======  ========  ======
unit                   cells   flops   mW        share
=====================  ======  ======  ========  ======
SAD columns (16)       22,440  4,992   18.823    73.6%
rate units (16)        8,810   1,136   2.823     11.0%
SAD array, shared      716     181     0.338     1.3%
window                 5,217   983     1.527     6.0%
lists                  5,452   979     0.150     0.6%
motion                 2,268   523     0.410     1.6%
current store          1,366   281     0.554     2.2%
sequencer              833     208     0.387     1.5%
configuration          2,162   726     0.111     0.4%
decision               2,937   489     0.451     1.8%
resets and top level   56      4       0.008     0.0%
all                    52,256  10,502  25.583
=====================  ======  ======  ========  ======

=====================  ======  ========  ======
class                  cells   mW        share
=====================  ======  ========  ======
register clock pins    10,502  8.526     33.3%
register data                  4.572     17.9%
clock buffers          555     5.044     19.7%
clock gates            67      0.073     0.3%
logic                  36,039  6.927     27.1%
scan-only logic        648     0.016     0.1%
hold repair, ECO       640     0.058     0.2%
hold repair, flow      3,805   0.367     1.4%
=====================  ======  ========  ======

Ten largest contributors
------------------------

==  ====================================================  ======  ========  ======
#   contributor                                           flops   mW        share
==  ====================================================  ======  ========  ======
1   SAD columns, operand registers, clock pins            4,096   4.844     18.9%
2   SAD columns, quarter sums, logic                              4.075     15.9%
3   SAD columns, operand registers, data                  4,096   2.889     11.3%
4   SAD columns, operand registers, clock buffers                 2.284     8.9%
5   SAD columns, operand registers, logic                         1.257     4.9%
6   SAD columns, quarter sums, clock pins                 640     0.782     3.1%
7   SAD columns, accumulators, logic                              0.686     2.7%
8   SAD columns, quarter sums, data                       640     0.576     2.3%
9   window, clock buffers                                         0.472     1.8%
10  window, clock pins                                    983     0.411     1.6%
==  ====================================================  ======  ========  ======

The operand registers of the columns (``reference_q`` and ``current_q``, 16 x
256 flops) draw 11.27 mW with their clock buffers and the logic that loads
them, 44% of the cell power, while they hold copies: 16 copies of the current
row and 16 overlapping 16-sample windows of one 31-sample reference row. The
clock tree as a whole draws 5.12 mW, 45% of it for those registers. The adder
trees (contributors 2 and 7) are the function itself. The hold repair's cells
draw 0.43 mW, nearly nine tenths of it on scan inputs, and leakage is 0.06 mW
at the typical corner.

The low-power build therefore attacks contributors 1, 3, 4 and 5 first
(runs L02 to L04). The clock tree of the remaining registers and the hold
cells are small by comparison.

Not checked here: glitch power, which sign-off's activity leaves out, and the
memories, whose power is an estimate and not part of the cell power.
