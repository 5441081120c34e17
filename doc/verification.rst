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
``scored.hex``   8           the number of merge candidates the model scores for each
                             block, in block order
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
   * - ``test=standard``, ``+late=1``
     - quadrants, temporal
     - Each quadrant's neighbours, A0 of a q0 and B0 of a q2 chosen, B2 left
       out after four candidates; the bottom-right temporal entry of q0 and
       q1 (own q3, next tree block's q2 at ``n + 5`` and ``n + 4``), and the
       centre where it lies outside or is not inter. The last current row of
       every q2 and q3 and the bottom-right entry of every q0 and q1 that
       needs one are held back past the write-back before their block, so
       that they become the latest start event (see `First window read`_).
   * - ``test=standard``
     - sizes, hazard
     - Pictures of 1x1, 1x2, 2x1, 3x3, 2x3, 1x3 and 5x3 blocks, with partial
       tree blocks and half-height last rows; a B2 read from the above-row
       memory in the block after the q3 that overwrites that entry.

Sign-off runs every one of these runs on the RTL, on the synthesized netlist
and on the final netlist, and adds ``+period_ns`` from the design file of the
product it judges: 0.941 for releases 1.0 and 1.1 (``design.json``) and 0.889
for the 1.125 GHz grade (``design_fast.json``, written from ``design.json``
by ``scripts/grade_files.py``). The bench and its cases are the same for both
grades, and in run S07 every run passed on the grade's RTL and both netlists,
so nothing of the grade is listed in ``tb/pending``.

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
point, and after each of these handshakes. The first window read is the window
store's read request, which is not at a port, so the bench finds it in two
ways.

In every build, the read of a searched block is found from ``res_tvalid``. A
searched block is one of a picture with the search on that does not end in a
skip. Once its write-back has been accepted, the block before has left the
result register empty, so the block runs from its first read to its result
without a stall. Its result is first offered exactly ``16 S + 2058`` cycles
after its first read, where ``S`` is the number of merge candidates that it
scores (``scored.hex``). That is 16 cycles for each candidate and 2,048 for
the search, as the specification gives them (section Throughput), and 10
cycles from there to ``res_tvalid``. The specification puts the drain, the
decision and the result register at about 15 cycles of the interval between
results, so the 10 is taken from the RTL's schedule. The bench subtracts this
from the cycle in which the result is first offered and applies the same
check to the cycle it finds. This is the check that sign-off's netlist runs
make. Blocks that end without a full search (skips and the blocks of
merge-only pictures) are held in the engine until the next block can start,
so their result does not date their read. They are checked with the probe
below, on the RTL and on the final netlists.

In a build with the macro ``IME_TB_PROBE`` defined, the bench also probes the
window store's read request and checks every block with it, and checks that
every searched block's result came ``16 S + 2058`` cycles after the probed
read. A merge-only block with no candidate reads nothing and is exempt.
Sign-off builds the bench without the probe, both on the RTL and on the
netlists, because its design check refuses a bench that names signals inside
the design. ``make bench-probe`` runs the probed build, on the RTL, for every
run of the table above (and CI with it). In the RTL run of sign-off the RTL's
own assertion checks the bound on every block as well. In the probed build
the bench also checks that idle SAD columns hold their registered operands
still: every column during the workload's idle window, and every column but
column 0 through a merge-only picture.

The probed build also runs on the final netlist of each product. ``make
iso-netlist-bound``, ``fast-iso-netlist-bound``, ``lp-netlist-bound`` and
``compact-netlist-bound`` run it on the product's final netlist, and ``make
netlist-bound`` on the netlist that ``CHECK_NETLIST`` names, as
``xcheck-netlist`` does. ``scripts/netlist_probes.py`` renames the netlist's
module and writes a top ``ime`` around it, in the check's folder. That top
passes every port through, so the ``fin_`` handshake is seen at the
netlist's own ports, and it gives the bench its probes from the netlist's own
cells:

.. list-table::
   :header-rows: 1

   * - bench probe
     - isolation revisions (1.1 and the grade)
     - low-power and compact builds
   * - ``u_window.read_valid``
     - flop ``u_seq.valid_pipe[0]$_DFF_P_``, inverted ``QN``
     - the same flop
   * - ``u_sad_array.g_column[c].u_sad.reference_q`` and ``current_q``
     - flops ``u_sad_array.g_column[c].u_sad.reference_q[b]$_DFF_P_`` and
       ``current_q[b]$_DFF_P_``, inverted ``QN``
     - isolation gates
       ``u_sad_array.g_column[c].u_sad.u_reference_isolation.g_bit[b].u_cell``
       and ``u_current_isolation``, output ``Y``

The kit's scan flops have an inverted output only, so the top inverts
``QN``. In the RTL the read request is ``valid_pipe[0]`` of the sequencer. In
the low-power and compact builds a column's ``reference_q`` and
``current_q`` are the outputs of its isolation gates, which the netlist keeps
by name. The script fails if the flop or any of the 4,096 operand bits has
no cell. One flop gives the read of every block, and the check from
``res_tvalid`` dates it: the probed read of each searched block must come
exactly ``16 S + 2058`` cycles before its result. With the flop's output
taken without inversion, that check failed on all 12 searched blocks of the
run on the 1.1 revision's netlist.

A second top, ``tb/bound/ime_tb_read_kinds.sv``, prints the kind of every
block that the bench checks at the probe (searched, skipped or merge-only)
and its wait. ``scripts/read_kinds.py`` sums them by kind. It fails unless
its counts of blocks and latest terms and its largest wait equal the bench's
for every case, and unless each kind has a checked block. The idle-clock
monitors of the low-power and compact builds name RTL signals and are left
out of these runs.

The run is ``test=standard,cases=skip,mergeonly,fills`` at the product's
core clock period from its design file (0.889 ns for the grade, 0.941 ns for
the others), with four simulator threads. Run N01 on the final netlists of
release 1.5 gave the same figures on all four products, with the checked
blocks counted by their latest start term:

============  =======  =======  ==========  =========  ==========  ==========  =======
block kind    blocks   no read  write-back  current    reference   collocated  largest
              checked                       rows       column      entry       wait
============  =======  =======  ==========  =========  ==========  ==========  =======
searched      12       0        9           0          3           0           6
skipped       14       0        4           0          10          0           6
merge-only    21       5        10          0          11          0           6
============  =======  =======  ==========  =========  ==========  ==========  =======

The counts of each case equal those of the probed RTL run of the same cases
(``make bench-probe`` in each product's folder), and the release run R07 gave
the same figures on each product's final netlist. Every block read its window
6 cycles after the write-back before it. Each simulation,
build included, took 7 to 12 seconds, and once 410 seconds while other layout
jobs loaded the machine. The five merge-only blocks without a read
have no candidate, so they read nothing on any netlist. The bench checks
only that they read nothing and that their result carries the no-candidate
flag.

The negative cases (``make iso-netlist-bound-negative`` and so on) run the
same simulation with a copy of the bench in the check's folder whose bound is
5 cycles, and with the probes of column 15 reading column 0's cells. Every
block kind must fail at the probe, and the operand check must fail on column
15. The bound lies below the largest wait of 6 cycles, because a bound of 7
passed. In run N01 each product failed at the probe on 9
searched, 4 skipped and 10 merge-only blocks, for example::

  bench: block 1 of skip (1, 0) first read its window 6 cycles after its start point (write-back at cycle 1718) (cycle 1724)
  bench: column 15 is idle, but its operand registers changed (cycle 19699)

``make netlist-bounds`` runs the four products and their negative cases one
after the other, and the sign-off target of each product runs its own check.

After each case the run prints, for the probe where there is one and for the
reads found from ``res_tvalid``, how many blocks were checked, which term was
the latest how often, and the largest wait from the start point, for all
blocks and for each latest term.

With ``+late=N``, the last current row of every q2 and q3 and the last
collocated entry of every q0 or q1 that needs its bottom-right entry are held
back until ``N`` cycles after the write-back of the block before. Such an
entry is held only where no earlier block needs it or a later one. Each held
beat is reported as it is taken, and a case fails if it holds back a beat of
a searched block but no searched block has that beat as the latest term. The
run ``test=standard,cases=quadrants,temporal,late=1`` gave these figures, the
same on the RTL and on both netlists from ``res_tvalid`` (sign-off's bench and
gate-level runs in R02) and at the probe (``make bench-probe`` in CI):

=========  =========  ==========  =======  =========  ==========  ===========
case       found by   blocks      write-   current    reference   collocated
                      checked     back     rows       column      entry
=========  =========  ==========  =======  =========  ==========  ===========
quadrants  probe      15          2        8          1           4
quadrants  result     15          2        8          1           4
temporal   probe      15          1        7          4           3
temporal   result     7           1        4          0           2
=========  =========  ==========  =======  =========  ==========  ===========

The held rows were taken 3 cycles after the write-back before their block and
the held entries 2 cycles after it. Each block whose latest term was its
current rows or its collocated entry read its window in the cycle of its start
point, and the largest wait of a block that waited for its write-back was 6
cycles. This run reaches the branches of the RTL's bound check for these two
terms, which no run reached before, so coverage now counts 1,081 of 1,081
lines and 472 of 473 branches (runs S05 and R02), against 1,076 and 470 in
R01.

Each check was seen to fail on a broken copy, none of which is kept:

* With list building 3 cycles longer, a block that waited for its write-back
  read its window 9 cycles after it. The RTL's assertion and the probe failed
  in every run, and the check from ``res_tvalid`` in every run but the ring
  run, whose one searched block waited for its window column. The blocks
  whose rows or entry came last waited 2 and 3 cycles, within the bound.
* With the sequencer taking the current rows 9 cycles after they were in, the
  run with ``+late=1`` failed from ``res_tvalid`` on each of the 12 searched
  blocks whose rows came last. With the bottom-right fetch 9 cycles slower it
  failed on each of the 6 whose entry came last.
* With the drain set to 11 cycles, the probed build failed in every run,
  having found every searched block's result a cycle early. The build without
  the probe passed, because a shift of one cycle moves no read past the
  bound, so the drain figure rests on the probed build.
* With the rows not held back, both cases of the run with ``+late=1`` failed
  because no block had its rows as the latest term.
* The operand check failed on copies of the two surviving mutants.

Mutants
-------

Sign-off draws its mutants from the RTL and judges them by the runs above,
built without the probe. On the z-order RTL it caught 28 of 30 mutants of the
general draw (one more set aside by rule) and 20 of 20 of the control draw.
The sequencer's release flag without its reset is caught by the one-edge
resets in test mode. The two survivors only clock an idle SAD column: a drain
bit of column 10's gate enable inverted, and column 7 enabled outside its
groups. Neither changes a port, and both fail the probed build's check of idle
operands, in the workload and in every run with a merge-only picture. The
runs with the check from ``res_tvalid`` and the held beats catch the same 28
and 20.

Low-power build
---------------

The low-power build is the RTL with the patch of ``eco/lp`` applied
(``make lp-rtl`` writes the copy to ``build/lp/rtl``), and its design file
``design_lp.json`` names that copy with the same bench, cases and runs as
``design.json``. Sign-off's bench, gate-level, coverage and mutant checks
therefore judge the patched RTL and its own netlists by the same runs, with
the model as the reference; the bench and its cases are not changed for it.

The probed build of the patched RTL (``make lp-bench-probe``) adds a monitor,
``tb/lp/ime_tb_idle_clocks.sv``, as a second top beside the bench. In the
patched RTL an idle column's operands are held at zero by isolation gates
whether or not its clock runs, so the bench's operand check alone would pass a
column clock that never stops. With the bench's own watch (every column in
the idle window, every column but column 0 through a merge-only picture) the
monitor fails on a clock edge of an idle column, on a change of the rate terms
or of the group start flag that an idle column sees, and on a clock edge of the
shared operand registers in the idle window. ``make lp-bench-probe-negative``
forces each of those clocks or gates on in a copy of the patched RTL and runs
one case; each of the four must fail on its own message.

On the third version of the patch (run S09) sign-off's bench passed all 12
runs on the patched RTL and on both of its netlists, coverage reached 100% of
the lines and 99.8% of the branches, and the mutant check caught 29 of 30 of
the general draw and 20 of 20 of the control draw. The survivor enables
column 7 outside its groups, which changes no port; the probed bench fails on
it in the merge-only run, by the bench's operand check and by the monitor's
clock and rate-term checks. The gate-level power runs of the merge-only and
idle windows show no switching logic cell in an idle column or rate unit
(``make lp-power-breakdowns``, run L04).

Compact build
-------------

The compact build is the low-power build's patched RTL on another floorplan,
so its design file ``design_compact.json`` names the same copy, bench, cases
and runs. Sign-off judges it in full on its own netlists (run S11): the bench
passed all 12 runs on the RTL and both netlists, coverage reached 100% of the
lines and 99.8% of the branches, the mutant check caught 29 of 30 and 20 of 20
with the low-power build's survivor, and the equivalence checks passed. CI runs
the bench and mutants once, for the low-power build, and the compact build's
flow through placement with its equivalence proof, early check and floorplan
check. The probed bench with the idle-clock monitor runs on the compact
build's RTL as on the low-power build's (``make compact-bench-probe``).

Both builds keep their isolation gates through layout. ``make
lp-isolation-check`` and ``make compact-isolation-check`` find each of the
4,912 gates of the synthesized netlist under its name and kit cell in the final
netlist, and their negative cases (one gate swapped to its LVT twin in a copy)
fail as they must.

Isolation revisions
-------------------

The revisions of 1.1 and the grade are the RTL with the patch of ``eco/iso``
applied (``make iso-rtl`` writes the copy to ``build/iso/rtl``); their design
files ``design_iso.json`` and ``design_fast_iso.json`` name that copy with the
bench, cases and runs of ``design.json`` and ``design_fast.json``. Sign-off's
bench, gate-level, coverage and mutant checks judge the patched RTL and each
revision's netlists by those runs.

The patch must not change a value that a register takes. ``make
iso-rtl-equiv`` proves it with clock gates taken as enables, under which a kit
clock gate stands for the enable of the registers behind it, ``scan_en`` held
low. The checker refuses the patched RTL's reference as a candidate and left
the frozen RTL against the patched netlist undecided, so the proof is a chain
of three jobs on netlists of synthesis: the frozen netlist against the patched
one, register by register; the frozen RTL against the frozen netlist; and the
patched RTL against the patched netlist. ``make iso-rtl-equiv-negative`` runs
the same on a copy whose isolation is enabled by ``active`` alone, so that the
drain cycles see zeros; it must fail with every point that it lists in a
column's registers, and it ends undecided (544 data points of column registers
found to differ, no trace from reset), not proved different. The ECO's edit of
the synthesized netlist is proved equal to the start's netlist register by
register in the same way (``make iso-isolation-netlist-equiv``), and sign-off's
``equiv`` and ``rtl`` compare each revision's routed netlist with its edited
netlist and with the patched RTL.

