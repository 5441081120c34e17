Integer motion estimator specification
======================================

The block ``ime`` is one integer motion estimation engine of a 4K broadcast
encoder. For each 16x16 block of the current picture and one reference picture
it builds the H.265 merge list (up to five candidates) and the two-entry AMVP
list, scores the merge candidates at their rounded integer positions, runs a
64x32 full search around the first AMVP predictor, and sends one 128-bit result
to fractional refinement. The encoder carries eight engines, one for each
reference picture in use, so that two reference pictures of every block are
searched at 4Kp60 in low-delay P coding.

The engine is hardened as one flat level on ASAP7. The core clock ``clk`` runs
at 941 ps, and the configuration clock ``cfg_clk`` at 5 ns, asynchronous to it.
A second speed grade of the same RTL runs the core clock at 889 ps on the same
outline and pins (section Speed grades), a low-power build at 941 ps
shares the SAD columns' operand registers (section Merge-only mode and power),
a compact build puts the low-power build on a smaller L of its own
(section Compact build), and isolation revisions of 941 ps and 889 ps layouts
isolate the columns' shared rate terms by an ECO (section Isolation
revisions).
Ports, packet formats and registers are given in the interface description
(:doc:`interface`). This document fixes the function, which the reference model
in ``model/`` implements bit for bit, and the floorplan and clocking.

Sizes and parameters
--------------------

=============================  ======================================
item                           value
=============================  ======================================
block                          16x16 luma samples, 8 bits each
picture width ``W``            1 to 240 blocks (3,840 samples)
picture height ``H``           1 to 255 blocks
coding tree block              32x32 luma samples, four blocks
SAD columns ``COLUMNS``        16
search range                   64 horizontal x 32 vertical positions
read window                    112 x 128 samples
merge candidates               1 to 5 (register ``MERGE``)
reference indices              1 to 4 (register ``REFS``)
lambda                         unsigned 8.4, 12 bits
cost ``J``                     18 bits, saturating at 262,143
=============================  ======================================

Each search row takes ceil(64 / COLUMNS) groups of 16 cycles, so any column
count from 16 to 21 gives 2,048 search cycles a block, and a count above 16
would only pay with a schedule whose groups run across search rows. The first
synthesis of the complete design at 16 columns came to 43,199 cells, and 48,981
once placed with its taps, port buffers and repair buffers, against the planned
50,000 (run records, first placement). A column with its rate unit is about
1,750 cells, so 17 columns would already pass the plan's figure after
placement, while needing that new schedule to gain any cycles. The design is
therefore built for 16 columns; ``COLUMNS`` is a parameter of the RTL, but the
search schedule and the 31-sample window read are written for 16.

Block order and picture flow
----------------------------

A 3840x2160 picture needs level 5 or higher, where coding tree blocks are 32x32
or 64x64 samples. The engine works with 32x32 coding tree blocks
(``CtbSizeY`` = 32, ``Log2ParMrgLevel`` = 2). The four blocks of tree block
``(tx, ty)`` are taken in z-order:

=========  ======================  ==================
quadrant   block                   name
=========  ======================  ==================
q0         ``(2tx, 2ty)``          north-west
q1         ``(2tx + 1, 2ty)``      north-east
q2         ``(2tx, 2ty + 1)``      south-west
q3         ``(2tx + 1, 2ty + 1)``  south-east
=========  ======================  ==================

Tree blocks follow in raster order. Where ``W`` or ``H`` is odd, the last tree
block of each row or every tree block of the last row is partial, and its
missing blocks are skipped: a half-width tree block holds q0 and q2, a tree
block of a half-height last row holds q0 and q1. At 2160 lines (135 block
rows) the last row of tree blocks is half-height. The block index ``n`` counts
blocks of a picture in this order from 0, and every stream that carries blocks
(``cur_``, ``col_``, ``res_`` and ``fin_``) follows it. In this document a
*row* is a row of tree blocks, up to ``2W`` blocks, or ``W`` in a half-height
last row.

The block after ``(bx, by)`` is found as follows, with the next tree block
being ``(2tx + 2, 2ty)`` when ``2tx + 2 < W``, else ``(0, 2ty + 2)`` when
``2ty + 2 < H``, else the end of the picture:

* after q0, q1 when ``bx + 1 < W``, else q2 when ``by + 1 < H``, else the next
  tree block;
* after q1, q2 when ``by + 1 < H``, else the next tree block;
* after q2, q3 when ``bx + 1 < W``, else the next tree block;
* after q3, the next tree block.

The engine works on one block at a time. A block starts when all of the
following hold:

* a picture is active, that is, a configuration has been committed since the
  last picture ended (see `Configuration and pictures`_);
* the block's sixteen rows of current samples are in the current block store;
* its collocated entries have arrived: its own (the centre) and, for a q0 or q1
  whose bottom-right position lies in the picture, that block's (see
  `Merge list`_);
* its read window is complete in the window banks;
* for every block but the first of a picture, the write-back of the block
  before it has been accepted.

Every block, the last of a picture included, gets exactly one write-back on the
``fin_`` port, and the engine accepts it only after the block's result has been
taken on the ``res_`` port. The picture ends when the write-back of its last
block is accepted. Because a block waits for the write-back of the block before
it, every neighbour of a block is final when the block starts.

Within a block the engine scores the merge candidates, 16 cycles for each
candidate that is scored, and then runs the full search, 2,048 cycles, from the
cycle after the last merge read. The SAD pipeline drains, the rate units and
the minimum tree finish, and the decision loads the result register. The
result waits there until it is taken, and the engine stalls before its decision
while the register is full.

The block before block ``n + 1`` is usually one of its neighbours, in a
position that depends on the quadrant and on partial tree blocks:

