L02 to L04: shared operand registers
====================================

Run L01 put 11.3 of release 1.1's 25.6 mW of cell power into the SAD columns'
operand registers, their clock buffers and the logic that loads them
(contributors 1, 3, 4 and 5). Those 4,096 flops hold copies: the 16 columns
register the same 16-sample current row and 16 overlapping windows of one
31-sample reference row, on every search cycle. The low-power build registers
the two rows once for all columns and lets each column read them through
isolation, so that an idle column's differences stay still. The change is the
patch ``eco/lp/operand_sharing.patch``, applied by make to a copy of the
frozen RTL in ``build/lp/rtl`` and built with ``make lp-final`` in
``build/lp``; the layout settings are 1.0's, with the grade's hold repair after
detailed routing (``flow/lp/settings.tcl``).

L02: first version
------------------

The first version, which was not committed, registered the rows on a clock
gate that ran while any column's clock ran, isolated each column's operands with an AND in the RTL,
and gave each column a flop of its own, ``loaded``, as the isolation enable.
The RTL passed the bench (16 of 16 items, ``block_cycles`` 2,148.1 as before)
and the probed bench, 12 of 12 runs. Synthesis came to 43,768 cells and 6,798
registers, against 44,195 and 10,502 for 1.0, and placement met setup with
+10.2 ps (1.0: +3.2 ps). After routing and the hold repair on the detailed
wires the router read +31.6 ps of setup and +16.0 ps of hold.

Sign-off (``signoff run signoff/ime_lp.toml``) passed 27 checks on this
layout, slack, electrical, frozen, equiv, gatesim, power and IR among them.
Its coverage and mutant checks failed because the second version of the RTL
was written into ``build/lp/rtl`` while they ran, and its record check failed
because no row existed yet; those three are not results of L02.

================================  =============  ==============
figure                            R02 (1.1)      L02
================================  =============  ==============
setup, func at SS                 +33.9 ps       +41.5 ps
hold, func and shift at FF        +11.7 ps       +15.4 ps
cell power, full load             25.58 mW       18.77 mW
cell power, idle (share of full)  1.905 (7.45%)  1.700 (9.06%)
cell power, merge-only            2.195 (8.58%)  2.014 (10.73%)
registers                         10,502         6,798
placed cells                      52,256         52,392
cell area                         8,190.5 um2    7,272.3 um2
IR drop, VDD and VSS              2.43%, 2.11%   2.43%, 2.10%
================================  =============  ==============

``make lp-power-breakdown`` against L01 put the gain where it was aimed:
register clock pins fell from 8.53 to 4.33 mW, register data from 4.57 to
2.24 mW and clock buffers from 5.04 to 3.42 mW, while logic rose from 6.93 to
8.50 mW, the broadcast of the shared rows to 16 columns and the isolation.

A review of this version (design review, section Review of the low-power
build, findings 16 to 23) found that synthesis had merged the AND isolation
into the difference and adder logic. In the netlist, 2,168 cells of columns 1
to 15 followed every row of a merge-only picture, while the RTL's idle columns
saw zeros. The probed bench could not see it, and could not see a column clock
that runs on either, because the isolated operands stay zero in both cases.
The breakdown of the merge-only window agreed: the SAD columns' logic drew
0.142 mW there, against 0.093 mW in 1.1.

L03: isolation that synthesis keeps
-----------------------------------

The second version (commit d7d14ed) answers the review. The isolation gates are kit AND gates
behind a wrapper of their own (``ime_isolation``), which synthesis keeps as
instances: 4,896 of them, 256 ahead of each column's differences and 50
ahead of each rate unit, whose shared terms (``4 * group_dx - p``, the
vertical bin counts, the merge flag and rate) now also pass only while the
column's clock runs. A column's operand isolation is enabled by its first
drain flop, which is set on the edge at which the column took a row, so the
16 ``loaded`` flops are gone, and the shared registers load only with rows
that some column takes. The monitor ``tb/lp/ime_tb_idle_clocks.sv`` now runs
beside the probed bench and fails on an idle column's clock, its rate terms
and the shared registers' clock at idle; ``make lp-bench-probe-negative``
showed each check failing on a copy with that clock or gate forced on. The
probed bench passed all 12 runs.

Placement met setup with +7.8 ps. Timing repair in the placement and clock
tree stages merged 66 of the 4,896 gates into the cells behind them; the
equivalence proof holds the function, and the power runs below show whether
the isolation held. Sign-off with ``--record`` (run S08) ended in SIGNOFF
PASS with 29 checks passed, mutants 29 of 30 and 20 of 20 among them. The one
survivor enables column 7 outside its groups, the same kind of fault that
survives in release 1.0, and it clocks an idle column, which the monitor
fails on.

================================  =============  ==============
figure                            R02 (1.1)      L03 (S08)
================================  =============  ==============
setup, func at SS                 +33.9 ps       +32.7 ps
setup, shift at SS                +500 ps        +511 ps
hold, func and shift at FF        +11.7 ps       +15.1 ps
cell power, full load             25.58 mW       17.72 mW
cell power, idle (share of full)  1.905 (7.45%)  1.594 (9.00%)
cell power, merge-only            2.195 (8.58%)  1.891 (10.67%)
registers                         10,502         6,782
placed cells                      52,256         56,503
cell area                         8,190.5 um2    7,458.8 um2
SLVT share                        9.11%          10.98%
flops behind a clock gate         95.53%         93.08%
IR drop, VDD and VSS              2.43%, 2.11%   2.43%, 2.11%
================================  =============  ==============