The probed build of the patched RTL (``make iso-bench-probe``) adds the
monitor ``tb/iso/ime_tb_idle_terms.sv``, which fails on a clock edge of an idle
column, on a change of the 50 isolated rate terms or of the isolated group
start that an idle column sees. ``make iso-bench-probe-negative`` ties each of
the three enables high in a copy of the patched RTL, and applies the surviving
mutant below; each case must fail on its own message. On the patched RTL sign-off's bench passed all 12 runs,
coverage reached 100% of the lines and 99.79% of the branches, and the mutant
check caught 29 of 30 of the general draw and 20 of 20 of the control draw;
the survivor keeps column 7 active with every row, which only costs power.
The probed bench fails on it (``column 7 is idle, but its clock ran``); it is
the fourth case of ``make iso-bench-probe-negative``. The gate-level power runs of the merge-only and idle
windows show no switching logic cell in an idle column or rate unit of either
revision (``make iso-power-breakdowns``, ``make fast-iso-power-breakdowns``,
runs I10 and R06).

Reset revisions
---------------

The reset revisions read the patched copies of the isolation RTL and the
low-power RTL that ``make reset-rtl`` writes with the patches of ``eco/reset``
(``build/iso_reset/rtl`` and ``build/lp_reset/rtl``); their design files
``design_*_reset.json`` name those copies with the main bench, cases and runs.
Sign-off's bench, gate-level, coverage and mutant checks judge the patched RTL
and each revision's netlists, and sign-off's ``equiv`` and ``rtl`` compare each
revision's routed netlist with its grid revision's synthesized netlist under
the same edit and with the patched RTL.