=================================  ======================================
block ``n + 1``                    block ``n`` is its
=================================  ======================================
q0, full-height row                A0 (the left tree block's q3)
q0, half-height last row           A1 (the left tree block's q1)
q1, q3                             A1
q2                                 B0 (q1); B1 (q0) in a half-width tree
                                   block
first block of a row, ``W`` = 1    B1
first block of a row, ``W`` = 2    B0
first block of a row, ``W`` > 2    no neighbour
=================================  ======================================

Every other neighbour and the temporal candidate are fetched and scaled while
block ``n`` runs. The engine finds the position of block ``n`` among the five
neighbour positions of block ``n + 1`` by comparing coordinates, and takes
that neighbour from the write-back.

From the write-back handshake of block ``n`` to the first window read of block
``n + 1`` (the first merge candidate that is scored, or the first search row)
at most 8 cycles pass. The bound counts from the latest of these events:

* the write-back handshake of block ``n``;
* 4 cycles after the handshake of block ``n + 1``'s last ``cur_`` row;
* 8 cycles after the handshake of the last ``ref_`` beat of the last word
  column that block ``n + 1`` reads (see `Read window`_);
* 16 cycles after the handshake of the last collocated entry that block
  ``n + 1`` needs.

For the first block of a picture the bound counts from the latest of the other
three.

The three offsets are the engine's own latency from a port to its start
condition. Inside a row the hold below makes sure of the window; at a row start
the refill of six columns comes last, so the bound counts from its end (see
`Throughput`_). On the 8-cycle path the write-back is registered, the neighbour
it replaces is pruned against the others, the first candidate is rounded,
checked against the window and turned into a bank address. The AMVP list,
whose spatial candidates may need the scaling multiply, is built while the
merge candidates are scored.

A block that ends without a search (a skip, or merge-only mode) would finish
long before the next block's window column is filled. Its result is therefore
held in the engine until the next block's read window is complete and its
neighbours and temporal candidate have been fetched and scaled, so that the
write-back cannot arrive before the next block is ready. Where the fetch waits
for a collocated entry that has not arrived, only the window is waited for;
the bound then counts from that entry (see above). The last block of a
picture is exempt from this hold, because no next block of that picture exists
and the reference cache may send no more columns until the next picture is set
up.

In merge-only mode a result is offered 12 cycles after the block's last merge
read. A block that scores no candidate reads nothing. It offers its result at
most 18 cycles after the latest of the events from which the 8-cycle bound
counts, and this figure includes the hold's wait for the fetch and scaling of
the next block's neighbours and temporal candidate. In search mode a skip is
offered 20 cycles after its last merge read, because its search runs one group
of 16 rows before it stops.
The hold can make the offer later: it comes no earlier than 3 cycles after the
handshake of the last ``ref_`` beat of the next block's read window (one cycle
later for each beat still ahead of that beat in the fill FIFO), nor earlier
than 12 cycles after the handshake of the last collocated entry that the next
block needs, when that entry arrives before the window's last beat.

Throughput
----------

A searched block offers its result 2,064 + 16 x S cycles after the
write-back's handshake, S being the number of merge candidates scored, so a
block inside a row takes 2,145 cycles from result to result with five scored
candidates and each write-back returned in the cycle after the result
handshake. The first block of a row waits for the refill of six word columns
(768 beats, see `Read window`_), which gives about 2,920 cycles.

The requirement of at most 2,176 cycles for each block and reference picture is
judged from two measured intervals of the workload run:

* ``steady_cycles``, the largest interval between the result handshakes of
  consecutive blocks of one row of tree blocks;
* ``row_cycles``, the largest interval from the last result of a row of tree
  blocks to the first result of the next.

The figure is ``steady_cycles + (row_cycles - steady_cycles) / 240``, and its
limit is 2,176. It counts one row start for every 240 blocks, the length of a
3,840-sample line of blocks. A row of tree blocks at that width holds 480
blocks, so the figure overstates the cost of row starts by a factor of two.
The workload run crosses a boundary between rows of tree blocks, into a
half-height last row, and never stalls a stream.

Read window
-----------

The read window of block ``(bx, by)`` in row ``r = by div 2`` covers reference
samples ``x`` from ``16 * bx - 48`` to ``16 * bx + 63`` and ``y`` from
``32 * r - 48`` to ``32 * r + 79``, the same rows for the whole row of tree
blocks. Window sample ``(u, v)``, with ``u`` from 0 to 111 and ``v`` from 0 to
127, is reference sample ``(16 * bx - 48 + u, 32 * r - 48 + v)``. The block
itself starts at window row ``t = 48`` for an even ``by`` and ``t = 64`` for an
odd ``by``. The reference cache pads samples outside the picture; the engine
does not see the picture edge in the window.

A displacement ``(dx, dy)`` in whole samples places the candidate block at
window samples ``u = 48 + dx + i`` and ``v = t + dy + j`` for ``i`` and ``j``
from 0 to 15. It lies inside the window when ``-48 <= dx <= 48`` and
``-t <= dy <= 112 - t``, that is ``-48 .. 64`` for an even ``by`` and
``-64 .. 48`` for an odd one.

The window is kept as word columns of 16 samples by 128 rows. For each row of
tree blocks the reference cache sends word columns ``k = -3, -2, ..., W + 2``
in that order (``W + 6`` columns), each covering samples ``x = 16 * k`` to
``16 * k + 15`` and the 128 rows of the row's window, one row a beat from the
top. Block ``bx`` reads columns ``bx - 3`` to ``bx + 3``. The stream simply runs
on from one row to the next and from one picture to the next.

Columns are numbered by a running count ``c`` from reset. Column ``c`` is
stored in slot ``s = c mod 8``, in bank ``s mod 4`` at address
``2 * v + (s div 4)`` for row ``v``. With ``R`` the count of the row's column
``-3``, block ``bx`` reads the seven columns from its base ``b = R + bx`` on.
The fill may write column ``c`` only when ``c`` is at most the fill limit
``L``, which moves by slot: a slot takes the next column as soon as no later
block of the row reads its old column.

* After a core reset, ``L = 7``.
* After the last window read of a block in the lower block row of its row of
  tree blocks (q2 or q3 of a full-height row, q0 or q1 of a half-height row),
  ``L = b + 8``.
* After the last window read of the last block of a row, ``L = R' + 7``, where
  ``R' = R + W + 6`` is the count of the next row's first column.
* q0 and q1 of a full-height row leave ``L`` as it is, because q2 and q3 read
  the same columns after them.

In a full tree block ``c`` (word columns counted in 16 samples from the row's
start), q0 and q2 read columns ``2c - 3`` to ``2c + 3`` and q1 and q3 read
``2c - 2`` to ``2c + 4``. Column ``2c - 3`` is free after q2 and takes
``2c + 5`` during q3; column ``2c - 2`` is free after q3 and takes ``2c + 6``
during the next tree block's q0. In a half-height row q1 fills ``2c + 5`` and
the next q0 ``2c + 6``, and a half-width tree block needs no column
``2c + 4``. So the fill is at most one column, 128 beats, a block. During the
last block of a row the free slot takes the next row's first column, and after
that block's last read the other six columns that the next row's first block
reads are filled (768 beats). After a core reset the first eight columns may be
filled before the first block. A block's window is complete when the columns up
to ``b + 6`` are written.

A search read needs three consecutive word columns, one in each of three banks,
so one bank is free in every cycle, and over the four groups of a search row
each bank is free for 16 cycles in 64. A read always wins its bank; a fill beat
is written to its bank only in a cycle in which no read uses that bank. The
fill goes through a FIFO of four beats, and ``ref_tready`` falls while the FIFO
is full or the next beat's column is beyond ``L``.

Merge list
----------

Motion is kept with 16-sample granularity. A motion entry holds a vector in
quarter samples (``mvx``, ``mvy``, signed 16 bits), a reference index (0 to
3) and an inter flag. The neighbours of block ``(bx, by)`` are the final
motion of the blocks below. A neighbour is available when its block lies in the
picture, comes before block ``(bx, by)`` in block order and is inter.

==========  =================  =========  =========  =========  =========
neighbour   block              q0         q1         q2         q3
==========  =================  =========  =========  =========  =========
A1          ``(bx-1, by)``     left q1    q0         left q3    q2
A0          ``(bx-1, by+1)``   left q3    never      never      never
B1          ``(bx, by-1)``     above      above      q0         q1
B0          ``(bx+1, by-1)``   above      above      q1         never
B2          ``(bx-1, by-1)``   above      above      left q1    q0
==========  =================  =========  =========  =========  =========

"Left" is the tree block to the left, "above" the last block row of the row of
tree blocks above, and "never" a block that comes later (A0 of q1 is q2, A0 of
q2 and q3 lie in the next row, B0 of q3 is the next tree block's q0). Positions
outside the picture are not available, which also removes A0 of a q0 in a
half-height last row and B0 of a q2 in a half-width tree block.

The temporal candidate comes from the collocated entries, which the frame-fetch
DMA sends for every block in block order. A q0 or q1 uses the entry of the
bottom-right position ``(bx + 1, by + 1)`` when that lies in the picture (for q0
its own tree block's q3, block ``n + 3``; for q1 the next tree block's q2,
block ``n + 5``, or ``n + 4`` when the next tree block is half-width), and
that entry is inter. Otherwise, and always for q2 and q3, it uses the centre,
the block's own entry. The bottom-right position thus never leaves the row of
tree blocks. A collocated entry carries a vector, a 3-bit reference class and
an inter flag; the temporal candidate is available when the chosen entry's
inter flag is set.

A neighbour's reference index is used as it stands, also when it is not below
the number of reference indices of the picture. Two entries have the same motion when their ``mvx``, ``mvy`` and reference
index are all equal. The merge list holds ``N`` candidates (register
``MERGE``) and is filled in this order, each step adding at most one
candidate and no step adding once the list holds ``N``:

1. A1, if available.
2. B1, if available, unless A1 is available and has the same motion.
3. B0, if available, unless B1 is available and has the same motion.
4. A0, if available, unless A1 is available and has the same motion.
5. B2, if available, unless A1 is available and has the same motion, or B1 is
   available and has the same motion, or all four of A1, B1, B0 and A0 were
   added in steps 1 to 4. The count of step 5 ignores the list length ``N``: a
   candidate counts as added when it is available and not pruned.
6. The temporal candidate, if available, with the vector scaled by the
   collocated class's factor towards reference 0 (``COL_REF0``) and reference
   index 0.
7. Zero candidates, vector (0, 0), with the reference index ``z`` for the
   ``z``-th zero candidate (counting from 0) while ``z`` is below the number
   of reference indices (register ``REFS``), and 0 after that.

The pruning compares with the neighbour whenever that neighbour is available,
whether or not it entered the list.

A merge candidate is scored when its reference index equals the engine's
reference index and its rounded position lies inside the window. Any other
candidate keeps its place and index in the list, and its cost is the saturated
value 262,143, so it is never chosen.

Vectors and scaling
-------------------

A quarter-sample vector component ``m`` is rounded to whole samples as
``(m + 2) >> 2``, an arithmetic shift.

A vector is scaled by a 13-bit signed distance scale factor ``f`` in each
component as

``clip(sign(f * m) * ((abs(f * m) + 127) >> 8))``

where ``clip`` limits to -32,768 to 32,767. The factors are loaded over the
register ring: one for each reference index of a spatial neighbour towards the
engine's reference (``SPATIAL_SCALE``), and for each collocated reference class
one towards the engine's reference (``COL_TARGET``) and one towards reference 0
(``COL_REF0``). A factor of 256 leaves a vector unchanged.

AMVP list
---------

The two AMVP predictors for the engine's reference index ``T`` are built as in
H.265 for a P slice:

1. Left predictor. ``scaled`` is set when A0 or A1 is available. The first of
   A0 and A1 that is available with reference index ``T`` gives the left
   predictor unscaled; when neither has it, the first of A0 and A1 that is
   available gives it, scaled by ``SPATIAL_SCALE`` of its reference index.
2. Above predictor, first pass. The first of B0, B1 and B2 that is available
   with reference index ``T`` gives the above predictor unscaled.
3. When ``scaled`` is clear and the first pass found a predictor, the left
   predictor takes the same vector.
4. When ``scaled`` is clear, the above predictor is looked for again: the first
   of B0, B1 and B2 that is available, with any reference index, gives it,
   scaled by ``SPATIAL_SCALE`` of its reference index when that is not ``T``.
   If none is available there is no above predictor.
5. Temporal predictor. When both the left and the above predictors exist and
   their vectors differ, there is none. Otherwise it exists when the
   collocated entry is available, with the vector scaled by ``COL_TARGET`` of
   its class.
6. The list is the left predictor, then the above predictor unless it equals
   the left one, then the temporal predictor, each where it exists. It is cut to
   two entries and filled with zero vectors.

Search
------

The search origin is the first AMVP predictor, rounded to whole samples and
clamped so that the whole 79x47 sample area of the search lies inside the
window: ``cx`` to -16 .. 17, and ``cy`` to ``16 - t .. 97 - t``, that is
-32 .. 49 for an even ``by`` and -48 .. 33 for an odd one. The search covers
``dx = cx - 32 .. cx + 31`` and ``dy = cy - 16 .. cy + 15``, 2,048 positions,
in raster order: row by row from the top, left to right within a row.

Each row of positions takes four groups of 16 cycles. In a group, column ``c``
holds position ``dx = cx - 32 + 16 * g + c``, and in each cycle all columns take
the same window row and the same row of the current block, broadcast to every
column. Column 0 alone scores the merge candidates.

SAD, rate and cost
------------------

The SAD of a position is the sum over the 16x16 block of the absolute
differences between current and window samples, 16 bits wide.

The rate ``R`` of a search position is the exact number of bins of the mvd
binarization against whichever AMVP predictor needs fewer bins, plus one bin
for the predictor flag. The mvd against predictor ``p`` is
``(4 * dx - px, 4 * dy - py)`` in quarter samples. One component ``d`` takes

=================  ============================================
``abs(d)``          bins
=================  ============================================
0                   1 (greater-than-0 flag)
1                   3 (greater-than-0, greater-than-1, sign)
2 or more           ``3 + 2 * floor(log2(abs(d)))`` (the two flags,
                    the first-order Exp-Golomb code of
                    ``abs(d) - 2``, and the sign)
=================  ============================================

and the mvd's bins are the sum over both components. The predictor flag of the
result is 1 when predictor 1 needs strictly fewer bins than predictor 0, else 0.

The rate of merge candidate ``i`` in a list of ``N`` is one bin for the merge
flag plus the truncated unary index with largest value ``N - 1``: ``i + 1``
bins when ``i < N - 1``, else ``i``.

The cost is ``J = SAD + ((lambda * R + 8) >> 4)``, saturated at 262,143.

Decision
--------

The decision uses only scored merge candidates and search positions.

1. The skip candidate is the scored merge candidate with the lowest SAD, the
   lowest index winning a tie. When it exists and its SAD is at or below the
   picture's skip threshold, the result is that candidate with the skip flag,
   and the search is stopped. The skip test is made when merge scoring ends, so
   the search stops a few cycles after it started.
2. Otherwise the merge winner is the scored merge candidate with the lowest
   ``J``, the lowest index winning a tie.
3. In merge-only mode (register ``MODE``) there is no search, and the result is
   the merge winner. When no candidate was scored, the result carries the
   no-candidate flag, a zero vector, cost 262,143, SAD 0 and merge index 0.
4. Otherwise the search winner is the position with the lowest ``J``, the
   earlier position in raster order winning a tie. The result is the merge
   winner when it exists and its ``J`` is at or below the search winner's,
   else the search winner.

The skip test comes first in merge-only mode too. A merge or skip result
carries the candidate's vector in quarter samples as it stands in the list, its
index, its cost ``J`` and its SAD, the merge flag (a skip sets both the merge and
the skip flag) and a predictor flag of 0. A search result carries
``(4 * dx, 4 * dy)``, its cost and SAD, and the predictor flag. A no-candidate
result has the merge, skip and predictor flags clear. Every result carries the
engine's reference index and the block's position.

Configuration and pictures
--------------------------

The configuration is written over the register ring into a shadow set in the
``cfg_clk`` domain. Writing 1 to ``COMMIT`` raises a request, and the core
copies the whole shadow set into its active set when it is between pictures:
after a core reset, or after a picture's end and before the next picture's
first block. A request raised during a picture is answered at that picture's
end, so a picture always runs with one configuration. Every picture needs its
own commit, even with an unchanged configuration: the engine starts no block
of a new picture until a commit has been taken since the last picture ended.

The transfer is a four-phase handshake. The ring side raises the request and
keeps the shadow set still; a ring write to the shadow set while the request is
pending is refused, answered as refused, and sets the sticky write-refused
flag. The core copies the set, raises the acknowledge, and each side drops its
signal in turn. The request counts as pending from the write of ``COMMIT``
until the ring side has seen the acknowledge fall.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer. The ring node's byte path has a reset
synchronizer of one stage, so that it is released at the first ``cfg_clk``
edge after ``cfg_rst_n`` rises. Every ``tready`` is forced low while the reset
of its domain is asserted, so no port accepts a transfer while the logic
behind it is in reset. Either reset may be asserted for as little as one cycle
of its clock. The table gives the reset revisions' behaviour (section
`Reset-crossing revisions`_); releases up to 1.8 differ where that section says.

=====================  ============================================================
reset                  effect
=====================  ============================================================
core (``rst_n``)       Clears the block pipeline, the stream positions, the window
                       fill, its limit and the row's first column, the motion
                       stores' pointers, the result register, the protocol error
                       flags and the block counter. Where no commit is pending on
                       the ring side, it also clears the acknowledge and the
                       active configuration, and the engine then waits for a
                       commit. A commit that is pending at the reset is answered
                       exactly once: a copy that the core took before the reset
                       stays active, with its acknowledge held through the
                       reset, and a request that the core has not yet answered is
                       answered after the reset. The senders on ``clk`` are reset
                       with the engine, so each stream starts a new packet
                       afterwards. After ``rst_n`` rises, ``cur_tready`` rises at
                       the second rising edge of ``clk`` and ``ref_tready`` at the
                       third.
configuration          Clears the ring node, the request and the write-refused
(``cfg_rst_n``)        flag, but not the shadow set, so a copy that the core takes
                       while its synchronized request is still high reads
                       consistent values. While ``cfg_rst_n`` is low the node takes
                       no packet and passes no byte on, and nothing of a packet
                       that the reset cut leaves it after the release. A packet
                       whose header reaches the node at the first ``cfg_clk`` edge
                       after ``cfg_rst_n`` rises, or later, is handled. The core
                       keeps its active set and finishes its picture.
=====================  ============================================================

Merge-only mode and power
-------------------------

In merge-only mode the search is off and only column 0 and its rate path work.
Every column registers its own 16 reference and 16 current samples behind its
own clock gate, so an idle column's difference inputs hold still. The 31-sample
aligned reference row and the 16-sample current row are registered once at a
hub beside the window banks and fan out from there. Every register group with
an enable is behind a clock gate; only state machines, handshakes, status and
synchronizer flops are free-running.

The low-power build registers the reference and current rows once more for
all columns, behind one clock gate that opens for every row that some column
takes, in place of the 16 columns' own operand registers (4,096 flops, which
drew 44% of the cell power of release 1.1 with their clock buffers). Each
column reads its 16 reference and 16 current samples through isolation gates,
kit AND gates that synthesis keeps, enabled on the edge after the column
loaded a row. An idle column's difference inputs are therefore held at zero.
The terms that the rate units share (``4 * group_dx - p``, the vertical bin
counts, the merge flag and rate) enter each rate unit through isolation gates
as well, open while the column's clock runs, so an idle rate unit is still
too. Cycle counts and results are those of release 1.0.

