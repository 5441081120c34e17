B02: the bench in z-order
=========================

The model, the cases, the RTL and the bench moved to 32x32 coding tree blocks
in z-order. Sign-off's bench (``--only lock,design,bench``) then ran the 12
runs of the run table on the RTL of commit 187a17d, and all passed in 7.3 s of
simulation; ``make bench-probe`` ran the same 12 runs with the bench's probes of
the first window read and of idle columns' operands, and all passed.

::

    FIGURE steady_cycles 2145
    FIGURE row_cycles 2884
    throughput: 2,148.1 cycles a block over a 240-block row (limit 2,176)
    first window reads of workload: 14 checked, 0 no-candidate blocks without a read

Every first window read came exactly 6 cycles after its start point. Measured
from the write-back alone, the wait reached 761 cycles at row starts, where the
refill of the next row's columns is the latest event, as the specification
counts it.

Three faults were found on the way and fixed at their cause:

* A merge-only block with no scored candidate finished before the next
  block's neighbours were fetched, so the write-back came before the lists
  could start and the 8-cycle bound was missed. Such a block now also waits for
  that fetch, unless the fetch waits for a missing collocated entry
  (specification, Block order and picture flow).
* The window store's latency assertion compared across the bench's new
  one-edge core resets; it now skips the edges within its latency of a reset.
  The window logic was right.
* The bench could let a case's first beat through before the reset that starts
  the case, which showed as a false mismatch.

A scratch copy of the bench with a lead of five collocated entries instead of
six did not hang and stayed bit-exact, but each q1 whose bottom-right entry
lies in the next full tree block then waited for that entry, and its first read
came 16 cycles after the write-back. This is why the interface asks for a lead
of six; the lead run holds ``col_`` to exactly six.

=============================  ===============  ===============
figure                         B01 (raster)     B02 (z-order)
=============================  ===============  ===============
bench runs passed              12 of 12         12 of 12
steady / row start cycles      2,145 / 2,884    2,145 / 2,884
block_cycles                   2,148.1          2,148.1
synthesized cells              43,199           44,195
=============================  ===============  ===============

Not run here: the netlist runs (gatesim) and coverage, which the full sign-off
run makes.