The reset testbench ``tb/reset/ime_reset_tb.sv`` stands beside the main bench,
with ``tb/reset/ime_reset_ring.sv``, a ring sender that places each byte at a
chosen edge, a monitor that traces every byte on ``ring_out`` to the byte that
the node took two edges earlier, and a framer that groups the bytes after a
release in threes as a next node would. Its picture is the single block of
picture 0 of the case ``sizes``. Each reset falls 10 ps or more away from a
clock edge, core resets 170 to 330 ps after a rising edge of ``clk`` and
configuration resets 200 to 4,500 ps after one of ``cfg_clk``.

========================  ==============================================================
run                       what it drives and checks
========================  ==============================================================
``core_reset_commit``     A whole configuration and ``COMMIT``, then a one-cycle core
                          reset at every offset N from 0 to 60 ``clk`` cycles, and at 300
                          and 450, after the node took the ``COMMIT`` data byte, with ``COMMIT`` read back to
                          back. Where the first read after the fall returns 1, the commit
                          must be answered once without a new one: ``COMMIT`` falls to 0
                          and stays, ``STATUS`` reads configured and busy, and the
                          picture, offered afterwards, gives its result within 20,000
                          cycles. Where ``COMMIT`` read 0 from 30 ``cfg_clk`` cycles
                          before the fall, the reset must clear the configuration. In
                          between, busy and configured must agree, and a picture must run
                          exactly when the configuration is kept.