The power targets compare standard-cell power (total less macro power) of three
windows of the workload run: sustained full search with the skip threshold at
zero, idle (clocks running, no block queued, no stream active) at most 15% of
it, and merge-only mode with one block every 2,176 cycles at most 35% of it.

Memories
--------

====================  =====================  =====  =================================================
memory                macro                  count  organisation
====================  =====================  =====  =================================================
read window           ``fakeram_256x128``    4      bank ``s mod 4`` of slot ``s``, address ``2v + s div 4``
current block         ``fakeregfile_64x64``  2      left and right half rows; 16 rows a block, two blocks deep
above-row motion      ``fakeram_256x64``     1      one motion entry for each block column, 240 used
collocated motion     ``fakeram_256x64``     1      ring of 256 collocated entries, entry ``n`` at ``n mod 256``
====================  =====================  =====  =================================================

The current block register files have both clock pins on ``clk`` and are read
and written in the same cycle.

The above-row memory holds the last block row of the row of tree blocks above:
the write-backs of q2 and q3 blocks write entry ``bx``, and q0 and q1 blocks
read their B1, B0 and B2 there. The write-back of a q3 overwrites the entry
that the next tree block's q0 reads as B2, so that entry is read while the q3
runs, before its write-back. The neighbours inside the row of tree blocks (the
left tree block's q1 and q3, the own tree block's q0 and q1) are kept in three
registers that hold the latest write-back of a q0, of a q1 and of a q3; a q2's
write-back is only ever the next block's A1 and is taken from the write-back
itself.

