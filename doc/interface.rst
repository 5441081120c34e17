Interface of the motion estimator
=================================

The engine has five AXI4-Stream style ports on the core clock ``clk``, a byte
ring on the configuration clock ``cfg_clk``, two resets and the scan ports. A
transfer takes place on a rising edge of its clock where ``tvalid`` and
``tready`` are both high. Every input goes straight to a register and every
output comes from one, with two exceptions: each ``tready`` is forced low while
its domain's reset is asserted, and ``res_tready`` acts on ``res_tvalid`` and
the result register in the cycle it is seen, so that a result is never sent
twice nor lost.

Ports
-----

==================  =====  ======  =========  ==========================================
port                dir    width   clock      meaning
==================  =====  ======  =========  ==========================================
``clk``             in     1                  core clock, 941 ps
``rst_n``           in     1       async      core reset, active low
``cfg_clk``         in     1                  configuration clock, 5 ns
``cfg_rst_n``       in     1       async      configuration reset, active low
``ref_tvalid``      in     1       clk        reference fill beat valid
``ref_tready``      out    1       clk        fill beat accepted
``ref_tdata``       in     128     clk        16 samples of one row of a word column
``ref_tlast``       in     1       clk        last beat (row 127) of a word column
``cur_tvalid``      in     1       clk        current block row valid
``cur_tready``      out    1       clk        row accepted
``cur_tdata``       in     128     clk        16 samples of one block row
``cur_tlast``       in     1       clk        row 15 of a block
``col_tvalid``      in     1       clk        collocated entry valid
``col_tready``      out    1       clk        entry accepted
``col_tdata``       in     64      clk        collocated entry
``col_tlast``       in     1       clk        last entry of a row of tree blocks
``fin_tvalid``      in     1       clk        final motion valid
``fin_tready``      out    1       clk        final motion accepted
``fin_tdata``       in     64      clk        motion entry of the block just decided
``fin_tlast``       in     1       clk        write-back of a picture's last block
``res_tvalid``      out    1       clk        result valid
``res_tready``      in     1       clk        result taken
``res_tdata``       out    128     clk        result word
``res_tlast``       out    1       clk        result of a picture's last block
``ring_in_valid``   in     1       cfg_clk    ring byte valid
``ring_in_data``    in     8       cfg_clk    ring byte
``ring_out_valid``  out    1       cfg_clk    ring byte valid
``ring_out_data``   out    8       cfg_clk    ring byte
``scan_en``         in     1                  scan shift enable, test enable of every clock gate
``test_mode``       in     1                  bypasses the reset synchronizers
``scan_in``         in     8                  scan chain inputs
``scan_out``        out    8                  scan chain outputs
==================  =====  ======  =========  ==========================================

Samples are packed with sample ``i`` of a row (``i`` = 0 at the left) in bits
``8i+7`` to ``8i``.

Port budgets
~~~~~~~~~~~~

Delays count from the mean clock arrival at the registers.

===========  =======================  ===============================
ports        edge of the outline      input and output delay
===========  =======================  ===============================
``ref_``     notch, horizontal edge   330 ps
``cur_``     west                     470 ps
``col_``     west                     470 ps
``fin_``     south                    518 ps
``res_``     south                    376 ps
``ring_``    west                     2.5 ns on ``cfg_clk``
===========  =======================  ===============================

Streams
-------

Reference fill
~~~~~~~~~~~~~~

For each row of 32x32 coding tree blocks, the reference cache sends word
columns ``-3`` to ``W + 2`` of the row's window, 128 beats each, row by row
from the top (see the specification, section Read window). ``ref_tlast`` marks
beat 127 of each column. The stream runs on across rows and pictures, so the
column order on ``ref_`` depends on the picture size. The engine takes a beat
into its fill FIFO when the FIFO has room and the beat's column is within the
fill limit, which moves on as blocks of the lower block row finish and at each
row end.

Current block
~~~~~~~~~~~~~

One beat is one row of 16 samples, 16 beats a block, blocks in block order
(z-order inside 32x32 coding tree blocks, tree blocks in raster order, see the
specification, section Block order and picture flow) across pictures. ``cur_tlast`` marks row 15. The store holds two blocks, and a
block's space is freed when its last row has been read for the search (or, in
merge-only mode and on a skip, for the last merge candidate).

Collocated motion
~~~~~~~~~~~~~~~~~

One entry for each block, in block order. ``col_tlast`` marks the last entry of
each row of tree blocks (entry ``2W - 1`` of a full-height row, ``W - 1`` of a
half-height last row). Entries are accepted only while their own picture is
active and are kept in a ring of 256 entries, so the engine takes up to 256 entries ahead
of the oldest block that has not read its own entry.