``core_reset_picture``    A one-cycle core reset in the middle of the reference fill, with
                          every source offering a beat in the first cycle after it and
                          ``STATUS`` read across it; then core resets of 40 cycles at
                          offsets 20 to 28, in the acknowledge's high time, held to the
                          same rules.
``core_reset_long_tail``  A ``COMMIT`` followed by ``COMMIT`` reads every three
                          ``cfg_clk`` cycles, and a core reset falling 0.32 to 1.08 ns
                          before the sixth ``cfg_clk`` edge after the data byte, after
                          the core has dropped its acknowledge, for 35 to 59 ``clk``
                          cycles (25 steps). The read whose address reaches the node at
                          that edge must return 1, and the picture offered after the
                          release must give its result without a new commit, with the
                          commit answered once.
``core_reset_kept_copy``  A reset falling as in ``core_reset_long_tail`` (0.32, 0.70 and
                          1.08 ns before the sixth edge) and held 144 ns. Once ``COMMIT``
                          has read 0 inside the reset (about 20 ns into it), two writes
                          give ``LAMBDA`` a new value (3103 for the case's 1055), taken
                          90 to 106 ns into the reset, and in the second three steps a
                          ``COMMIT`` follows them. No write may be refused; ``STATUS``
                          must read configured and busy (and pending where committed),
                          and the picture offered after the release must give the
                          result of the committed configuration, which the result
                          checker compares. The new commit must then be answered, and
                          start a picture; without one, the picture offered again must
                          give no result.
``cfg_reset_packet``      A shadow write and a ``COMMIT`` sent wholly inside a
                          configuration reset by a sender that is not reset, and packets
                          sent back to back across the release: nothing leaves the node
                          while ``cfg_rst_n`` is low, the register keeps its value, no
                          request is raised, nothing of the packet that straddles the
                          release leaves the node, and the next packet is answered.
``cfg_reset_cut``         A one-cycle configuration reset after a packet's first or second
                          byte, the sender cut with it, and reads of ``ID`` and other
                          registers from the first edge after the release: no byte of the
                          cut packet leaves, every read is answered, and the framer stays
                          in step.
========================  ==============================================================

``make reset-bench`` runs the six on both patched RTLs with the simulator,
and ``make reset-bench-negative`` on the RTL of release 1.8, where each of them
must fail. ``make reset-bench-mend-negative`` runs ``core_reset_long_tail`` on
the RTL with the first patch of ``eco/reset`` alone, where it must fail on the
lost commit (at all 25 steps, ``STATUS`` reads 00 and no result comes), and
``make reset-bench-kept-copy-negative`` runs ``core_reset_kept_copy`` on the
RTL with the first two patches, where it must fail on the picture's result (at
all six steps the result differs: the kept copy's picture was scored with the
lambda written inside the reset). Each reset revision's sign-off configuration
runs the bench as an extra bench, so that it counts for coverage and mutants;
sign-off runs it in Verilator at the revision's own ``clk`` period (0.889 ns for
the grade) and leaves extra benches out at a release (runs R12 and R13).
``make reset-coverage`` runs sign-off's coverage check alone for each of the
four reset revisions, and fails if any of the six runs fails in any of them. CI
runs all five targets. On
release 1.8's RTL the first failures are a ``STATUS`` of 00 after a reset at
offsets 25 to 36 with no result for the picture, a reply leaving the node
inside a configuration reset, and the cut packet's bytes leaving after the
release. In the sweep, the first ``COMMIT`` read after the fall returned 1 for
offsets 0 to 36; 37 offsets were held to the answered rule, 24 to the either
rule and 2 to the cleared rule.