The collocated memory is a ring buffer of the ``col_`` stream. An entry is
freed once its own block has read it, because its use as a bottom-right entry
of a q0 or q1 up to five blocks earlier comes first. Every macro has
only a typical Liberty view, so its timing carries a 10% derate and every
figure that rests on it is an estimate. The kit's simulation models do not
serve (the register file's has the wrong ports, and the RAMs' OR each write
into the old word and drive X on an idle cycle's read data), so the project
has its own model of each of the three macros, and the design never uses read
data from a cycle without a read.

Clocks and crossings
--------------------

``clk`` is the core clock at 941 ps (1.0627 GHz) at the SS corner. ``cfg_clk``
runs at 5 ns and is asynchronous to it. Every crossing is one of these:

* the commit request into the core and its acknowledge back, each through a
  two-flop synchronizer, and in the reset revisions the ring side's pending
  flag into the core, beside the request;
* the shadow set, held still while the request is high and copied under the
  synchronized request;
* status towards the ring: busy, configured and the four protocol error flags
  through two-flop synchronizers, and the 16-bit block counter in Gray code;
* the resets, each through its own reset synchronizer, and in the reset
  revisions ``cfg_rst_n`` through the byte path's synchronizer of one stage.

Each crossing is bounded in the constraints by a ``set_max_delay`` of one core
period.

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades from the same RTL. Both are timed with
28 ps of setup and 8 ps of hold uncertainty on every clock and a 5% derate
(0.95 early, 1.05 late) on cells and wires, and 10% on the memories, whose
views are typical only. Only the core period differs.

=================  ==========  ==============  ===========================================
grade              ``clk``     frequency       products
=================  ==========  ==============  ===========================================
1.0625 GHz         941 ps      1.0627 GHz      releases 1.0 and 1.1; the low-power build,
                                               release 1.3, ``ime_lp``; the compact
                                               build, release 1.4, ``ime_compact``;
                                               1.1's isolation revision, release
                                               1.5, ``ime_iso``
1.125 GHz          889 ps      1.1249 GHz      release 1.2, ``ime_fast``; its isolation
                                               revision, release 1.5,
                                               ``ime_fast_iso``
=================  ==========  ==============  ===========================================

The cycle counts are those of the RTL, so a block takes 2,148.1 cycles on
average in both grades: 2.021 us at 941 ps and 1.910 us at 889 ps, which gives
an engine of the faster grade 5.9% more search rate.

The port budgets are the neighbours' share of a cycle at the chip's boundary,
given in ps, and they stay as they are in the faster grade, so that a chip
can take either grade in the same place without new timing for its
neighbours. The block's own share of a port path, the period less the budget
and the setup uncertainty, therefore shrinks by the whole 52 ps:

===========  ==========  =============================  =============================
ports        budget      share inside, 941 ps           share inside, 889 ps
===========  ==========  =============================  =============================
``ref_``     330 ps      583 ps                         531 ps
``cur_``     470 ps      443 ps                         391 ps
``col_``     470 ps      443 ps                         391 ps
``fin_``     518 ps      395 ps                         343 ps
``res_``     376 ps      537 ps                         485 ps
test ports   1/2 period  442.5 ps                       416.5 ps
``ring_``    2.5 ns      2.472 ns                       2.472 ns
===========  ==========  =============================  =============================

The test ports (``scan_en``, ``test_mode`` and the core chains' ``scan_in``
and ``scan_out``) carry half a core period in functional mode (470.5 ps and
444.5 ps), and the
crossings' ``set_max_delay`` is one core period, in each grade its own. The
faster grade's constraints are written from those of 1.0 by
``scripts/grade_files.py``, which changes exactly these values.

Test
----

Full scan on eight chains, of equal length within each clock domain, with
``clk`` and ``cfg_clk`` flops never on one chain. ``scan_en`` is the test enable
of every clock gate. ``test_mode`` bypasses the reset synchronizers. Synchronizer
flops without a scan twin stay off the chains. The sign-off modes are ``func``
and ``shift``, the latter with both clocks at 10 ns and ``scan_en`` and
``test_mode`` held at 1.

Floorplan
---------

The outline is an L: a rectangle ``W_d x H_d`` with ``W_d = 1.5 H_d``, whose
north-east corner, from ``0.6 W_d`` to ``W_d`` in x and ``0.55 H_d`` to ``H_d``
in y, belongs to the reference cache's SRAMs. Nothing of the block lies in the
notch, on any layer. The starting utilization over the L is 52%, and the first
synthesis sets the outline, which is frozen at RTL freeze.

The placement follows the data flow:

* The four window banks stand side by side west of the notch's vertical inner
  edge, top-aligned with the north edge, in two facing pairs so that each
  pair's pin edges share a channel. The eastern bank keeps a channel from the
  notch edge for the fill FIFO and the write buses.
* The ``ref_`` pins sit on the notch's horizontal inner edge from the inner
  corner, because the eastern bank faces the whole vertical inner edge and
  blocks M1 to M4 there.
* The alignment hub lies just south of the banks, west of the inner corner,
  and leaves a routing channel at the corner where the read buses pinch. The
  SAD columns with their rate units form a regular array across the south
  band, half under the banks and half in the south-east leg.
* The minimum tree and the decision lie at the south middle, next to the
  ``res_`` pins.
* The motion stores and the list builder lie in the south-west, next to the
  ``fin_`` and ``col_`` pins; the current block register files on the west
  edge next to the ``cur_`` pins; the ring and configuration logic in the
  north-west, next to the ring pins.
* Macros keep R0 or MY orientation, because their pins are on M4.
* Each channel between two banks gets four short rows at its north end, where
  the banks' clock pins are, so that each bank's clock buffer stands next to
  its pin; elsewhere the channels are too narrow for rows with taps.
* The rows stop one row height short of the south and north edges, because a
  row's rails are centred on its edges and would otherwise put rail, via and
  strap metal past the outline. The banks stand against the top row and the
  motion memories on the bottom row.
* The notch is blocked on every layer. On M5 the blockage starts 0.072 um (the
  layer's wide-metal spacing) above the notch's horizontal edge, so that the
  ``ref_`` pins, which end on that edge, keep their spacing to it. Below the
  edge a strip of M5 blockage, 0.072 um deep and open 0.072 um around each
  ``ref_`` pin, keeps every other M5 shape that spacing away from the notch;
  the ``ref_`` pins stand five tracks (0.24 um) apart, so that the strip's
  pieces between them are wide.

Signals route on M1 to M7. The grid has rails on M1 and M2, straps on M5 and M6
over cells and macros, and M7 straps that are the block's supply pins; M8 and
M9 are left to the chip. The clock tree is built from a root near the middle of
the sinks, with one clock gate for each SAD column and its rate unit (and in
the low-power build one more for the shared operand registers), and the
macros' clock pins on the register tree. Port budgets count from the mean clock
arrival, so the port registers must sit within 30 ps of that mean at every
corner.

Compact build
~~~~~~~~~~~~~

The compact build is the low-power build's RTL and core clock on a smaller L,
for an engine slot that gives area back to the chip: the encoder carries eight
engines, so it gains eight times the area that one engine returns. Everything
in this section is derived before the first layout of the build; the figures
of its layouts are in the run records.

*Outline.* The reference cache's SRAMs do not change, so the notch keeps 1.0's
size, 88.992 um wide and 66.420 um tall, and the bounding rectangle keeps the
engine slots' ratio of 1.5. The L may be at most 85% of 1.0's 26,943.4 um2,
that is 22,902 um2. With the placement grid of 0.432 um in x (eight sites)
and 0.54 um in y (two rows), the largest such rectangle is 480 by 256 steps:

==============================  ====================  ====================
figure                          release 1.0           compact build
==============================  ====================  ====================
bounding rectangle              222.048 x 147.960 um  207.360 x 138.240 um
bounding area                   32,854.2 um2          28,665.1 um2 (87.25%)
notch                           88.992 x 66.420 um    88.992 x 66.420 um
inner corner                    (133.056, 81.540)     (118.368, 71.820)
L area                          26,943.4 um2          22,754.2 um2 (84.45%)
west leg (width x height)       133.056 x 147.960 um  118.368 x 138.240 um
south leg (width x height)      222.048 x 81.540 um   207.360 x 71.820 um
==============================  ====================  ====================

The low-power netlist's cells and memories (6,146.8 and 7,490.6 um2 after
synthesis) fill 59.93% of this L at the first floorplan, against 50.61% of
1.0's; the utilization follows from the area limit, not the other way round.
The memories alone take 32.9% of the L. The configuration holds the bounding
area as a goal (at most 28,812 um2) and the floorplan check fails an L above
22,902 um2 and a notch smaller than 1.0's. Because the notch keeps its size,
it takes 42.9% of the width and 48.0% of the height of the smaller rectangle,
more than the 40% and 45% of 1.0, so the reference cache's SRAMs keep their
room.

.. figure:: layout_compact.png
   :alt: Floorplan of the compact build

   The compact build's routed layout in run S11, drawn from its GDS and DEF by
   ``make compact-layout-picture``: the eight memories, the cells, the notch
   and the pin groups. The 1.1 isolation revision's, in run R07, is ``doc/layout.png``.

*Window banks.* The banks stay where the data flow put them in 1.0: side by
side under the north edge, west of the notch's vertical inner edge, in two
facing pairs with 12 um pin channels and backs 4 um apart, so that their read
buses leave the pin channels southwards at the inner corner, where the
alignment hub and the fill FIFO stand. The banks and their channels are
94.880 um wide and 84 um tall, 17.6 um taller than the notch's edge, so they
reach 17.82 um below the notch's horizontal edge. The west leg
is 14.688 um narrower than 1.0's. Of its 118.368 um, a notch channel of 10 um
and the banks would leave 13.5 um on the west edge, less than the 24.72 um
that 1.0's pair of facing register files needs. The notch channel, a routing
channel without rows in both builds (the tap step drops row pieces under
14 um), is narrowed to 7 um instead: the eastern bank's back faces the notch
edge and has no pins, and the fill FIFO's write buses enter the pin channels
from the south. In the first layout the channel carried 88 wires on M3 and
M4. The banks then stand at x = 16.470, 45.198, 65.934 and 94.662 um, from
y = 54.0 to 138.0 um, and the notch channel is 6.986 um wide.

*Current block register files.* Both register files stand flush with the west
edge, one above the other, and face east across one channel of 8 um, which
the backs of the collocated memory and of the western bank close. The pair is
centred on the band between the motion memories' tops (42.27 um) and the
banks' bottoms (54.0 um), along which their read data runs east to the hub:
x = 0 to 8.36 um, y = 18.096 to 46.096 um and 50.256 to 78.256 um. The channel
carries the same pins as 1.0's register file channel, which two facing files
shared over 28 um, now spread over 60 um.

*Motion memories.* They keep 1.0's facing pair on the south edge (the
collocated memory facing east, the above-row memory west, 10 um apart), moved
east of the register files' channel: x = 16.362 and 43.092 um, from the lowest
row up to 42.288 um. The ``fin_`` pins keep their stretch of the south edge
(4.0 to 53.8 um), so 38 of the 67 stand under the motion memories, on M5,
which the memories leave free; their input buffers stand east of the memories,
up to 46 um away, well inside the 395 ps share. The ``col_`` pins come below
the register files on the west edge, beside the collocated memory's back.