Against L01, by class: register clock pins 8.53 to 4.21 mW, register data
4.57 to 1.94 mW, clock buffers 5.04 to 2.96 mW, logic 6.93 to 8.32 mW, hold
cells 0.43 to 0.19 mW. The SAD columns fell from 18.82 to 9.74 mW, and the
shared registers rose from 0.34 to 1.80 mW.

In the merge-only window the breakdown counts the logic cells behind each
column's registers, without the buffer trees that carry shared signals to it,
and those that switch. The rate units of columns 1 to 15 have none that
switch, where 156 to 241 switched in each in release 1.1, so the isolation of
the shared rate terms holds at gate level. Each idle SAD column still had 7
or 8 switching cells (8 to 10 in 1.1): the accumulator's multiplexer, which reads
the group start flag ``first``, shared by all columns. The isolation gates'
own outputs did not switch in any idle column.

L04: the group start isolated as well
-------------------------------------

The third version (commit 2226728) isolates the group start flag at each
column with the operands, and the monitor also fails on a change of an idle
column's flag (a fourth case of ``make lp-bench-probe-negative``, which failed
as it must). The RTL passed the bench, and the probed bench passed all 12
runs. Synthesis came to 46,671 cells with 4,912 isolation gates; layout merged
108 of them into the cells behind them. The router read +33.7 ps of setup,
and hold rose from +6.0 to +14.9 ps in the repair after detailed routing
(1,709 delay cells and buffers inserted, 587 cells resized, 4,482 nets routed
again).

Sign-off with ``--record`` (run S09) ended in SIGNOFF PASS with 29 checks
passed: mutants 29 of 30 and 20 of 20, coverage 100% of lines and 99.8% of
branches, ``frozen`` with 0 changes of ports, pins, pin order and outline,
goals met. Its one surviving mutant again enables column 7 outside its groups;
the probed bench fails on it in the merge-only run, by its own operand check
and by the monitor's clock and rate-term checks (1,725 errors). The own
checks passed (``make lp-checks``), with the floorplan check now judging the
outline's utilization at the first floorplan of 1.0, which sized it (52.63%),
since the build's own first floorplan holds fewer flops (50.61%).

=================================  =============  ==============
figure                             R02 (1.1)      L04 (S09)
=================================  =============  ==============
setup, func at SS                  +33.9 ps       +38.5 ps
setup, shift at SS                 +500 ps        +608 ps
hold, func and shift at FF         +11.7 ps       +14.3 ps
cell power, full load              25.58 mW       17.72 mW
cell power, idle (share of full)   1.905 (7.45%)  1.671 (9.43%)
cell power, merge-only             2.195 (8.58%)  1.948 (11.00%)
registers                          10,502         6,782
placed cells                       52,256         54,819
cell area                          8,190.5 um2    7,330.8 um2
SLVT share                         9.11%          15.27%
flops behind a clock gate          95.53%         93.08%
IR drop, VDD and VSS               2.43%, 2.11%   2.43%, 2.11%
=================================  =============  ==============

By class, against release 1.1's breakdown (L01, and the same figures from
``make power-breakdown`` on 1.1's own power run):

=====================  =========  =========  =======
class (mW)             1.1        L04        change
=====================  =========  =========  =======
register clock pins    8.526      4.261      -50.0%
register data          4.572      2.044      -55.3%
clock buffers          5.044      2.782      -44.8%
clock gates            0.073      0.075      +3.0%
logic                  6.927      8.352      +20.6%
scan-only logic        0.016      0.017      +3.0%
hold repair cells      0.425      0.185      -56.5%
all                    25.583     17.716     -30.8%
=====================  =========  =========  =======

The SAD columns fell from 18.82 to 9.66 mW and the rate units from 2.82 to
2.76 mW, while the shared registers and their broadcast rose from 0.34 to
1.95 mW. Of L01's ten largest contributors, the four that the change aimed
at (the operand registers' clock pins, data, clock buffers and loading logic,
11.27 mW) are gone; the largest now is the adder trees' logic, 6.44 mW, which
is the function. Logic rose by 1.42 mW with the isolation gates and the
buffer trees that carry the shared rows to 16 columns. The setup slack went
up, but so did the SLVT share, since timing repair met the broadcast paths
with faster cells.

In the merge-only and idle windows no logic cell behind the registers of
an idle column or rate unit switched (columns 1 to 15 in merge-only mode,
all 16 at idle), against 8 to 10 cells of each idle SAD column and 156 to
241 of each idle rate unit in 1.1's merge-only window. The low-power build
is therefore the first in which every idle SAD column and rate unit is still
at gate level; in 1.0 and 1.1 the shared rate terms and the group start flag
still move logic of idle columns, which the requirement's limits allow for
but its known risk does not.

Not checked: glitch power, which sign-off's activity leaves out, and the
memories' power, an estimate. The breakdown's shares of clock buffers and
logic between units are rules of attribution.