Block ``n`` needs its own entry and, for a q0 or q1 whose bottom-right position
lies in the picture, that block's entry, up to ``n + 5``. The engine fetches
and scales the temporal candidate of block ``n + 1`` while block ``n`` runs, so
that the 8-cycle bound holds. The sender must therefore be able to send entry
``k + 6`` while block ``k`` is the oldest block whose result has not been
taken: the ``col_`` stream must run at least six entries ahead of the block in
progress, independently of ``cur_``, which can hold only two blocks. A sender
that ties each entry to its block's current rows stalls at the two-block limit
of ``cur_`` and hangs the engine at the first q0 or q1. While an entry that the
next block needs is missing, the engine finishes the block in progress, sends
its result and accepts its write-back, and then waits; the 8-cycle bound then
counts from 16 cycles after the entry's handshake.

======  ======================================================
bits    field
======  ======================================================
15:0    ``mvx``, quarter samples, signed
31:16   ``mvy``, quarter samples, signed
34:32   reference class (0 to 7), selects ``COL_TARGET`` and ``COL_REF0``
35      inter: 1 when the collocated block has a vector
63:36   ignored
======  ======================================================

Final motion write-back
~~~~~~~~~~~~~~~~~~~~~~~

Mode decision returns one motion entry for every block, in block order, after
that block's result has been taken. ``fin_tready`` is high from the cycle after the
result's handshake until the write-back's handshake, and ``fin_tlast`` marks the
write-back of a picture's last block. Its acceptance ends the picture.

======  ======================================================
bits    field
======  ======================================================
15:0    ``mvx``, quarter samples, signed
31:16   ``mvy``, quarter samples, signed
33:32   reference index
34      inter: 0 for an intra block, which is then never a candidate
63:35   ignored
======  ======================================================

Result
~~~~~~

One word for each block, in block order. ``res_tlast`` marks a picture's last
block.

=======  ======================================================
bits     field
=======  ======================================================
15:0     ``mvx``, quarter samples
31:16    ``mvy``, quarter samples
49:32    cost ``J``, saturated at 262,143
65:50    SAD
66       merge: the vector is a merge candidate's
67       skip: merge candidate with SAD at or below the threshold
68       no candidate: merge-only mode and no candidate was scored
69       predictor flag of a search result (0 otherwise)
72:70    merge index of a merge or skip result (0 otherwise)
74:73    the engine's reference index
82:75    ``bx``
90:83    ``by``
127:91   zero
=======  ======================================================

Protocol errors
~~~~~~~~~~~~~~~

The engine frames every stream by counting and does not act on ``tlast``. A
``tlast`` that is set where the count says it must be clear, or clear where it
must be set, sets the stream's sticky error flag in ``STATUS``. The flags clear
only on a core reset.

Register ring
-------------

The ring carries packets of three bytes in three consecutive cycles with
``ring_in_valid`` high; packets may have gaps between them. The node passes
every byte on through two registers: a byte that it samples at a rising edge of
``cfg_clk`` is on ``ring_out`` for the next node to sample at the second edge
after it, so a packet keeps its length and its place on the ring. The header of a reply
depends on the address byte, which is why the bytes of a packet must not be
spread out.

=====  =========================================================
byte   content
=====  =========================================================
0      header: bit 7 reply, bit 6 write, bits 5:0 hop count
1      register address
2      data: the value to write; for a read, any value, replaced by the node
=====  =========================================================

A node forwards a reply unchanged. It forwards any other packet whose hop count
is not zero with the count reduced by one, and takes a packet whose count is
zero. A taken packet leaves the node as a reply: header bit 7 set, bit 6 as
received, bits 5:1 zero and bit 0 set when a write was refused; the address
unchanged; for a read the register's value, for a write the data as received.
So a read's reply needs no slot of its own, and a packet behind it can never
collide with it.

A write is refused when it addresses a shadow register while a commit request
is pending (this also sets the write-refused flag), or when it addresses a
read-only or unused register.

Registers
~~~~~~~~~

Multi-byte values are little-endian. Shadow registers have no reset value and
read back as written; bits not listed read 0. Unused addresses read 0.

=========  =================  ======  ==================================================
address    name               access  content
=========  =================  ======  ==================================================
0x00       ``ID``             RO      0x1E
0x01       ``COMMIT``         RW      write: bit 0 set raises a commit request; read: bit 0
                                      is 1 while the request is pending
