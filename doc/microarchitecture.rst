Microarchitecture
=================

The engine is one pipeline that works on one block at a time, with the
neighbour fetch, the temporal scaling and the window fill running ahead of it.
This page gives the units, their connections and the fixed latencies that the
sequencer counts on. Internal resets are synchronous and active high (``rst``),
taken from the reset synchronizer of the unit's clock domain.

Units
-----

=======================  ================================================================
module                   function
=======================  ================================================================
``ime``                  top level: ports, reset synchronizers, unit connections
``ime_pkg``              shared constants
``ime_ring``             ``cfg_clk``: the byte ring node; in the reset revisions it counts a
                         byte only while its packet came in out of reset
``ime_regs``             ``cfg_clk``: shadow set, status, commit request
``ime_cfg_sync``         four-phase commit handshake and copy into the core's active set; in
                         the reset revisions it keeps a pending commit through a core reset
``ime_cur_store``        ``cur_`` stream into the two register files, row reads
``ime_window``           ``ref_`` fill FIFO, four window banks, bank arbitration, read and
                         alignment hub
``ime_motion``           above-row and collocated memories, ``col_`` and ``fin_`` streams,
                         neighbour prefetch
``ime_lists``            merge and AMVP lists, scaling multiply, pruning, rounding and
                         clamping
``ime_seq``              block state machine, merge then search schedule, window
                         addresses, early skip, hold of short blocks
``ime_sad_array``        per column: clock gate, ``ime_sad_column`` and ``ime_rate``
``ime_sad_column``       sixteen absolute differences, adder tree, accumulation
``ime_rate``             bin counts against both predictors, lambda product, ``J``
``ime_mvd_bins``         bin count of one mvd component
``ime_min_tree``         minimum over the columns, lowest column on a tie
``ime_decide``           running minima of merge and search, skip test, decision
``ime_result``           result register, ``res_`` stream, ``res_tlast``
``ime_clock_gate``       wrapper of the kit's integrated clock gate
``ime_isolation``        kit AND gates that hold a bus at zero (low-power and compact builds)
``ime_sync``             two-flop synchronizer
``ime_reset_sync``       reset synchronizer with test bypass, of two stages, or of one for
                         the ring node's byte path in the reset revisions
``ime_sram_256x128``     window bank wrapper
``ime_sram_256x64``      motion memory wrapper
``ime_regfile_64x64``    current block register file wrapper
=======================  ================================================================

Unit ports
----------

``ime_window`` takes read requests from the sequencer, at most one a cycle:
``read_valid``, ``read_v`` (window row, 7 bits), ``read_u`` (window column of
the first sample, 7 bits) and ``read_wide`` (31 samples for a search group, 16
for a merge candidate). Exactly ``WINDOW_LATENCY`` cycles later it presents
``hub_valid`` and ``hub_row``, 31 samples with sample 0 at ``read_u``. After a
block's last read the sequencer loads the next block's base (``base_load``,
``base_value``, the running column count ``R + bx`` modulo 16) and, for a
block of the lower block row or the last block of a row, the fill limit
(``limit_load``, ``limit_value``: ``b + 8``, or ``R' + 7`` at a row end). It
sees ``window_ready`` when the seven columns from the base are complete.

``ime_seq`` keeps the block position and the count ``R`` of the row's first
column, and takes the next position from the package's ``successor``
function, registered, so that the last-of-row and last-of-picture flags settle
before the block ends. A block without a full search holds its result until
the next block's window is complete and, unless the fetch waits for a missing
collocated entry, until ``ime_lists`` reports its early products.

``ime_motion`` prepares the next block while the current one runs. From the
registered successor it forms the five neighbour positions, marks each as
present (in the picture and earlier in block order) and as late (the block in
progress, whose write-back is still to come), and takes the others from the
above-row memory (q0 and q1 with ``by > 0``) or from the three registers that
hold the latest write-back of a q0, a q1 and a q3. The B2 of a q0 is read from
the above-row memory while the q3 before it runs, before that q3's write-back
overwrites the entry. The collocated ring is read at the next block's index
for the centre and, where the bottom-right lies in the picture, at ``n + 3``,
``n + 4`` or ``n + 5``; the fetch waits until those entries have been
accepted.

``ime_lists`` computes the early products (temporal towards reference 0 and
towards the target, the above predictor's second pass, and the left
candidate's scaling when A1 is not late) while the block runs. At
``list_start`` it takes the late neighbour from the write-back, prunes and
rounds the six sources in one cycle and ranks them into the merge slots in the
next. The first AMVP predictor and the search origin follow two cycles after
``list_start`` and the second predictor one cycle later, at least four cycles
before the rate units first use it. The 8-cycle path from the write-back to the
first window read takes 6 cycles.

``ime_cur_store`` answers a row read (``read_valid``, ``read_row``) with the
row's 16 samples after the same ``WINDOW_LATENCY``, so the reference and
current rows of one cycle arrive at the columns together.

``ime_sad_array`` takes ``row_valid``, ``ref_row``, ``cur_row``, ``row_first``,
``row_last`` and ``column_enable``. The group's cost inputs (``group_merge``,
``merge_rate``, ``group_dx``, ``group_dy``) stay steady from ``row_first`` to
``row_last``, because the rate terms are computed during the accumulation. With
``row_last`` the array captures the enables and an opaque ``group_tag``, and
four cycles later it presents ``cost_valid`` with each column's ``cost``,
``sad`` and ``pred_flag`` and the tag, valid in that cycle only. Column ``c``
holds ``dx = group_dx + c``. The vertical bin counts and ``4 * group_dx - p``
are computed once for the array, and each rate unit adds its own column
offset. The predictors and lambda are steady for the whole block.

In the low-power build (``eco/lp``) the array registers ``ref_row`` and
``cur_row`` once, in ``reference_q`` and ``current_q``, behind the clock gate
``u_operand_gate``, which opens for every row with ``row_valid`` and some
``column_enable`` bit set. The columns have no operand registers of their own.
Column ``c`` reads ``reference_q[8*c +: 128]`` and ``current_q`` through two
``ime_isolation`` wrappers enabled by its first drain flop (``drain[0]``),
which is set on the edge at which the column took a row, so the column sees
the row during the cycle after that edge, exactly as its own registers held
it, and zeros otherwise. Its ``quarter_sum_q`` is loaded from zeros instead
of a stale row on the first edge of a burst, and that value never reaches a
cost, since ``first`` restarts the sum. Each rate unit takes the shared rate
terms through a third wrapper, enabled by its column's clock enable, so the
terms are valid on every edge at which its registers load. The latencies are
unchanged.

A cost never exceeds 82,428 (a SAD of at most 65,280 plus a rate term of at
most 17,148), so the array has no saturation logic; only candidates that are
not scored carry the saturated cost 262,143.

``ime_min_tree`` reduces the columns to ``best_cost``, ``best_sad``,
``best_pred_flag`` and ``best_column`` in two cycles, passing the tag along.

Package constants
-----------------

==================  =====  ======================================================
constant            value  meaning
==================  =====  ======================================================
``COLUMNS``         16     SAD columns
``WINDOW_LATENCY``  3      cycles from a read request to the row at the columns
``NEIGHBOUR_*``     0-4    index of A1, B1, B0, A0 and B2, in merge list order
==================  =====  ======================================================

The package also holds ``successor``, which steps from a block to the next in
block order and flags the end of a row of tree blocks and of the picture.
