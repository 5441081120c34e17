Verification
============

The engine is checked against a bit-exact reference model written in Python
(``model/``). The model writes each test case as hex files into
``tests/cases/NAME/``, and the self-checking testbench (``tb/``) drives the
streams and the ring from those files and compares every result word with the
model's. The case files are generated; ``make cases`` rebuilds them from the
model and fixed seeds, and each file says so in a comment line.

Case files
----------

Every file holds one hexadecimal word a line, readable with ``$readmemh``. The
first line of each file is a comment (``//``) naming the generator.

===============  ==========  =============================================================
file             word bits   content
===============  ==========  =============================================================
``meta.hex``     32          0: number of pictures ``P``; 1: blocks in all; 2: reference
                             beats in all; 3: collocated entries in all; 4: configuration
                             writes in all; then ``W`` and ``H`` of each picture, two
                             lines a picture
``config.hex``   24          register writes: picture index (bits 23:16), address (15:8),
                             value (7:0); the writes of a picture are sent before its
                             commit
``ref.hex``      128         reference fill beats in stream order, for all pictures
``cur.hex``      128         current block rows, 16 a block, blocks in order
``col.hex``      64          collocated entries in block order, one a block
``fin.hex``      64          the write-back for each block, in block order
``res.hex``      128         the expected result of each block
===============  ==========  =============================================================

The write-back values stand for mode decision's choice and are drawn by the
model: mostly the block's own result vector on the engine's reference, with
some blocks intra or on other reference indices, so that every neighbour case
of the merge and AMVP lists occurs.

``tlast`` is not stored: the testbench sets it from the counts (``ref_tlast``
on every 128th beat, ``cur_tlast`` on every 16th row, ``col_tlast`` on the last
entry of each row of tree blocks, ``fin_tlast`` on a picture's last block),
except in the run that plants misplaced ones.

Runs
----

The runs are the bench's plus-argument lines in ``design.json``. The bench
numbers the blocks itself from the picture sizes in ``meta.hex``: 32x32 tree
blocks in raster order, their four blocks in z-order, blocks outside the
picture left out. A case whose ``res.hex`` gives another block position stops
the run. From the same numbering the bench knows, for each block, its row of
tree blocks, the last reference column of its read window (column ``bx + 6``
of the row's ``W + 6``, counted from 0) and the last collocated entry it needs
(the entry of its bottom-right neighbour for a q0 or q1 whose bottom-right
lies in the picture, else its own).

Every run compares each result word and ``res_tlast`` with the model, checks
the stream protocol on both sides, and checks that every ``tready`` is low
while ``rst_n`` is asserted. It also checks that a block that ends without a
full search (a skip, a merge-only block or a no-candidate result) offers its
result only once every reference beat of the next block's read window has
been accepted. A picture's last block is exempt. A run that names several
cases (``+cases=``) resets both domains before each one.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - run
     - cases
     - purpose
   * - ``test=workload``
     - workload
     - Sustained full search of a 4x3 picture, one full and one half-height
       row of tree blocks, with each write-back returned in the cycle after
       its result. Then an idle window and a merge-only picture fed one block
       every 2,176 cycles. Prints the throughput figures and frames the power
       windows.
   * - ``test=edges``
     - edges
     - Pictures one and two blocks wide and a single block, with the last
       result of each row of tree blocks held back for 300 cycles.
   * - ``test=commit``
     - commit
     - A commit raised during a picture, a shadow write refused while it is
       pending, and a configuration reset alone.
   * - ``test=core_reset``
     - reset_a, reset_b
     - A core reset alone in the middle of a block, asserted between clock
       edges in a cycle in which ``ref_tready``, ``cur_tready`` and
       ``col_tready`` are high, and a transfer offered in the first cycle
       after the release. The collocated stream is held to its lead, so that
       entries are still owed at the reset. The second case runs after the
       reset.
   * - ``test=core_reset``, ``+test_mode=1``
     - reset_a, reset_b
     - The same with ``test_mode`` held at 1 and ``scan_en`` at 0, so that
       both resets bypass their synchronizers. Then four resets of exactly
       one clock edge, placed zero to three cycles before the current rows of
       a searched block are released (``cur_tready`` rising, measured once
       from the write-back before it), each followed by the second case from
       the first cycle after the pulse.
   * - ``test=stalls``
     - stalls
     - Random gaps on every input stream and random back-pressure on the
       result.
   * - ``test=ring``
     - ring
     - Forwarding, taken packets with gaps, refused writes, misplaced
       ``tlast`` flags and a sweep of every address. Six commits then end
       inside a burst of shadow writes sent right behind them, and each write
       must take effect exactly when its reply does not say refused. Last,
       single writes follow a commit after gaps of 0 to 11 cycles, and a
       refused reply must come with the sticky write-refused flag.
   * - ``test=lead``
     - lead
     - ``col_`` held to exactly the lead that the interface requires: entry
       ``k + 6`` is offered from the cycle in which block ``k`` becomes the
       oldest block whose result has not been taken, and no later entry
       before then. ``cur_`` and ``ref_`` run free, so the current block
       store holds ``cur_`` at its two-block limit. Skipped and searched
       blocks and bottom-right entries; the run must end bit-exact.
   * - ``test=standard``
     - skip, mergeonly, fills
     - Runs of skipped blocks, one picture in which a perfect match at the
       first search position costs less than every merge candidate while the
       skip still wins; merge-only pictures, one with no candidate on the
       engine's reference; short blocks at q3 and q0, where the fill of the
       next column runs.
   * - ``test=standard``
     - rows, wide, corners
     - Three rows of tree blocks, so that window columns and motion entries
       are rewritten; a merge-only picture 240 blocks wide and four high,
       which uses every address of the motion memories and wraps the
       collocated ring; extreme register values (``MERGE`` 0 and 7, lambda 0
       and 4,095, clipped scaling, ties).
   * - ``test=standard``
     - quadrants, temporal
     - Each quadrant's neighbours, A0 of a q0 and B0 of a q2 chosen, B2 left
       out after four candidates; the bottom-right temporal entry of q0 and
       q1 (own q3, next tree block's q2 at ``n + 5`` and ``n + 4``), and the
       centre where it lies outside or is not inter.
   * - ``test=standard``
     - sizes, hazard
     - Pictures of 1x1, 1x2, 2x1, 3x3, 2x3, 1x3 and 5x3 blocks, with partial
       tree blocks and half-height last rows; a B2 read from the above-row
       memory in the block after the q3 that overwrites that entry.

First window read
-----------------

The bench checks the 8-cycle bound of the specification (section Block order
and picture flow) on every block but the first of a picture. It records the
handshake cycles of each stream and takes as the block's start point the
latest of:

* the write-back handshake of the block before it;
* the handshake of its last ``cur_`` row, plus 4 cycles;
* the handshake of the last ``ref_`` beat of its window's last column, plus
  8 cycles;
* the handshake of the last collocated entry it needs, plus 16 cycles.

The first window read of the block must come at most 8 cycles after its start
point, and after each of these handshakes. A merge-only block with no
candidate reads nothing and is exempt. After each case the run prints how
many blocks were checked, which event was the latest how often, and the
largest wait from the start point and from the write-back.

The first window read is the window store's read request, which is not at a
port. The bench probes it only when it is built with the macro
``IME_TB_PROBE`` defined, on the RTL. Sign-off builds the bench without it,
both on the RTL and on the netlists, because its design check refuses a bench
that names signals inside the design and because those names do not exist in
a netlist. In those runs the bench prints that the read is not probed, and the
RTL's own assertion of the bound is what checks it in the RTL run. The bench's
own check of the bound is therefore made on the RTL only, in a build with the
probe, which ``make bench-probe`` runs for every run of the table above (and
CI with it). Both probed checks were seen to fail on broken copies: the bound
check when list building took 3 cycles longer, the operand check on copies of
the two surviving mutants. In the same build the bench checks that idle SAD columns hold their
registered operands still: every column during the workload's idle window,
and every column but column 0 through a merge-only picture.

Mutants
-------

Sign-off draws its mutants from the RTL and judges them by the runs above,
built without the probe. On the z-order RTL it caught 28 of 30 mutants of the
general draw (one more set aside by rule) and 20 of 20 of the control draw.
The sequencer's release flag without its reset is caught by the one-edge
resets in test mode. The two survivors only clock an idle SAD column: a drain
bit of column 10's gate enable inverted, and column 7 enabled outside its
groups. Neither changes a port, and both fail the probed build's check of idle
operands, in the workload and in every run with a merge-only picture.

Known gaps
----------

* The bound of 8 cycles is checked on the RTL only, by the RTL's assertion in
  sign-off's bench and by the probed bench; the netlist runs do not check it.
* No committed run makes the next block's last current row or last collocated
  entry the latest start event: the write-back or the window's last column is
  always later. The branches of the RTL's bound check for those two cases are
  the lines that coverage leaves out (run S04). In scratch runs only, the
  first window read followed a late last current row by at most 4 cycles and
  a late collocated entry by at most 16, within the bound's 12 and 24, and a
  lead of five collocated entries, which makes the entry late, ran on a
  scratch copy of the bench.
* The two surviving mutants show only in the probed build.