0x02       ``STATUS``         RO      bit 0 busy (a picture is active), bit 1 configured
                                      (a commit has been copied since the last core reset
                                      that cleared the configuration: one that found no
                                      commit pending and no copy kept, specification,
                                      section Reset-crossing revisions), bit 2 commit pending,
                                      bit 3 write refused (sticky), set only by a shadow
                                      write refused while a commit is pending, bit 4
                                      ``ref_``, bit 5 ``cur_``, bit 6 ``col_``, bit 7
                                      ``fin_`` ``tlast`` error (sticky)
0x03       ``BLOCKS_LO``      RO      results taken since the core reset, bits 7:0
0x04       ``BLOCKS_HI``      RO      bits 15:8
0x08       ``MODE``           shadow  bit 0 merge-only
0x09       ``REFS``           shadow  bits 1:0 the engine's reference index (any value,
                                      also one above bits 3:2), bits 3:2 the number of
                                      reference indices less one
0x0A       ``MERGE``          shadow  bits 2:0 merge candidates ``N``; 0 counts as 1 and 6
                                      or 7 as 5
0x0B       ``LAMBDA_LO``      shadow  lambda bits 7:0 (unsigned 8.4)
0x0C       ``LAMBDA_HI``      shadow  bits 3:0 are lambda bits 11:8
0x0D       ``SKIP_LO``        shadow  skip threshold bits 7:0
0x0E       ``SKIP_HI``        shadow  skip threshold bits 15:8
0x0F       ``WIDTH``          shadow  picture width in blocks, 1 to 240
0x10       ``HEIGHT``         shadow  picture height in blocks, 1 to 255
0x20-0x27  ``SPATIAL_SCALE``  shadow  four 13-bit signed factors, for neighbour
                                      reference index 0 to 3, two bytes each
                                      (bits 12:8 in the second)
0x28-0x37  ``COL_TARGET``     shadow  eight 13-bit factors, for collocated class 0 to 7
0x38-0x47  ``COL_REF0``       shadow  eight 13-bit factors, for collocated class 0 to 7
=========  =================  ======  ==================================================

Status crosses from the core through two-flop synchronizers, the block counter
in Gray code, so a read shows a value that the core held up to three
``cfg_clk`` cycles before the reply's data byte leaves the node. A core reset
clears the block counter's Gray register in one edge, so a reply that leaves
within three ``cfg_clk`` cycles after ``rst_n`` falls can give any value of
``BLOCKS``.

``BLOCKS_LO`` and ``BLOCKS_HI`` are read in two packets, so the count can carry
between them: read ``BLOCKS_HI``, ``BLOCKS_LO`` and ``BLOCKS_HI`` again, and read
once more when the two ``BLOCKS_HI`` differ.

Where requests meet
-------------------

============================================  ==========================================================
case                                          outcome
============================================  ==========================================================
fill beat and search or merge read, one bank  The read is made; the beat waits in the FIFO for a cycle
                                              in which its bank is free.
fill of a column and reads of the window      The fill never writes a slot that a later block of the row
                                              still reads; the next column waits for the fill limit.
write-back and above-row reads                The next block's B0, B1 and B2 are read while the current
                                              block runs, before the write-back of a q3 overwrites the
                                              entry that the next q0 reads as B2. Where the write-back
                                              is itself a neighbour of the next block (A1, A0, B0 or
                                              B1), it is taken from the write-back.
collocated write and read                     Entry ``n + 256`` is written only after block ``n`` has
                                              read its own entry.
commit during a picture                       Copied at that picture's end, when its last write-back is
                                              accepted. The picture runs to its end with the old set.
shadow write while a commit is pending        Refused, answered with the refused bit, and flagged.
commit write while a commit is pending        No effect; the pending request stands.
write and read of one register                Bytes are handled in arrival order; a read after a write
                                              returns the written value.
core reset alone                              See the specification, sections Resets and Reset-crossing
                                              revisions. A request pending at the reset is answered
                                              exactly once: a copy taken before the reset stays
                                              active and is taken again after it, and a request not
                                              yet answered is answered after it.
shadow write or ``COMMIT`` during a core      While the request is pending, a shadow write is refused
reset that keeps a commit                     and a second ``COMMIT`` has no effect. The ring side
                                              may end the handshake during the reset, once the core
                                              has dropped its acknowledge; shadow writes are then
                                              taken, and reach no picture until a new commit is
                                              answered: the kept copy's picture runs with the
                                              committed set. A ``COMMIT`` after that end raises a
                                              new request, which is answered, and its shadow set
                                              loaded, when the kept copy's picture has ended.
configuration reset alone                     The ring node and the request are cleared. While
                                              ``cfg_rst_n`` is low the node takes no packet and passes
                                              no byte on, and nothing of a packet that the reset cut
                                              leaves it after the release. A packet whose header
                                              reaches the node at the first ``cfg_clk`` edge after
                                              ``cfg_rst_n`` rises, or later, is handled, when
                                              ``cfg_rst_n`` is released from a register on
                                              ``cfg_clk``; an asynchronous release can drop the
                                              packet whose header comes at that first edge. The core
                                              finishes its picture with its active set.
