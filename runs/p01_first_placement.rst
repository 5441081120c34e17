P01: first placement of the complete RTL
========================================

``make place`` at commit 972b125: synthesis, L-shaped floorplan, macros, grid,
pins, scan swap, global placement, scan stitching, port buffers, design repair
and detailed placement, in 73 seconds on eight threads.

Synthesis gave 43,199 cells, 10,098 of them registers, 13,909 um2 with the
memories, and estimated the 941 ps clock met with 1 ps to spare. The placed
design has 48,981 cells and fills 55.8% of the L (51.8% at the floorplan).
Global routing estimated no overflow.

Setup missed by 54.3 ps, all in the SAD columns, from the operand registers
through the absolute differences and the first two adder levels::

    Startpoint: u_sad_array.g_column[9].u_sad.reference_q[43]$_DFF_P_
    Endpoint: u_sad_array.g_column[9].u_sad.quarter_sum_q[19]$_DFF_P_
    -54.3   slack (VIOLATED)
    Startpoint: u_sad_array.g_column[2].u_sad.reference_q[120]$_DFF_P_
    Endpoint: u_sad_array.g_column[2].u_sad.quarter_sum_q[38]$_DFF_P_
    -35.8   slack (VIOLATED)

The paths are about 25 gates deep and local to one column, so the wire is not
the cause; the placement stage had no timing repair yet. Earlier trial runs on
snapshots of the RTL showed that barring the FAx1 full adder made these paths
worse (-93 ps and 7,497 um2 without it, against -48 ps and 6,567 um2 with it),
so the adder cell stays in use. The next run adds setup repair at placement.
