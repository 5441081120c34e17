D01: where the drop is, and trials of straps over the register files
====================================================================

Release 1.7's four products take 2.34 to 2.54% of the supply as static drop on
``VDD``, and the chip's budget is 3% for all levels. These runs split the
worst drop of each product, tried straps over the register files with
sign-off's IR check, and routed the first two grids on the 1.1 revision's
final database. The chosen grid is in the plan, section Grid revisions.

Split
-----

``scripts/drop_split.py`` read sign-off's drop maps of run R08
(``ir/NET.voltage.csv`` and ``ir/NET.current.csv``) with the feed points of
each configuration. The M7 share is the drop along the M7 straps from their
feed points to the nodes over the worst point, from the segment currents and
M7's 0.401 ohm a square over the 0.544 um strap. The rest is the connection
below M7::

    net  point                            total mV  M7 mV  rest mV  rest is
    VDD  u_cur_store.u_left.u_macro          17.00   8.47     8.53  the macro's own connection
    VDD  load_slew6682                        7.14   1.78     5.36  the cells' mesh
    VSS  u_cur_store.u_left.u_macro          14.74   7.96     6.79  the macro's own connection
    VSS  rebuffer5464                         7.77   3.10     4.67  the cells' mesh

That is the 1.1 revision; the other three products are in the plan's table.
In every product and on both rails the worst point is the left register file,
with the right one within 1.3 mV of it. The worst cell lies 9.9 to 10.7 mV
better. The banks, at 4 mW each, read 6 to 7 mV.

Trials of the drop
------------------

Each trial added a grid over the two ``fakeregfile_64x64`` to the 1.1
revision's final database by a macro grid of their own (the layout tool's grid
generator, no wires rerouted), wrote its DEF and ran ``signoff run ... --only
ir`` on it with the configuration's feed points. The signal wires were left
where they were, so these are the drops of the straps alone.

========  ====================================  ===========  ===========  =============
trial     straps over the files                 ``VDD``, mV  ``VSS``, mV  shapes added
========  ====================================  ===========  ===========  =============
R08       none                                  17.00        14.74        0
e3        M6 every 2.7 um                       14.1         11.3         979
e2        M5 every 1.08 um                      10.9         8.68         .
e4        M5 every 2.16 um, M6 every 2.7 um     9.94         7.15         2,527
e1        M5 every 1.08 um, M6 every 2.7 um     8.91         6.44         4,301
========  ====================================  ===========  ===========  =============

The M5 straps do most of the work, since they tap the files' M4 strips. M6
alone leaves 14.1 mV, too close to the 14.0 mV bar, and the grade's revision
reads 0.8 mV more than 1.1's.

Trials of the routing
---------------------

The ECO stage (``flow/grid_eco.tcl``) was run on the final databases with four
threads. The first trials ran without timing loaded.

=======  ===========  =======  ===============  ============================  ==================
trial    product      grid     nets in the way  routing                       result
=======  ===========  =======  ===============  ============================  ==================
t1a      1.1 rev.     e1       218              wires of those nets removed,  1,260 markers after
                                                rerouted                      5 calls
t1b      1.1 rev.     e1       218              wires kept, router repairs    113 markers after
                                                                              5 calls
t3       1.1 rev.     e3       94               wires kept                    0 markers
t2       1.1 rev.     e4       161              wires kept                    0 markers
g1       all four     e4       76 to 161        wires kept, no timing         0 markers; 447, 646,
                                                                              951, 192 nets changed
g2       low-power    e4       156              wires kept, timing loaded     0 markers after one
                                                                              call, 75 nets changed
=======  ===========  =======  ===============  ============================  ==================

With the wires removed, the incremental global route gave the 218 nets new
guides through the rows west of the files, and the router left 1,260 markers
there, mostly shorts on M2 and M3 that a further call did not lower. With the
wires kept, the router only mends what crosses the new shapes, but the dense
M5 grid left 113 markers over and beside the files. The grid of trial e4 (M5
every 2.16 um, M6 every 2.7 um) routed clean and was chosen.

Its first layouts on all four products (g1) were signed off with
``--record``: the two revisions passed every check, at 9.94 and 10.39 mV on
``VDD``. The low-power build failed sign-off's slew limit at SS on 11 pins
(0.3345 ns against 0.32 ns), the loads of net ``_035875_`` of the
configuration registers. Its wire had grown from 61.9 to 213.6 um: the repair
had left four parallel M5 runs over the right file. Two nets of each revision
and seven of the low-power build had grown by 48 to 152 um. Routing those nets
again from their pins, with new global guides or with their old ones, left 2
to 7 markers in the rows below and above the files, or detours of 90 to 141
um. With both modes' timing loaded in the stage (g2), the router weighs slack
and slew in its repair: the low-power build routed clean in one call, 75 nets
changed, and none grew by more than 2.7 um. The stage loads the timing since,
and the layouts of g1 were dropped. Run D02 has the final layouts.

Not checked here: timing of the trial layouts other than g1's sign-off.