``res_tready`` low while a result waits       The result and ``res_tvalid`` hold; the engine starts no
                                              decision.
============================================  ==========================================================

Reset assertion
---------------

Both resets clear their synchronizer as soon as they fall. The synchronized
reset then forces the four ready outputs low through logic and resets the
registers behind it synchronously, at each rising edge of the clock while it
is low. ``rst_n`` reaches these registers through their data inputs, in the
same way in every reset revision (runs of ``views-reset-assertion``, R12 and
R13):

================  =========
unit              registers
================  =========
``u_motion``      95
``u_sad_array``   54
``u_seq``         54
``u_window``      49
``u_cfg_sync``    20
``u_result``      18
``u_cur_store``   15
``u_lists``       12
``u_decide``      8
``u_min_tree``    2
all               327
================  =========

Releases up to 1.8 have 18 in ``u_cfg_sync`` and 325 in all. No clock gate and
no memory pin takes it directly. ``cfg_rst_n`` reaches 19 registers of the ring
node and the register file (``u_ring`` 15, ``u_regs`` 4) and their two clock
gates, through the ring node's one-stage synchronizer and the two-stage one,
and reaches the ring's outputs only through registers. Through the ring
side's synchronized reset it also reaches the first stage of the core's
request synchronizer, a crossing into ``clk``. In releases up to 1.8 it
reached 9 registers.

The assertion is clean when ``rst_n`` falls inside the window after a rising
edge of ``clk`` (E0) that the integration notes give for each product
(section Reset assertion). Every one of the 327 registers then takes its reset
value at the next edge (E1), except the acknowledge, the configured flag and
the answered flag, which keep theirs while a commit is pending (specification,
section Resets), and the outputs behave as follows:

================================  ==============================================================
output                            clean assertion
================================  ==============================================================
``ref_tready``, ``cur_tready``,   Low at your sender before E1, so no beat is transferred from E1
``col_tready``, ``fin_tready``    until the release. Beats transferred up to E0 were taken and are
                                  dropped by the reset, which clears every stream position.
``res_tvalid``, ``res_tlast``     Hold their value up to E1 and are low from E1. A result that is
                                  valid at E1 with ``res_tready`` high is transferred at E1.
``res_tdata``                     Not reset. It holds the last result word.
``scan_out``                      Test outputs. In functional mode one to four of them show
                                  registers that the reset reaches.
================================  ==============================================================

When ``rst_n`` falls at any other time, for example from an asynchronous
source, let E1 be the first edge of ``clk`` at which any of the 325 registers
can see the fall. From the next edge (E2) on every register holds its reset
value, since the synchronized reset is steady by then. At E1, however, each
register whose next value differs from its reset value can take either of
them or become metastable, and a register of several bits can mix them:

================================  ==============================================================
output                            asynchronous assertion
================================  ==============================================================
``ref_tready``, ``cur_tready``,   Fall once and stay low, so their level is defined at every
``col_tready``, ``fin_tready``    time. The fall is not timed to your sender, though: where it
                                  lands in your sender's setup and hold window at an edge, your
                                  sender can count the beat at that edge as sent or not, and its
                                  register can become metastable. The block drops every beat that
                                  it takes after the fall by E2, so none is taken behind the reset.
``res_tvalid``, ``res_tlast``     Can be undefined from E1 to E2. A receiver that holds
                                  ``res_tready`` high can take a result twice, or take a word that
                                  the block never sent, at E2.
================================  ==============================================================

A memory whose enable comes from one of these registers (the window banks, for
example) can take one write of an undefined word at E2. After a reset the
block writes every memory word again before it reads it, so such a word is not
used. An asynchronous ``rst_n`` that falls at the edge where the core copies a
commit can leave the acknowledge and the configured flag disagreeing, and the
commit can then be lost. Under an asynchronous ``cfg_rst_n`` the registers of
the ring node and the register file that it reaches can be undefined for one
``cfg_clk`` cycle: a byte in the node at that edge can leave it or not, and a
write can land or not. A clean assertion, inside the window that the
integration notes give (section Reset assertion), drops the byte and the write
(section Where requests meet).

For a clean assertion, launch ``rst_n`` from a register on ``clk`` and time
it with the timing models, whose falling-edge setup and hold checks and arcs
from ``rst_n`` to the ready outputs give the latest and the earliest arrival.
Where your senders and the result receiver take the same reset by E2, the
undefined cycle reaches none of them, and ``rst_n`` may fall at any time.