*Regions of logic.* Rows cover 10,802.5 um2 of the L. The band south of the
banks east of the motion memories and the south-east leg hold 9,357 um2 of
them (6,444 um2 under y = 44.55 um, 1,061 um2 in the band up to the banks'
halo and 1,852 um2 in the south-east leg above it). These hold the SAD column
array with its rate units, the minimum tree and the decision, about 6,000
um2 of cells at first placement. The hub lies south of the eastern bank pair,
where the read buses come out of the pin channels. The ring and configuration
logic, the ``cur_`` input registers and the list builder use the rows west of
the western bank above the register files, and below them beside the ``col_``
pins. Those rows are 14.418 um (north) and 14.310 um (south) wide, just above
the 14 um below which the tap step drops a row piece; the bank channels' four
short rows are made by the macro script with a tap at each end, as in 1.0.

The fill FIFO is left to the placer. In the signed-off layout all 516 cells
of its entries stand in the rows under the ``ref_`` pins and south-west of
the inner corner (x from 100 to 160 um, y from 40 to 72 um). In the first
layout, placed at a lower target density, about half of them stood in the
rows west of the western bank, so that one branch of the ``ref_`` bus
crossed the block (about 320 um with its buffers, inside the 583 ps share).
Bounding the FIFO to the rows under the ``ref_`` pins with a placement region
cost 57 ps of setup and gave global-route overflow, because the placer closes
a region's rows to all other cells and the SAD columns lost them (run C02);
the target density of 0.76 brought the FIFO there without a region (run
C03).

*Read buses.* The read buses do not pass the inner corner: the banks end
17.82 um below the notch's horizontal edge, and the vertical cut under the
corner offers about 3,300 tracks on M2, M4 and M6 after the router's
derating. They pinch at the mouths of the pin channels, 12 um wide at y =
54 um, where M3, M5 and M7 offer about 730 tracks, 550 after derating,
against about 400 wires (256 bits of read data, addresses, controls and the
write data from the south). Global routing of the first placement finds its
tightest spot at the south-west corner of the eastern channel's mouth
(108% of what detailed routing can fill) and no overflow.

*Shared operand registers and broadcast.* The shared reference row (248 bits)
and current row (128 bits) are loaded from the hub and read by all 16 columns
through their isolation gates. Their place is the array's edge nearest the
hub: south of the inner corner, between the hub and the middle of the array,
so that the hub-to-register path stays short and the broadcast reaches every
column within about the array's width (about 100 um in x). The placer is left
to put them there by wire length. In the signed-off layout the reference row's
registers centre at (117.0, 46.5) um, 25 um south of the inner corner, and the
columns stand as slabs about 20 to 40 um wide from x = 100 to 202 um, columns
0 to 7 from west to east along the south edge and 8 to 15 east and north of
them. The current row's registers spread more widely (centred at (101.7,
34.9) um), since the current block store stands on the west edge. The worst
setup paths by class are in the run record of the compact build.

*Placement density.* The cells fill 64.7% of the rows after placement, so the
placer's target density must lie above that, or it spreads every cell evenly
over the rows. At 0.62, the setting of 1.0 and the low-power build, each SAD
column came to lie across most of the south-east leg, and its gated clock
tree with it: 592 clock buffers and 18.43 mW of cells at full load, over the
target. At 0.76 the columns keep together, the clock tree needs 379 buffers
and the cells draw 17.83 mW (run C03).

*Pins.* Every port keeps 1.0's edge and its place in 1.0's order along that
edge. The pin placer places each interface in its stretch, as in 1.0, and the
names are then dealt out again over the places it chose on each edge, in the
order of 1.0's floorplan DEF; the configuration's frozen table checks edge and
order against the routed 1.0 DEF. Spacings, with 2 tracks (0.096 um) as the
least on M4 and M5:

=========  =====  ===============================  ====================  ==========
edge       pins   stretch (um)                     interfaces            least gap
=========  =====  ===============================  ====================  ==========
west       238    138.24 long; 0 to 18.10 below    ``col_`` (67) at 4.0  0.096 um
                  the register files, 78.26 to     to 14.1; ``cur_``
                  138.24 above them                (131), test, clocks
                                                   and resets (22),
                                                   ``ring_`` (18) from
                                                   82.3 upwards
south      198    207.36 long                      ``fin_`` (67) at 4.0  0.096 um
                                                   to 53.8, ``res_``
                                                   (131) at 63.9 to
                                                   143.4
notch      131    88.99 long                       ``ref_`` from 120.40  0.240 um
                                                   to 151.60, 5 tracks
                                                   apart as in 1.0
