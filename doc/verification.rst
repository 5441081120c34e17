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
