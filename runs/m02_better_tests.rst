M02: better tests for the surviving mutants
===========================================

Each survivor of M01 was applied by hand to a scratch copy of the RTL, a test
was written that fails on it and passes without it, and the mutation check was
run again on the same draw.

==========================================================  ===============================================
survivor                                                    caught by
==========================================================  ===============================================
skip stuck at 0 in the merge flag                           a skip picture whose first search position is
                                                            an exact match, cheaper than the skip candidate
a merge slot's ``dx`` bit stuck at 0                        the 240-block-wide case (result 249)
reset bypass inverted                                       the core-reset run with ``test_mode`` at 1
collocated address bit 5 stuck at 1                         the 240-block-wide case (result 2)
refused bit of a taken write stuck at 0 (control)           commits ended inside bursts of shadow writes
``col_tready`` not forced low by the reset (control)        the reset asserted while every ready is high
a state decode stuck at 1 (control)                         a short block's result offered only after the
                                                            next window is complete
==========================================================  ===============================================

=====================  ==========  ==========
draw                   M01         M02
=====================  ==========  ==========
all (26 needed)        24 of 30    28 of 30
control (14 needed)    16 of 20    19 of 20
=====================  ==========  ==========

Two survivors of the general draw only change when a column is clocked (a
drain bit of a column's gate enable, and a column enabled during merge groups);
no port shows them. One control survivor, the sequencer's release flag without
its reset, shows only for a reset pulse of exactly one edge in test mode. They
are listed here and left as survivors.

The single-write race added to the ring run afterwards failed on the RTL of
that time::

    single race, gap 5: the write was answered as refused but STATUS shows no refused write

When the commit request ended between a write's header and its data byte,
the reply said refused and the register kept its value, but the sticky flag
was not set, because the flag used the request at the data byte. The flag now
follows the reply's decision, and the run passes for gaps of 0 to 11 cycles.
