S10: the low-power build with its isolation gates kept
======================================================

Run L04 found 4,804 of the low-power build's 4,912 isolation gates in its final
netlist. The gates were traced through each saved database of the release run
R04 (instance names and masters of ``*isolation.g_bit*.u_cell``):

=====================  =====  ======================================================
database               gates  change
=====================  =====  ======================================================
scan floorplan         4,912  all AND2x2 RVT, as synthesized
global placement       4,912  1,895 swapped to LVT and 279 to SLVT
placement repair       4,835  77 rebuilt into the logic behind them
clock tree repair      4,804  31 more rebuilt
routing to fill        4,804  none
=====================  =====  ======================================================

The 108 gates were taken by timing repair's rebuilding of logic cones, whose
new cells replace a gate and the cell it drives with one complex cell (an
``AO32`` where the gate fed one, for example). At placement these were the
merge rate's two low bits in every rate unit, one vertical-bin bit in one,
35 current-row gates in all 16 columns and 9 reference-row gates in 7; after
the clock tree 19 current-row and 12 reference-row gates in 13 columns. A
rebuilt cell takes the isolation enable as one of its inputs, so while the
enable is low its output holds, as the gate's did, and the broadcast moves
only its input pin, as it moved the gate's. R04's power runs of the idle and
merge-only windows found no switching logic cell in any idle column or rate
unit, rebuilt cells included.

The isolation is nonetheless meant to stand as drawn, so the placement stage
of the low-power and compact builds now marks every isolation gate to be left
as it is (``keep_instances`` in ``flow/lp/settings.tcl``). The mark is saved
with the database, so no later step resizes, removes or rebuilds a gate, and
the gates also keep the RVT cell that synthesis chose. ``make
lp-isolation-check`` finds all 4,912 gates of the synthesized netlist under
their names and cells in the final netlist; its negative case, one gate
swapped to LVT in a copy, fails as it must.

The build's layout changed with this, and was signed off again with
``--record`` (S10), which ended in SIGNOFF PASS with 29 checks passed. Without
``--record`` the record check had failed on wire length alone (347,478 um
against S09's 333,327 um, 4.2% over). Against S09 (the layout of release 1.3):

================================  ===============  ===============
figure                            S09 (R04)        S10
================================  ===============  ===============
isolation gates in the netlist    4,804            4,912
setup, func at SS                 +38.5 ps         +21.4 ps
setup, shift at SS                +608 ps          +519 ps
hold, func and shift at FF        +14.3 ps         +13.7 ps
cell power, full load             17.72 mW         17.87 mW
idle, share of full load          9.43%            9.30%
merge-only, share of full load    11.00%           10.90%
SLVT share                        15.27%           14.90%
placed cells                      54,819           55,500
cell area                         7,330.8 um2      7,395.4 um2
wire length                       333,327 um       347,478 um
IR drop, VDD and VSS              2.43%, 2.11%     2.43%, 2.11%
================================  ===============  ===============

Setup lost 17 ps, since the gates now stay RVT at the head of the columns'
adder trees. The other figures moved by under 1.5%, wire length by 4.2%.

Worst setup paths by class
--------------------------

``make lp-path-classes-final`` times the final database on sign-off's slow
parasitics with the built tree and sorts the 200 worst ends of ``clk`` by the
units at both ends. SLVT is the share of SLVT cells on the class's paths.

============================================  =======  ===========  ===========  ===========
class                                         paths    worst (ps)   levels       SLVT
============================================  =======  ===========  ===========  ===========
**release 1.1 (R04)**
column to column                              157      33.8         22.4         33.7%
column to minimum tree                        35       42.3         20.5         56.5%
**low-power build, S09 (R04)**
column to column                              102      38.5         23.7         58.8%
shared registers to column                    41       40.1         24.0         63.2%
column to minimum tree                        53       42.9         24.5         71.2%
**low-power build, S10**
port ``cur_tvalid`` to current store          3        23.0         9.0          3.3%
column to minimum tree                        61       30.3         24.5         59.9%
column to column                              56       31.0         24.7         59.0%
shared registers to column                    77       34.4         25.5         70.9%
============================================  =======  ===========  ===========  ===========

In 1.1 a column's operand registers feed its difference and adder tree
directly. In the low-power build every path into the tree starts at a shared
register or at the column's first drain flop, which enables the isolation,
runs through a buffer tree of the broadcast or of the enable (fanout 256 and
more) and through the isolation gate, and then through the same tree: one to
two levels more. The worst path from ``u_sad_array.reference_q[112]`` to
column 6's ``quarter_sum_q[29]`` has 25 levels, ``SDFHx1_SL INVx2_SL BUFx3_SL
AND2x2_R NAND2x1_SL FAx1_SL ...``. Repair met these paths by taking the adder
trees to SLVT, so the share of SLVT on the worst column paths rose from a
third to three fifths, and in the whole block from 9.11% to 14.90%. The
compact build's paths are in its record (:doc:`c01_compact_build`).