=========  =====  ===============================  ====================  ==========

The west edge is 9.7 um shorter than 1.0's and holds the same 238 pins in
about 51 um of stretches (10.0 um of ``col_`` pins and 40.6 um from 82.3 to
122.9 um), so its pins keep the least spacing of 1.0.

*Power grid.* The grid keeps its layers and pitches: M1 and M2 rails, M5 and
M6 straps at 5.4 um, M7 straps at 10.8 um as the supply pins, M8 and M9 left
to the chip, whose straps feed the M7 pins every 21.6 um for each net. The
limit of 3% is taken of the 0.7 V supply for the chip as a whole, and the
levels' drops add. Up to release 1.7 the block's own drop from those feed
points was held to the whole 3%; since release 1.8 it is held to 2.0%, and
1.0% is left to the chip's M8 and M9, bumps and package (section Grid
revisions). The cells' current is spread over the L less the memories, 15,264 um2
against 19,453 um2, so their mean current density rises by 27.4%, and static
drop in a mesh of fixed pitch grows with the current density it carries. In
run R04 the low-power build's worst drop was 17.0 mV on VDD (2.43%) and 14.8
mV on VSS (2.11%), at the register files, whose 1.5 mW each enter the grid
through the M5 straps over an 8.36 um wide macro. Scaled whole by 1.274, the
drop would be 21.7 mV on VDD, just over the limit, and that bound counts the
register files' own share, which keeps its straps and power, as if it grew
too. With the files' share (9.2 mV) held, it is 19.1 mV (2.73%). The pitch was
therefore kept for the first layout, with the sign-off IR check on it as the
test: it read 16.5 mV on VDD (2.35%) and 15.4 mV on VSS (2.19%), at the lower
register file (run S11). Halving the M5 pitch would have taken a fifth of the
vertical M5 tracks from a floorplan whose utilization rose by nine points.
The feed points of the check are written for the build's own M7 straps
(``signoff/ime_compact.sources.toml``, by ``scripts/power_sources.py``).

*Port budgets.* The constraints are 1.0's, so every port keeps its budget and
the block's share inside (section Speed grades, 941 ps column). Each interface
stays beside its unit: ``ref_`` at the inner corner beside the FIFO, ``cur_``
4 to 25 um above the register files, ``col_`` and ``fin_`` beside the motion
memories, ``res_`` at the middle of the south edge beside the decision. Hold
at the ports is repaired as in the low-power build, after detailed routing,
to the same goal of +10 ps at FF.

Isolation revisions
-------------------

Release 1.5 brings the low-power build's rate-term isolation to release 1.1
and to the 1.125 GHz grade as a logic ECO on their signed-off routed
databases, for chips that have closed with either of them and can take no new
placement. The revisions are ``ime_iso`` (on 1.1, 941 ps) and ``ime_fast_iso``
(on the grade, 889 ps). Outline, pins, clock tree and every placed cell stay
where they are; cells are only added.

*What is isolated.* Every column's rate unit reads 50 terms that all columns
share, and its SAD column reads the group start:

=====================  ====  ==================================  ======================
term                   bits  register (``u_sad_array``)          wrapper bits
=====================  ====  ==================================  ======================
horizontal mvd, p0     17    ``column0_mvd0_x``                  49 to 33
horizontal mvd, p1     17    ``column0_mvd1_x``                  32 to 16
vertical bins, p0      6     ``vertical_bins0_q``                15 to 10
vertical bins, p1      6     ``vertical_bins1_q``                9 to 4
merge flag             1     ``merge_late``                      3
merge rate             3     ``merge_rate_late``                 2 to 0
group start            1     ``first_delay[1]``                  SAD column, bit 0
=====================  ====  ==================================  ======================

The patch in ``eco/iso`` changes the RTL as the low-power build does for these
terms alone: the rate unit passes the 50 terms through the isolation wrapper
(one kit AND gate a bit), the SAD column passes the group start through a
wrapper of its own, and both wrappers are enabled by the enable of the column's
clock gate, ``active || drain != 0``. The shared operand registers of the
low-power build are not part of it. An isolated term differs from the shared
one only in a cycle whose enable is low, and then the column's clock gate
passes no edge at the end of that cycle, so no register of the column takes
the difference. Scan shift does not read these inputs, and in capture the
clock gate's enable is the isolation's enable.

*Where the gates go in the netlist.* Synthesis flattened the design and shared
logic between the columns behind the term registers: in R05's routed netlist
of 1.1, 463 cells (inverters, and gates of the low bits of ``mvd + 4 *
column``, which are the same in every column) lie between the term registers
and the logic that serves one column alone, and each of them serves up to all
16 columns; the synthesized netlist has 393. An AND gate in front of one
column's logic would leave those cells moving for every column. The ECO
therefore puts the gates where the RTL has them, on the term registers'
outputs, and gives each column its own copy of every shared cell that it
uses, fed by its own gates:

* Each column gets 51 AND gates (AND2x2, RVT), one for each term bit, with
  input A on the term register's output and B on the column's enable. A gate
  drives the column's loads of that bit.
* Each shared cell is copied once for each column that it serves, as the RVT
  twin of its master; a copy's inputs come from the column's gates and
  copies, or from the original net where an input has nothing to do with the
  terms (the lambda registers, for example). The original stays and serves
  the lowest column that it served, so no cell is removed.
* A scan input counts as outside the columns. An original that feeds one,
  or anything else outside the columns, keeps its inputs on the shared terms
  and every column gets a copy, so that no chain passes an isolation gate,
  whose enable shifts with the chains. In 1.1's routed netlist 7 shared cells
  are of that kind. The edit fails if any scan input lies behind a gate.

The script finds all of it by query in the database: the columns by their
clock gates (``u_sad_array.g_column[k].u_gate.u_cell``), the terms by their
registers' names (registers only, since two tie cells carry such names too),
the enable by the cone behind the clock gate's ``ENA`` pin, and the cells by
tracing from the term registers' outputs to the columns' registers. The same
script edits the synthesized netlist, which becomes the revision's
synthesized netlist, and the routed database.

*Names.* The gate for wrapper bit ``i`` of column ``k`` is
``u_sad_array.g_column[k].u_rate.u_isolation.g_bit[i].u_cell``, and the group
start's gate is ``u_sad_array.g_column[k].u_sad.u_first_isolation.g_bit[0].u_cell``,
the instance names that synthesis gives the patched RTL. Copies carry the
column's rate unit or SAD column in front of the original's name. The
equivalence checks pair registers by name, and no register is added or
renamed, so the gates and copies need no mapping of their own. Sign-off's
``equiv`` compares the routed netlist with the edited synthesized netlist, and
``rtl`` compares it with the patched RTL.

*The enable's timing.* The worst setup path from a term register to a
column's register has 48.7 ps of slack in 1.1 at SS and 34.9 ps in the grade
(595 such ends; 54 and 66 of them below 100 ps). The net on the clock gate's
``ENA`` pin arrives 418 ps after the clock (392 ps in the grade), because
``row_valid`` reaches it through the sequencer's buffer tree, and the enable's
own registers are no earlier than the terms: ``row_valid``'s output comes at
425 ps, the ``drain`` flops' at about 402 ps, the terms' at 376 to 398 ps. The
enable of each column is therefore rebuilt from its registers: the cells of
its cone that serve that column alone (an inverter of ``column_enable[k]``,
an AND of the three ``drain`` flops and its inverter) are copied and fed
straight from the registers, ``row_valid`` is taken at its inverter ahead of
the buffer tree, and the last gate is copied four times, each copy driving a
quarter of the column's gates. It computes the same function from the same
nets. The gate's output still trails the term by about 150 ps on the longest
rate-unit paths, which sizing the new cells cannot make up, so every cell on
a path that still misses the setup margin is taken one threshold step faster
(RVT to LVT to SLVT), which keeps its footprint, place and wires.

*Leakage.* An idle column draws no dynamic power that the isolation could
save in the idle window, because the term registers sit behind a clock gate
that ``row_valid`` opens; in the merge-only window the cells behind them drew
0.0017 mW. The new cells and the faster thresholds add leakage, so the stage
pays it back: cells outside the clock tree whose pins keep at least 40 ps of
setup slack by the placement estimates are taken one threshold step slower,
most slack first, until the standard cells leak 0.015 mW less than the start
at the typical corner, where sign-off reads power, or no such cell is left; a
path that then misses the margin has its slower cells taken back. The timer's
default pin states read the new cells' leakage at about half of what
sign-off finds in the idle window, which the 0.015 mW allows for. Places,
footprints and wires stay.