``make reset-xcheck`` runs the four-state simulation on both patched RTLs: no
control output is unknown after reset.

Known gaps
----------

* On the final netlists, skipped blocks and those of merge-only pictures are
  checked against the 8-cycle bound in one run only, the probed run of
  ``make netlist-bounds`` (35 such blocks of each product). Sign-off's netlist
  runs check searched blocks only, 114 in the runs above. The skipped and
  merge-only blocks of every other run (1,034 of the 1,183 that the probe
  checks on the RTL) are checked on the RTL only, by the RTL's assertion and
  the probe. The synthesized netlists get no probed run. A merge-only block
  with no candidate reads nothing, so its start is held to the bound by the
  RTL's assertion alone.
* The current rows and the collocated entry are the latest start event only
  in the run ``test=standard,cases=quadrants,temporal,late=1``, for 15 and 7
  blocks at the probe (12 and 6 of them searched). Those blocks read their
  window in the cycle of their start point, against 6 cycles for a block that
  waits for its write-back, so a path from the rows or the entry that is up to
  8 cycles slower still passes.
* The two surviving mutants show only in the probed build, as does the one
  of the low-power build.
* In releases 1.0 and 1.1 the rate terms and the group start flag that all
  columns share reach the logic of idle columns and rate units, which then
  switches once a group in merge-only mode (156 to 241 cells of each idle
  rate unit in 1.1's gate-level run). The bench's operand check does not see
  it; the low-power build isolates both.
