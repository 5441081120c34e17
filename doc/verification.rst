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
``col.hex``      64          collocated entries in order, ``W`` a block row
``fin.hex``      64          the write-back for each block, in block order
``res.hex``      128         the expected result of each block
===============  ==========  =============================================================

The write-back values stand for mode decision's choice and are drawn by the
model: mostly the block's own result vector on the engine's reference, with
some blocks intra or on other reference indices, so that every neighbour case
of the merge and AMVP lists occurs.

``tlast`` is not stored: the testbench sets it from the counts (``ref_tlast``
on every 128th beat, ``cur_tlast`` on every 16th row, ``col_tlast`` on entry
``W - 1`` of a row, ``fin_tlast`` on a picture's last block), except in the
run that plants misplaced ones.

Runs
----

The runs are the bench's plus-argument lines in ``design.json``. Every run
compares each result word and ``res_tlast`` with the model, checks the stream
protocol on both sides, and checks that every ``tready`` is low while
``rst_n`` is asserted. It also checks that a block that ends without a full
search (a skip, a merge-only block or a no-candidate result) offers its result
only once every reference beat of the next block's read window has been
accepted. A picture's last block is exempt.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - run
     - case
     - purpose
   * - ``test=workload``
     - workload
     - Sustained full search across a row boundary, then idle and merge-only
       windows. Prints the throughput figures and frames the power windows.
   * - ``test=edges``
     - edges
     - Pictures one and two blocks wide, with each row's last result held
       back.
   * - ``test=skip``
     - skip
     - Runs of skipped blocks before searched ones. In the last picture a
       perfect match at the first search position costs less than every
       merge candidate, and the skip must still win with the merge flag.
   * - ``test=commit``
     - commit
     - A commit raised during a picture, a shadow write refused while it is
       pending, and a configuration reset alone.
   * - ``test=core_reset``
     - reset_a, reset_b
     - A core reset alone in the middle of a block, asserted between clock
       edges in a cycle in which ``ref_tready``, ``cur_tready`` and
       ``col_tready`` are high, and a transfer offered in the first cycle
       after the release. The second case runs after the reset.
   * - ``test=core_reset``, ``+test_mode=1``
     - reset_a, reset_b
     - The same with ``test_mode`` held at 1 and ``scan_en`` at 0, so that
       both resets bypass their synchronizers.
   * - ``test=mergeonly``
     - mergeonly
     - Merge-only pictures, one of them with no candidate on the engine's
       reference.
   * - ``test=stalls``
     - stalls
     - Random gaps on every input stream and random back-pressure on the
       result.
   * - ``test=rows``
     - rows
     - Three block rows, so that window columns and motion entries are
       rewritten.
   * - ``test=wide``
     - wide
     - A merge-only picture 240 blocks wide and two rows high, which uses
       every address of the motion memories. Each slot that a neighbour or the
       temporal candidate can reach wins with every bit of its rounded vector
       both clear and set.
   * - ``test=corners``
     - corners
     - Extreme register values: ``MERGE`` 0 and 7, lambda 0 and 4,095,
       clipped scaling and ties.
   * - ``test=ring``
     - ring
     - Forwarding, taken packets with gaps, refused writes, misplaced
       ``tlast`` flags and a sweep of every address. Six commits then end
       inside a burst of shadow writes sent right behind them, and each write
       must take effect exactly when its reply does not say refused. Last,
       single writes follow a commit after gaps of 0 to 11 cycles, and a
       refused reply must come with the sticky write-refused flag.