*Enable of an idle column.* The copy's inputs are registers: ``column_enable[k]``
is low for a column that the search does not use, ``row_valid`` is low while no
row flows, and ``drain`` is a shift register of ``active`` that is empty three
cycles after the column's last row. An idle column's enable therefore stays
low in both the merge-only and the idle windows.

*Layout.* The ECO is one scripted stage on each routed database before fill:

1. Add the gates, copies and enable cells, and hold every placed cell.
2. Place each new cell at the centre of the pins it connects and legalise it
   into free sites. Around every rate unit and SAD column 35 to 46% of the
   rows are free (boxes of the middle 80% of each unit's registers in R05's
   layouts of 1.1 and the grade), against about 200 new small cells a column.
3. Route the new nets and the nets whose pins changed globally, and judge
   overflow and timing there.
4. Repair slew, capacitance and setup with every placed cell held in size and
   place: only new cells are sized, and buffers are added. Then take cells on
   the paths that still miss one threshold step faster, and pay the leakage
   back as above.
5. Route in detail, extract, and repair hold in rounds as release 1.1's hold
   ECO does (delay cells aimed at +13 ps, guarded by setup).
6. Fill, and write the final database, DEF, netlist, GDS and views through the
   flow's final stages.

The configuration's frozen table starts from the DEF of the database before
fill and keeps ports, pins, pin order, outline, clock tree and placement.

*Power.* At full load the cells behind the term registers drew 0.025 mW in
R05's power run of 1.1, since the terms change once a group, so the copies
and gates add little there. In the merge-only and idle windows the idle
columns' logic stops, and the leakage paid back keeps both windows below the
start.

Grid revisions
--------------

Release 1.8 lowers the block's share of the chip's IR drop. The 3% of the
supply holds for the chip as a whole, and the levels' drops add, so the block
must leave the chip's M8 and M9 grid, bumps and package their share. The
block's own drop, from the feed points of the sign-off configuration to its
cells and memories, is therefore held to 2.0% (14.0 mV) on each rail, and 1.0%
(7 mV) is left to the chip. The four ordered products were at 2.34 to 2.54%
on ``VDD``.

*Where the drop is.* In each product the worst point on both rails is a
current-block register file (``fakeregfile_64x64``, 8.36 x 28.0 um, 1.5 mW),
and the worst cell is 7 to 8 mV. The table splits the worst drop of release
1.7's sign-off runs (run R08) with ``scripts/drop_split.py``. The M7 share is
the drop along the M7 straps from the nearest feed points to the straps' nodes
over the file, from the map's segment currents. The rest is the file's own
connection from M7 down to its M4 strips, or for the worst cell the M6 to M1
mesh.

===========  ====  ===================  ==========  =============  ===========
product      rail  worst point          total, mV   M7 straps, mV  rest, mV
===========  ====  ===================  ==========  =============  ===========
1.1 rev.     VDD   left register file   17.00       8.47           8.53
1.1 rev.     VSS   left register file   14.74       7.96           6.79
grade rev.   VDD   left register file   17.81       8.88           8.93
grade rev.   VSS   left register file   15.45       8.34           7.11
low-power    VDD   left register file   17.01       8.49           8.52
low-power    VSS   left register file   14.76       7.97           6.79
compact      VDD   lower register file  16.38       8.53           7.86
compact      VSS   lower register file  15.28       7.86           7.42
===========  ====  ===================  ==========  =============  ===========

The worst cells split into 1.8 to 5.4 mV of M7 and 1.7 to 6.1 mV of mesh.

The file's connection is narrow. Its 18 ``VDD`` and 18 ``VSS`` strips run
across it on M4, 0.096 um wide, and the block's M5 straps of each net, every
5.4 um, cross them once or twice, so each net enters the file's 2.1 mA through
18 to 36 single-cut V4 vias and one or two 0.12 um M5 straps that run its
whole 28 um height. The M6 straps at 5.4 um then carry the current sideways to
the M7 pins. The 256x128 banks (4 mW each) have 64 strips of each net across
a 28.6 um width and read 6 to 7 mV.

*The fix.* Straps are added over each register file alone, by a macro grid of
its own on the file's outline:

==============================  =========  ========  ========  ==========
straps                          width, um  pitch,    offset,   vias
                                           um        um
==============================  =========  ========  ========  ==========
M5, ``VDD`` and ``VSS``         0.12       2.16      0.30      V4 on each
alternating 1.08 um apart                                      M4 strip
M6, ``VDD`` and ``VSS``         0.288      2.7       0.513     V5 arrays
alternating 1.35 um apart
M6 to the block's M7 pins       .          .         .         V6 arrays,
                                                               0.08 um
                                                               cut pitch
==============================  =========  ========  ========  ==========

Offsets count from the file's lower-left corner, so each file has four slots
of each net on M5 (``VSS`` at 0.30 + k x 2.16 um, ``VDD`` at 1.38 + k x 2.16
um). The 2.16 um pitch does not divide the block's 5.4 um, so the slots meet
the block's straps differently: where a slot falls on a block strap of the
same net the two merge, and where it would overlap or crowd a strap of the
other net the grid generator leaves it out. Over every file of the four
products this leaves three new M5 straps of each net, five of each net in
all, so every M4 strip is tapped at five points of each net, and five new
``VDD`` and eleven new ``VSS`` M6 straps (10 and 16 in all). Sign-off's DRC,
LVS and grid checks judge the result.

On the west edge's file of the 1.1, grade and low-power layouts (pins on its
east edge) the nearest new M5 strap stays 0.42 um from the pins. On the file
that faces it across the channel (pins on its west edge) the first slot falls
on the block's ``VDD`` strap 0.33 um from the edge and is left out, so the
nearest new strap is 1.32 um away. The compact build's two files both face
east, at 0.42 um. The block's own straps over the pin strips stay where they
were. Each pin keeps its access on M4 from the channel and by V4 from above.
No M7 strap is added, so the supply pins, the abstract and the feed points
stay as they are.

Tracks taken over each file: the six new M5 straps block about 30 of the 174
vertical M5 tracks (0.048 um pitch) across the file, and the 16 new M6 straps
about 110 of its 437 horizontal M6 tracks (0.064 um pitch). The straps end at
the file's outline, so the channel between the two files, where the read
buses leave them, keeps all its tracks.

What each part removes was measured on the 1.1 revision with sign-off's IR
check, on layouts with the straps added and the signal wires left as they
were (estimates, typical memory power):

====================================  ===========  ===========
straps over the files                 ``VDD``, mV  ``VSS``, mV
====================================  ===========  ===========
none (release 1.7)                    17.00        14.74
M6 at 2.7 um                          14.1         11.3
M5 at 1.08 um                         10.9         8.68
M5 at 2.16 um and M6 at 2.7 um        9.94         7.15
M5 at 1.08 um and M6 at 2.7 um        8.91         6.44
====================================  ===========  ===========

The denser M5 grid saves another mV but takes twice the M5 tracks, and in a
first layout its 218 nets in the way could not be routed clean (run D01). The
split is of each layout's own map, and it moves with the straps: spread over
five M5 straps and sixteen M6 straps, a file's current reaches its M7 straps
at more nodes nearer the feeds, so the M7 share falls too. Run D02 gives the
split of each grid revision. Most of what is left is the M7 drop between the
feed points, which the chip's strap pitch sets, so the 2.0% holds only with
the chip's straps every 21.6 um on each net at the assumed offsets
(:doc:`integration`, section Feeds of the supply).

*Layout.* The ECO is one scripted stage (``flow/grid_eco.tcl``) on each
product's final database, fill included:

1. Add the files' straps and vias, and stop if any supply shape of the start
   is gone.
2. List the signal nets with a wire or via within 0.1 um of a new shape on
   the same layer.
3. Route in detail with the routed wires kept and both modes' timing loaded
   at SS and FF, so that the router reroutes only what shorts or crowds the
   new shapes and weighs slack and slew where it does, in rounds until no
   marker is left, at most five. The stage stops with an error if markers
   remain, and reports every net whose wire grew.
4. Write the final database and DEF, from which the netlist, GDS and views
   are written as for any final layout.

No cell is added, removed, moved or resized, so nothing in the stage can
repair timing. Sign-off judges setup and hold of the rerouted nets again,
with the products' goals. A miss would be met by moving or cutting the strap over
it, never by touching cells. Each revision has its own
configuration, with the product's limits, its goals (setup at SS at or above
0 and hold at FF at or above +10 ps, in both modes), the 2.0% bar and a frozen
table that starts from the product's final DEF and keeps netlist, base layers,
ports, pins, pin order, outline and clock tree.

Reset-crossing revisions
------------------------

Release 1.9 mends two faults of what a reset of one clock domain does, in RTL
that every product of release 1.8 shares. A core reset in the tail of a commit
handshake lost the commit: the core cleared its acknowledge and configured
flag while the ring side had already seen the acknowledge, so the ring side
ended the handshake as answered and the engine waited for a commit that never
came. And the ring node took and passed on bytes while ``cfg_rst_n`` was low,
because its byte path had no reset, so a write sent during a configuration
reset landed and was answered, and the bytes of a packet that a short reset
cut left the node after the release, where a second node took them for the
start of a packet. Release 1.10 mends two more faults of the commit side: a
core reset longer than about one ``cfg_clk`` cycle in the handshake's tail
still lost the commit, and a reset that kept a copy loaded the active set
again from the shadow registers, which the ring side may write once it has
ended the handshake. It also puts the new registers on the scan chains.

The three patches of ``eco/reset``, applied in name order, change four files
of the RTL, the same in the isolation RTL and the low-power RTL, and a netlist
edit by register name brings each grid revision's routed layout to them
(section below).

*Commit side.* The register file registers its pending flag, and the core
synchronizes it in the request's synchronizer. A core reset clears the
acknowledge and the configured flag only while the core sees neither the
synchronized request nor the synchronized pending flag, which comes a cycle
after the request. With a commit pending, the acknowledge and the configured
flag hold their values through the reset. The core answers a request only out
of reset, and it remembers a copy that answered the pending commit (the
answered flag, kept from the copy until the core sees the pending flag low out
of reset). A reset that keeps such a copy takes it again in the first cycle
after the reset, so that the engine starts its picture on it, because a
picture starts only on a copy. Only an answer loads the active set, from the
shadow set that the pending commit holds steady; the copy taken again starts
the picture on the active set as the answer left it, which no reset changes.
So shadow writes that the ring side makes once it has ended the handshake,
during the reset or after it, reach no picture before a new commit is
answered:

=======================================  ====================================================
core reset falls                         outcome
=======================================  ====================================================
before the core has copied               The core copies after the reset.
after the copy, request still high       The copy stays and is taken again after the reset;
                                         the ring side sees the acknowledge and ends the
                                         handshake.
after the ring side dropped the request  The copy stays, is taken again after the reset, and
                                         the acknowledge stays high until the reset ends;
                                         the handshake then ends.
after the core dropped the acknowledge,  The copy stays, however long the reset lasts, and
before the ring side has seen it         is taken again after the reset. The ring side may
                                         end the handshake during the reset.
after the ring side ended the handshake  The reset clears the configuration if it falls
                                         after the core has cleared its answered flag, at
                                         most one ``cfg_clk`` cycle and three ``clk`` cycles
                                         after the end (the pending flag's register, its two
                                         synchronizer stages and the flag's own register). A
                                         reset that falls sooner keeps the copy, however
                                         long it lasts, and takes it again.
=======================================  ====================================================

The core keeps a copy while its answered flag is set, which holds through the
reset, and clears only while it sees no request, no pending flag and no
answered copy. No request is raised twice, so each commit is answered once. A
core reset always ends a picture in progress.

Once the ring side has ended the handshake during a reset that keeps a copy,
the node takes shadow writes, and a ``COMMIT`` raises a new request. The core
does not answer that request in the cycle that takes the kept copy again, and
the picture that then starts holds it off, so the request is answered, and
its shadow set loaded, when that picture has ended; ``STATUS`` shows it
pending until then. The shadow set that the new commit loads is the one
written before it, during the reset or after.

The synchronizers have no reset.
The request's synchronizer also carries the configuration side's synchronized
reset, and a core reset clears everything while the core sees it. At power-up
that clears the acknowledge, the configured flag and the answered flag, which
have no value before, three ``clk`` cycles after ``cfg_rst_n`` falls with both
clocks running. Hold ``rst_n`` low for at least 16 ``clk`` cycles after
``cfg_rst_n`` falls at power-up. When both resets fall together for less than
that, the core can keep a configuration that was complete before them.

*Ring node.* The byte registers still sample the ring in reset, and the byte
position still counts every byte and is cleared only in an idle reset cycle,
so the framing follows a sender that is not reset. A one-stage reset
synchronizer of ``cfg_rst_n`` (``live``) is low from the fall and high from the
first ``cfg_clk`` edge after the rise. A byte counts only while ``live`` is
high and every earlier byte of its packet counted (``packet_live``), and only a
byte that counts is passed on or writes, takes or refuses anything: the taken
flag is read through that condition, and the output valid is registered from
it. A two-stage synchronizer would release the byte path an edge after a ring
master may send. The one stage has the rest of the 5 ns cycle, less the node's
few gates, to settle.

*Netlist edit.* ``flow/reset_insert.tcl`` adds 68 cells to the 1.1 isolation
revision, 69 to the low-power build, 70 to the grade's revision and 76 to the
compact build: the one-stage synchronizer (``DFFASRHQNx1`` with a tie cell),
eight registers (the packet's life, the pending flag, the two stages that
synchronize the pending flag and the two that synchronize the configuration
side's reset, the answered and the restart flags), 42 gates, and 16 buffers
and hold delay cells of the scan links (24 in the compact build). It takes the core reset from the gates
of the core reset synchronizer's test bypass, so that no new load sits on the
reset ports' nets; where the layout built that bypass of other gates (the
grade's revision), it adds two gates of its own. It moves every reader of the
taken flag and of the copy to the new nets, re-drives the data pins of the
output valid, the acknowledge and the configured flag, connects the active
set's clock gate to the answer, and removes the 4 or 5 cells of the old logic
that then drive nothing. The copy's net is found from the active set's clock
gate, past the buffers that drive it, and it is formed again in three levels
of LVT gates with a strong last gate, since it reaches the collocated port's
logic across the block. The restart flag launches the copy as the acknowledge
does, so it takes the acknowledge's clock leaf and place. The new registers on
``cfg_clk`` take the clock leaves of the node's position and of the commit
state: on the leaf of the byte registers, which the ring's inputs reach with
little hold margin, three more loads cost those inputs 2 ps of hold and their
goal.

Every new register but the one-stage reset synchronizer is a scan flop,
placed on one of the shortest chains of its clock domain in front of a flop on
its own clock net where one is. The link into the new flop starts at a buffer
beside the driver of the net it taps, and the link out of it ends at a hold
delay cell beside the next flop; in the compact build a buffer beside the new
flop drives that link, so that the restart flag's output, which starts the
copy, carries no scan wire. ``flow/reset_eco.tcl`` adds delay cells in front
of a new scan input until the placement's estimate of its hold keeps 6 ps
above the 12 ps margin; in the four layouts none was needed. The chains are recorded again for the scan shift check. The same edit
runs on the grid revision's synthesized netlist, which sign-off's equivalence
check compares the layout with; sign-off's RTL check compares the layout with
the patched RTL.

*Layout.* ``flow/reset_eco.tcl`` takes the fill out of the grid revision's
final layout and locks every cell. It places each new register at the centre
of the other registers on its clock leaf, so that the leaf's wire grows by
little, the restart flag at the acknowledge and each scan link's delay cells
beside the cells they join, and every other new cell at its placed
neighbours. It legalizes them into free sites and routes again the nets whose
pins changed (104 to 117). ``flow/reset_hold.tcl`` reads the result in a
session of its own, times each edited register and scan input on the router's
extraction against a hold margin of 12 ps and setup, and fails below either.
It then pays the new registers' power back in leakage: cells with 18 ps of
setup slack take a slower threshold voltage of the same footprint, in rounds
of 100, up to 0.026 mW at the typical corner, and a cell goes back where a
path loses the setup margin; the rounds stop once one gains nothing. It puts
the fill back. Ports, pins, their order, the outline and the place of every
cell of the start stay.

*Port buffer of test_mode.* From release 1.11 a second ECO,
``flow/test_port_eco.tcl``, follows the hold stage. It takes the fill out,
puts one buffer between the ``test_mode`` port and all its loads, three or
four gates with the reset synchronizers' test bypass gates among them, places
it at the centre of the port and its loads with every other cell locked,
routes the two nets, checks setup on the router's extraction and puts the fill
back. The buffer sets the edge of the held ``test_mode`` net at the gates
where it meets the reset, so that the timing models, whose writer leaves the
arcs of held inputs out, and the timer that reads them back, which keeps them,
give the same delays from ``rst_n`` within 1 ps (:doc:`views`, section Views
of release 1.11). The products take a hold buffer (HB1xp67); the grade
revision, whose ``test_mode`` net also reaches a gate on the reset's late path
25 um from the port, takes BUFx2.

