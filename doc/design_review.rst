Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below has a
concrete failing case. A second round of cases, found by reading the plan and
the requirements, follows in the second table. The bench runs named in the
last column are those of ``tb/`` (see :doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The first block of a row waits for 896 fill beats, so its result comes
       about 3,000 cycles after the row above's last, against 2,176 taken as a
       largest interval.
     - high
     - The free slot takes the next row's first column during a row's last
       block, leaving 768 beats. Throughput is the mean over a 240-block row,
       ``steady + (row - steady) / 240``.
     - ``test=workload`` prints ``steady_cycles`` and ``row_cycles``; the
       ``block_cycles`` goal of sign-off.
   * - 2
     - A skipped or merge-only block lasts about 110 cycles, while the next
       block's column needs 128 fill beats in a bank that merge reads keep
       busy, so the next block reads stale rows or misses the 8-cycle bound.
     - high
     - A block that ends without a search holds its result until the next
       block's window is complete.
     - ``test=skip``; the 8-cycle assertion in the sequencer; in every run
       the bench's check that such a result waits for the next window's
       reference beats.
   * - 3
     - A commit raised during block 1,000 is copied between two blocks, so the
       rest of the picture runs with the next picture's factors; a
       configuration reset with a request pending lets the core copy cleared
       shadows.
     - high
     - The core copies only between pictures; each picture waits for its own
       commit; shadow writes are refused while a request is pending; a
       configuration reset keeps the shadow set.
     - ``test=commit``.
   * - 4
     - A registered ready is still high at the first edge in reset, so a row is
       taken and lost, and the stream is misaligned after the release.
     - high
     - Every ``tready`` is forced low by the asynchronously asserted reset; the
       senders on the core clock are reset with the engine; ``tlast`` marks
       packet ends and a misplaced one sets an error flag.
     - ``test=core_reset``, with the reset asserted while ``ref_tready``,
       ``cur_tready`` and ``col_tready`` are high and a transfer in the first
       cycle after the release; ``test=ring`` for the error flags.
   * - 5
     - In a picture one or two blocks wide, B1 or B0 of a row's first block is
       the block just finished, and a row start that does not wait for its
       write-back reads stale motion.
     - medium
     - Every block but a picture's first waits for the previous write-back,
       which is forwarded where it is B0 or B1; the engine stalls before its
       decision while the result register is full.
     - ``test=edges`` (pictures one and two blocks wide, ``res_tready`` low
       across a row boundary).
   * - 6
     - The kit's RAM models OR each write into the old word and drive X on idle
       reads, so refilled window columns and rewritten motion entries read
       wrongly.
     - high
     - Own models of the three macros, named for sign-off; no read data is
       used from a cycle without a read.
     - ``test=rows`` (two row boundaries of refill and rewritten motion
       entries), on the RTL and on both netlists in sign-off's gate
       simulation.
   * - 7
     - A reference-1 engine in merge-only mode with every candidate on
       reference 0 returns index 0 with a saturated cost as if it were a
       vector.
     - medium
     - The result carries a no-candidate flag; the skip test counts only
       scored candidates.
     - ``test=mergeonly``.
   * - 8
     - The listed clock gates reach only 83 to 89% of flops, because the hub,
       both configuration sets, the stream registers and the decision
       registers were left free-running.
     - high
     - Every register group with an enable sits behind a clock gate.
     - The gating-share script on the synthesized and final netlists.
   * - 9
     - ``ref_`` pins on the notch's vertical inner edge face a bank, which
       blocks M1 to M4 along the whole edge.
     - low
     - ``ref_`` pins on the horizontal inner edge from the inner corner; the
       eastern bank keeps a channel.
     - The floorplan check script and the placed layout picture.
   * - 10
     - ``fin_tready`` at 518 ps leaves about 272 ps for clock insertion.
     - not adopted
     - Port budgets count from the mean clock arrival, so insertion delay does
       not consume them; port registers must sit within 30 ps of the mean.
     - Sign-off's clock check at every corner.
   * - 11
     - The block takes the whole 3% IR budget while the chip grid's drop adds
       to it.
     - not adopted
     - The block is one level and the 3% is its own share from its supply
       pins; the integration notes give the current and the assumed M8 pitch.
     - Sign-off's static IR check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 12 30 18

   * - #
     - failing case
     - status
     - fix or reason
     - test or run
   * - 1
     - At 3840x2160 the stream needs level 5 or higher, where H.265 allows only
       32x32 or 64x64 coding tree blocks. With 32x32 blocks the four 16x16
       blocks are coded in z-order, so A0, B0 and the bottom-right collocated
       position differ from the raster order that the model, the RTL and the
       tests shared.
     - fixed
     - The engine works with 32x32 coding tree blocks in z-order (specification,
       Block order and picture flow); the change had its own review, below.
     - The quadrants, temporal, sizes and hazard runs, bit-exact to the model
       on the RTL and both netlists; every other run in the new order; the
       sign-off pass of the z-order layout (runs S04 and R01).
   * - 2
     - The last block of a picture ends without a search and is held until the
       next block's window column is complete, but there is no next block, so
       the picture never ends.
     - fixed
     - The last block of a picture is exempt from the hold.
     - ``test=mergeonly`` and ``test=skip`` end pictures on such blocks.
   * - 3
     - The last block's write-back can be taken as the next picture's first
       block's left neighbour, or an engine that waits for it hangs.
     - fixed
     - Every block gets one write-back, ``fin_tlast`` marks the last, and the
       picture ends when it is accepted; a commit is copied only then.
     - ``test=commit``; every run ends each picture this way.
   * - 4
     - A read reply with hop count 0 is taken by the next engine, and a packet
       sent right behind a read collides with the reply.
     - fixed
     - Read requests carry a data byte that the node fills in place, and
       replies have a header bit that every node forwards.
     - ``test=ring``.
   * - 5
     - A registered ``res_tready`` sends a result twice when ready stays high,
       or loses it when ready falls.
     - fixed
     - ``res_tready`` acts on ``res_tvalid`` and the result register in the
       cycle it is seen.
     - ``test=stalls`` (random ``res_tready``), ``test=edges``.

Review of the block-order change
--------------------------------

The change to 32x32 coding tree blocks in z-order was reviewed in the same way
before any design work on it. The review found the z-scan availability table
for full tree blocks, the bottom-right temporal rule, the B2 register ahead of
the above-row overwrite, the fill schedule for full tree blocks and the cycle
budget correct, and four faults.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 12
     - The late neighbour is not fixed by the quadrant. In the half-height last
       row of a 4K picture a q0 follows its A1, since A0 lies outside, and the
       half-width q2 at (2,1) of a 3x3-block picture follows its B1; a list
       builder that takes A0 for every q0 and B0 for every q2 builds 119 lists
       of every 4K picture from a stale register.
     - high
     - The list builder finds the block just finished by comparing its
       position with the five neighbour positions (specification, Block order
       and picture flow, with the table of cases).
     - The sizes run (1x1, 1x2, 2x1, 3x3, 2x3, 1x3 and 5x3 blocks) and the
       quadrants run, bit-exact to the model; the 8-cycle check on every
       block (the RTL's assertion in every bench run, the bench's own check
       in the probed build).
   * - 13
     - With only q0 and q1 in a half-height last row, column ``2c + 5``,
       planned for q3, is never filled before the next q0, which then waits at
       least 128 beats after the write-back.
     - medium
     - The fill limit moves by slot: a slot takes the next column once no later
       block of the row reads its old one, so q1 fills ``2c + 5`` in a
       half-height row (specification, Read window).
     - The workload run, whose 4x3 picture ends in a half-height row and whose
       throughput figures include it; the sizes run (odd width and height);
       the 8-cycle assertion there.
   * - 14
     - The 8-cycle bound was claimed for every block, but at a row start the
       768-beat refill follows the last block's write-back, so the next row's
       first read comes about 750 cycles after it.
     - medium
     - The bound counts from the latest of the write-back and the block's own
       start conditions (current rows, read window, collocated entries), each
       with the engine's latency from its port (specification, Block order
       and picture flow).
     - The 8-cycle check, written with that start point, on every block of
       every run: the RTL's assertion in sign-off's bench and the bench's own
       check in the probed build (``make bench-probe``, in CI).
   * - 15
     - q0 needs the collocated entry of its own q3 and q1 that of the next tree
       block's q2 before they start. A frame-fetch DMA that sends each entry
       with its block's current rows stalls at the two-block current store
       before entry 3 is sent, and the engine hangs on the first block.
     - high
     - ``col_`` runs independently of ``cur_`` into a 256-entry ring, and the
       interface requires it to run six entries ahead of the block in progress
       (interface description, Collocated motion); the integration notes state
       it.
     - The lead run: ``col_`` throttled to exactly that lead while ``cur_`` is
       held at its two-block limit, bit-exact to the model.


Review of the low-power build
-----------------------------

The change of the low-power build, which shares the columns' operand registers
(``eco/lp``), was reviewed against the requirements and the specification by
a reviewer who had no part in it, on its first version (run L02). That
version registered a column's isolation enable in a flop of its own, clocked
the shared registers while any column's clock ran, and wrote the isolation as
an AND in the RTL. The review found the shared operands equal to a column's
own registers on every edge at which the column's clock runs, bit-exact
results in a lockstep comparison of 9,283 random groups against the array of
release 1.0, the same cycle counts, clean resets and scan, and setup met; and
the faults below. Each was fixed in the second version (run L03) or is
listed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 16
     - Synthesis merges the AND isolation into the difference and adder
       logic, so in the netlist 2,168 cells of columns 1 to 15, 409 full
       adders among them, follow every row of a merge-only picture, while the
       RTL's idle columns see zeros.
     - high
     - The isolation gates are kit AND gates behind the wrapper
       ``ime_isolation``, which synthesis keeps (4,896 gates: 256 ahead of
       each column's differences and 50 ahead of each rate unit).
     - The power runs of the merge-only and idle windows: the transitions at
       the isolation gates' outputs of every idle column, from sign-off's
       gate-level activity (``make lp-power-breakdowns``, runs L03 and
       L04): no logic cell behind an idle column's registers switches.
   * - 17
     - The probed bench checks an idle column's operands, which the isolation
       holds at zero whether or not the column's clock runs, so a column clock
       gate that is always enabled passes it.
     - medium
     - The monitor ``tb/lp/ime_tb_idle_clocks.sv`` runs beside the bench in
       the low-power build's probed runs. It fails on a clock edge of an idle
       column, on a change of an idle rate unit's terms, and on a clock edge
       of the shared registers in the idle window.
     - ``make lp-bench-probe``; ``make lp-bench-probe-negative`` shows each of
       the three checks failing on a copy with that clock or gate forced on.
   * - 18
     - Mutants of the new logic that no output shows: the isolation enable
       stuck at 1, and the shared registers' clock gate always enabled. Two
       more change nothing at all.
     - medium
     - No change to the design. The probed bench fails on the first (its
       operand check) and the monitor on the second.
     - Sign-off's mutant check of the low-power build draws from the patched
       RTL; its survivors are listed in the run records. ``make
       lp-bench-probe-negative``.
   * - 19
     - The 16 free-running ``loaded`` flops bring the share of gated flops
       down to 92.87%, within 58 flops of the 92% floor.
     - low
     - The isolation enable of a column's differences is its first drain
       flop, which already marks a row loaded on the edge before, so no flop
       is added.
     - The gating check on the build's final netlist (``make lp-checks``).
   * - 20
     - When a column's clock stops, its isolated operands fall to zero, one
       change a burst where release 1.0 held the last row.
     - low
     - None: one change of 256 inputs for each group of 16 rows.
     - Counted in the full-load power run (run L03).
   * - 21
     - The idle and merge-only shares of full load rise, as full load falls
       and the shared registers load for column 0's rows.
     - low
     - The shared registers load only with rows that a column takes, not
       in the drain cycles.
     - The power check on the three windows (``make lp-power-ratios``).
   * - 22
     - The shared rate terms (``4 * group_dx - p``, the vertical bin counts,
       the merge flag and rate) change with every group and reach the logic
       of all 16 rate units, idle ones too. Release 1.0 has the same fault.
     - low
     - In the low-power build the rate terms enter each rate unit through
       isolation gates enabled while the column's clock runs.
     - The monitor's rate-term check; the switching cells of each rate unit
       in the power runs, none in an idle one (runs L03 and L04). Releases 1.0
       and 1.1 keep the fault.
   * - 23
     - The specification, the microarchitecture and the verification notes
       describe each column's own operand registers.
     - medium
     - The documents describe the low-power build where it differs.
     - Read.

The gate-level power run of the second version (run L03) then showed that the
group start flag (``first``), which every column's accumulator reads, still
moved eight cells of each idle column in the merge-only window. The third
version isolates it as well, at the column, with the operands (run L04).

Review of the compact floorplan
-------------------------------

The compact build's floorplan (specification, section Compact build) was
reviewed against the requirements and that section alone, by a reviewer who
had no part in it, while its first layout (run C01) was built; the reviewer
used that layout's placement to test some of the cases, and every finding
below was answered before the layout was chosen and signed off. The review worked
the memories and channels against the legs' widths, the pin counts and
spacings against each edge, the tracks at the inner corner and at the pin
channels' mouths, the rows and taps in the channels, current density and IR
drop against the strap pitch, and the port budgets. It found the outline and
area figures, the macro and channel widths, the pin counts and spacings, the
channels without rows and the port budgets sound, and the faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 24
     - The IR derivation splits the low-power build's 17.0 mV into a share of
       the register files and one of the cells, but the worst cell node
       (7.8 mV) stands 3 um from a register file, and the cells' current
       density rises by 27.4% (the area less the memories), not 18.4%.
       Scaled whole, the drop is 21.7 mV, over the 21 mV limit; the register
       files also stand 4.2 and 6.6 um of M7 from their nearest feed points,
       against 1.17 um before.
     - medium
     - The plan gives the bound and the measured figure. The pitch was kept
       for the first layout and the IR check of sign-off judged it: 16.5 mV
       on VDD (2.35%) and 15.4 mV on VSS (2.19%), at the lower register file.
     - Sign-off's IR check on the build's feed points (run S11).
   * - 25
     - The fill FIFO is left to the placer, and half of its entries stood
       in the rows west of the banks, about 180 um from the ``ref_`` pins, so
       one branch of the ``ref_`` bus crosses the block twice.
     - medium
     - No region: bounding the FIFO to the rows under the ``ref_`` pins
       cost 57 ps of setup at placement and gave overflow, because the
       placer then closed those rows to the SAD columns. The placement
       density of 0.76, chosen for the clock tree, brought all 516 entry
       cells to the rows under the ``ref_`` pins. The plan says where the
       FIFO stands.
     - Runs C02 and C03; the FIFO's cells in the final DEF; the port slack
       of sign-off (runs S11, R05).
   * - 26
     - The plan gave about 11,000 um2 of rows to the south regions; they
       hold 9,357 um2 (the whole block has 10,802.5 um2).
     - medium
     - Corrected in the plan, by region.
     - Read.
   * - 27
     - The read buses pinch at the mouths of the pin channels, not at the
       inner corner: the tightest spot of global routing is the south-west
       corner of the eastern channel's mouth, at 108%.
     - low
     - The plan names the pinch and counts its tracks (about 550 after the
       router's derating, for about 400 wires).
     - Global-route congestion at placement and routing; detailed routing
       without violations (runs C01, C03).
   * - 28
     - 38 of the 67 ``fin_`` pins stand under the motion memories, up to
       46 um from their input buffers.
     - low
     - No change, since the pin order is kept. The plan says so; the 395 ps
       share is not at risk.
     - The port slack of sign-off (``fin_``).
   * - 29
     - The bank channels' short rows contradict the rule that rows under
       14 um get no tap, and the rows west of the western bank clear 14 um
       by 0.31 to 0.42 um.
     - low
     - The plan states the rule as the flow applies it: the tap step drops
       row pieces under 14 um, and the macro script makes the channel rows
       with a tap at each end.
     - The floorplan check's utilization and the placed layout's pictures.
   * - 30
     - Small figures were wrong (17.82 um, not 18.2; 14.418 and 14.310 um,
       not 14.36; about 51 um of west pins, not 40), and the notch's share of
       the smaller rectangle (42.9% and 48.0%) was not stated.
     - low
     - Corrected; the plan states the notch's shares.
     - Read.
   * - 31
     - The IR limit's reference voltage and the chip's share of the limit
       are not stated.
     - low
     - The plan states both: 3% of 0.7 V from the feed points on the M7
       pins, with the chip's M8 and M9 drop on top.
     - Read.

Review of release 1.3
---------------------

Two findings on release 1.3 concern the low-power build.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 32
     - Run L04 said that layout merged 108 of the 4,912 isolation gates
       into the cells behind them, without saying which step, which gates,
       or whether the idle columns stayed still.
     - medium
     - Timing repair rebuilt them into the logic behind them: 77 at
       placement (the merge rate's two low bits in every rate unit, one
       vertical-bin bit in one, 35 current-row and 9 reference-row gates in
       all 16 columns) and 31
       after the clock tree (19 current-row and 12 reference-row gates, in
       13 columns). A rebuilt cell takes the enable as one of its inputs, so
       it holds its output while the enable is low, as the gate did, and R04's
       power runs found no switching logic cell in any idle column. The
       low-power and compact builds now mark every isolation gate at
       placement, so that no step resizes, removes or rebuilds it.
     - ``make lp-isolation-check`` and ``make compact-isolation-check``
       (all 4,912 gates as synthesized), each with its negative case; the
       low-power build's new layout signed off as run S10.
   * - 33
     - The low-power build's SLVT share rose from 9.11% to 15.27% with no
       paths shown.
     - low
     - The worst setup paths by class on each signed-off layout are given
       beside release 1.1's: the paths from the shared registers and from a
       column's first drain flop (the isolation enable) pass an isolation
       gate ahead of the adder tree, and repair took the tree to SLVT.
     - ``make lp-path-classes-final`` and ``make compact-path-classes-final``
       (runs R04, S10, S11).

Review of the isolation revisions
---------------------------------

The plan of the isolation revisions (specification, section Isolation
revisions) was reviewed against the requirements and that section alone, by a
reviewer who had no part in it, before the first ECO layout was built. The
reviewer traced the term registers' cones and the scan chains in R05's routed
netlists of 1.1 and the grade, timed them with sign-off's parasitics, and
tried the plan's edit on both databases in memory: gates, enable copies and
copies of the shared cells, placed at the centre of their pins, legalised
with every placed cell locked, and repaired with only new cells sized. Wires
were estimated from placement, so the trial's slacks are optimistic against
detailed routing. Detailed routing, DRC, IR drop and the equivalence checks
were reasoned about, not run. The review ended before the first ECO layout
(run I01) was built, and the answers below came with runs I01 to I03.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 34
     - Setup misses at SS. The enable's registers are no earlier than the
       terms (``row_valid`` QN at 425.5 ps, the ``drain`` flops' QN at
       about 402 ps, the terms' QN at 376 to 398 ps), and one copied AO21
       driving 51 gates brought the enable to the gates at about 517 ps
       after repair. The trial ended at -33.8 ps in 1.1 (47 ends) and
       -71.4 ps in the grade (151 ends), all in the rate units.
     - high
     - The enable's own cells are copied per column straight from the
       registers, and its last gate four times, each driving a quarter of
       the gates. New cells are sized and buffered, and then every cell on a
       path that still misses the margin is taken one threshold step faster
       (RVT to LVT to SLVT), which keeps its footprint, place and wires.
     - Runs I01 to I03 at placement and global route; the routed layouts'
       timing; sign-off's setup at SS.
   * - 35
     - Scan inputs hang on shared cells inside the terms' cones
       (``rebuffer1725`` to ``column0_mvd1_x[12]/SI`` in 1.1,
       ``_052642_`` to ``column0_mvd0_x[14]/SI`` in the grade, and more).
       An original kept for its lowest column would put its chain behind
       that column's gate, whose enable shifts with the chains.
     - high
     - A scan input counts as outside the columns, so a cell that feeds one
       keeps the shared terms and every column gets a copy. The edit refuses
       to finish if any scan input lies behind an isolation gate; without
       the rule it finds the four cases of 1.1.
     - The edit's own check; the scan shift through all eight chains of the
       final netlist (own checks).
   * - 36
     - Idle and merge-only power rise instead of falling. The term
       registers sit behind a clock gate that ``row_valid`` opens, so the
       cone draws nothing in the idle window and 0.0017 mW in the merge-only
       window, while the new cells' leakage is 0.0097 mW at TT with the
       originals' masters and 0.027 mW after the trial's repair.
     - high
     - Copies are made as the RVT twins of their masters, and the threshold
       steps of finding 34 are taken only where a path misses. The stage
       then pays the leakage back: cells outside the clock tree, registers
       included, whose pins keep at least 40 ps of setup slack are taken one
       threshold step slower, most slack first, until the standard cells
       leak 0.015 mW less than the start at the typical corner; a path that
       then misses has its cells taken back. The power script bounds idle
       and merge-only power by the start's figures.
     - Sign-off's power runs of the three windows on each revision, judged
       by the power script with the start's figures as bounds.
   * - 37
     - The clock gate's enable is driven by a cone of five cells (an AO21 of
       an inverted ``column_enable``, ``row_valid`` through an inverter and
       two buffers, and an inverted AND3 of the ``drain`` flops), not by one
       cell.
     - medium
     - The copy takes the whole cone that serves one column, passes over
       buffers, and taps ``row_valid`` at its inverter, the first cell that
       several columns share, so it computes the same function from the
       same nets.
     - The equivalence of the edited synthesized netlist with the start's
       (clock gates as enables); sign-off's ``equiv`` and ``rtl``.
   * - 38
     - About 200 new cells a column aim at the same spots; 2,094 of 3,199
       moved more than 3 um in legalisation, at most 22 um.
     - medium
     - Cells are legalised within 30 um across and 10 um up or down, the
       legaliser reports what it moved far, and repair runs after
       legalising, on the wires of the final places.
     - The stage's legalisation report and its timing after repair (runs
       I01 to I03).
   * - 39
     - Repair removed 153 to 187 buffers in the trial; only dont_touch on
       every start cell kept them. Repair once rebuilt 108 isolation gates
       of the low-power build into the logic behind them.
     - medium
     - Every start cell is held in place and size through repair; the
       stage fails if a placed cell moved, was removed, or changed other
       than by a threshold step of the same footprint, and if any of the
       isolation gates does not stand as a kit AND gate under its name.
     - The stage's own checks; sign-off's ``frozen`` (cells removed 0).
   * - 40
     - Hold at FF on the new paths: the worst through a new gate is +53.4 ps
       in 1.1 and +62.1 ps in the grade, so no end fell below +10 ps.
     - low
     - Release 1.1's hold ECO runs on the revision's routed database after
       the isolation stage, on the router's extraction.
     - Sign-off's hold at FF in both modes.
   * - 41
     - An idle column's enable stays low: ``column_enable`` loads 16'h0001 in
       merge-only mode, ``row_valid`` is low at idle, and ``drain`` empties.
       When the search ends, ``drain`` keeps a column open for up to three
       cycles while new terms arrive.
     - low
     - None needed; one toggle a switch.
     - The power breakdowns of the merge-only and idle windows.
   * - 42
     - The equivalence argument holds in functional mode. The gates sit on
       the registers' QN, so an idle column sees all ones where the patched
       RTL gives zeros; ``equiv`` cannot see this.
     - low
     - The plan says so; the registers' values are the same, and the idle
       value is constant either way.
     - The proof of the patched RTL against the frozen RTL; sign-off's
       ``equiv`` and ``rtl``; the four-state check.
   * - 43
     - Tie cells named ``vertical_bins0_q[0]$_DFF_P__6629`` and
       ``vertical_bins1_q[0]$_DFF_P__6646`` match a search by name; those two
       bits are constant, so their 32 gates save nothing.
     - low
     - The search takes registers alone, and finds the 51 term registers.
       The 32 gates stay, as in the patched RTL.
     - The edit's counts (51 term registers in each netlist).
   * - 44
     - The counts are off: 463 shared cells and 2,303 copies in 1.1, 477 and
       2,577 in the grade; about 3,900 new cells after repair, not 3,300.
     - low
     - The plan gives the edit's counts of each netlist, and the run
       records the cells added by step.
     - The edit's counts; the run records.
   * - 45
     - SLVT stays at 11.3% and 13.9% in the trial, global routing had no
       overflow, and the added power is small against the IR margin. The
       plan has no antenna step.
     - low
     - The stage checks antennas after detailed routing; the kit's LEF states
       no antenna rules, so the check finds none and nothing is repaired.
     - Sign-off's ``drc``; the Vt share check.

Review of release 1.5
---------------------

Four findings on release 1.5 concern what a chip team receives and how the
project is run. The other weaknesses that 1.5 listed stay as they were,
because release 1.6 changes no layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 46
     - The handed-off SPEF reads the revisions' hold at FF 1.4 to 2.4 ps
       better than sign-off, and the Liberty models rest on it.
     - high
     - Each product's SPEF is extracted as sign-off extracts it, and the
       models are written on it. The standalone constraints name the
       reference registers where setup and hold bind.
     - ``make iso-views`` and the other products' views, with the comparison
       against the release run's slacks and its negative case (runs V01 and
       R07).
   * - 47
     - The 8-cycle bound is checked on the netlists for searched blocks
       only.
     - medium
     - The probed bench runs on each product's final netlist through a top
       that takes the read request and the operands from the netlist's own
       cells, with searched, skipped and merge-only blocks in one run.
     - ``make netlist-bounds`` and each product's sign-off target, with the
       negative cases (runs N01 and R07).
   * - 48
     - The README is not short, and its picture shows a product that is no
       longer ordered.
     - low
     - The README keeps the summary, the status and a targets table of the
       four products; the detail is in the release and integration notes.
       The picture shows the 1.1 revision with the ECO's cells marked.
     - Run R07 for the picture and figures.
   * - 49
     - CI took more than 20 minutes, with the release run beside it.
     - low
     - CI builds what every part reads once, copies two syntheses that it
       built twice from the same inputs, and runs the rest in three groups
       side by side at pinned thread counts.
     - ``.ci/run`` on a clean clone with an empty HOME, alone on the
       machine: 594 s (run C01).

Review of release 1.6
---------------------

Five findings on release 1.6 concern the hand-off views as a chip team reads
them before it places and routes the block. Release 1.7 changes no layout, so
the other weaknesses that 1.6 listed stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 50
     - The abstract's obstruction on each layer from ``V0`` to ``M7`` covers
       the whole L, so every signal pin on ``M4`` and ``M5`` and every supply
       strap on ``M7`` lies under an obstruction of its own layer. A chip's
       router can refuse such a pin.
     - high
     - The obstruction on a pin's layer is cut back around each pin shape by
       the layer's spacing to wide metal plus half the longest via landing
       (0.095 to 0.099 um). The LEF check expects exactly that.
     - ``views-check-lef`` and its negative case with a pin covered again;
       the routing test of each product's abstract in a test top level, with
       its negative cases (runs A01 and R08).
   * - 51
     - The L is not in the abstract, which gives the bounding box as its
       size, and the notes let the cache's memories abut the notch edge,
       where all 131 ``ref_`` pins sit.
     - medium
     - ``ime_outline.def`` gives the L as a polygonal die area with the pins.
       The notes give a channel of 7.56 um in front of the ``ref_`` pins,
       derived from their count and the horizontal tracks of ``M4`` and
       ``M6``, and say how each kind of tool places memories in the notch.
     - The outline DEF check against the GDS and its negative case; the
       routing test with the kit's memories against the channel, and with
       them over it as a negative case (runs A01 and R08).
   * - 52
     - The IR figure uses 2.43 to 2.54% of the 3% with ideal feeds at the
       assumed M8 pitch, and the chip's share is not stated.
     - medium
     - The notes give each product's share on each rail, what is left to the
       chip, the strap pitch and offsets the shares assume, and the block's
       drop with the straps at twice the pitch (4.1 to 4.8% on ``VDD``).
     - ``make ir-wide-pitch`` (run A01); sign-off's IR check (run R08).
   * - 53
     - The notes allow a flat run 11.7 ps of hold loss, a figure of release
       1.1, where the 1.1 revision has +10.7 ps at FF.
     - medium
     - One allowance for each ordered product, equal to its worst hold at FF
       in both modes, with the clock edge, uncertainty, derates and corner
       that it assumes.
     - Sign-off's hold slacks of runs R07 and R08.
   * - 54
     - The timing models are written from the functional constraints alone,
       so a chip that times scan shift with the block as a model has no arcs,
       and the reset ports' arcs to the ``tready`` outputs are not modelled.
     - medium
     - Shift-mode models at SS and FF are written and read back with the
       functional models' bounds. Both modes' models are written through the
       reset synchronizers' clear, so they hold the arcs from ``rst_n`` to
       the ready outputs, which the read-back compares with the netlist. The
       views notes say why the removal check is not in the models, and give
       the netlist's delays from each reset port to every output.
     - ``views-check`` with the shift models' checks, their negative case,
       and the reset arcs' table (runs A01 and R08).

Review of release 1.7
---------------------

Five findings on release 1.7 concern what a chip team reads in its hand-off
before it takes the block: its share of the chip's IR drop, the feeds it
assumes, the reset assertion, the abstract's access and the hold allowance.
Every weakness that 1.7 listed and these do not answer stays listed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 55
     - The 3% holds for the chip as a whole and the levels' drops add. The
       block takes 2.34 to 2.54% on ``VDD``, which leaves 0.46 to 0.66% (3.2
       to 4.6 mV) to the chip's M8 and M9 grid, its bumps and its package, and
       no chip grid fits that.
     - high
     - The grid revisions add M5 and M6 straps over the two register files by
       a metal-only ECO on each product's final layout, and the block's own
       drop is held to 2.0% by a goal in each configuration (specification,
       section Grid revisions).
     - Runs D01 and D02, and the release run R09.
   * - 56
     - Run A01 put the ``VDD`` straps at twice the pitch at y = 10.8 + k x
       43.2 um, which is not a subset of the assumed 5.4 + k x 21.6 um. The
       register file's nearest feed moved from 2.9 to 19.1 um, so the 4.57%
       measured the offset as much as the pitch, and the pitch rule in the
       integration notes rests on it.
     - medium
     - The feed file's twice-pitch set is now the first of each pair of the
       assumed straps. Each grid revision is run with the straps shifted by
       5.4 and 10.8 um and with either half of the straps removed, and the
       integration notes state the feed rule.
     - Run K01 (``make ir-feeds``).
   * - 57
     - The registers behind ``rst_n_sync`` are reset synchronously, while
       ``rst_n_sync`` falls through the clear as soon as ``rst_n`` falls. In
       the grade revision a chip reset flop balanced with the block's
       registers (about 272 ps of insertion at SS) leaves about -1 ps to the
       models' falling-edge check, and the views notes said that the chip may
       leave that check out.
     - high
     - The interface description and the integration notes state what the
       block does under an asynchronous assertion and give, for each product,
       the window in which the falling edge of ``rst_n`` must arrive after
       the ``clk`` edge at the block's clock pin. The models keep the
       falling-edge checks and carry the earliest side too.
     - ``views-reset-assertion`` with its negative case, on each grid
       revision in run R09.
   * - 58
     - The views notes said that a chip router may end a wire or land a via on
       a pin, but the abstract blocks every cut layer over the L, so a pin is
       reached only along its own layer from outside. The routing test reached
       every pin of the 1.6 abstract too.
     - medium
     - The openings' clearance is derived from access along the pin's own
       layer (0.072 um on M4, M5 and M7). The test top level places the
       stand-ins at the channel's edge, shows each ``ref_`` net through the
       channel, and refuses wires that crowd the obstruction, which the 1.6
       abstract fails.
     - ``views-route``, ``views-route-covered`` and ``views-route-negative``
       (runs A02 and R09).
   * - 59
     - The integration notes said that each hold allowance covers the 4 to 6
       ps by which flat timing reads hold inside a block worse than the block
       alone, and no run of this project measured that.
     - low
     - The sentence is removed. Each product's allowance is stated once, as
       the hold slack at FF of its own sign-off, which is all that a flat run
       of the chip may take from the block.
     - Release run R09.

Review of the grid revisions
----------------------------

The plan of the grid revisions (specification, section Grid revisions) was
reviewed against the requirements and the plan alone, by a reviewer who had no
part in it. The review ran while the first ECO layouts were being built and
signed off with the grid of run D01, not before the ECO script was written.
Its findings were answered before the release run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 60
     - The new M5 pitch of 2.16 um does not divide the block's 5.4 um. Over an
       8.36 um file each net has four slots, and a block strap that merges
       with one new strap puts the other net's block strap on a new slot, a
       short, or the count of three new straps a net cannot hold.
     - high
     - The grid generator leaves out a slot that would overlap or crowd a
       strap of the other net, and merges one that falls on a strap of its
       own net. The plan now gives the slots and the straps that result, three
       new a net on every file of the four products, counted from the DEF.
     - Sign-off's DRC, LVS and grid checks on each grid revision (run D02).
   * - 61
     - The ``VSS`` drop of the chosen grid, 7.15 mV, is below the 7.96 mV M7
       share of release 1.7's split, although no M7 is added, so the split or
       the trial is wrong, and the margin of each rail is not shown.
     - medium
     - The split is of each layout's own map, and the M7 share falls with the
       straps because the file's current reaches its M7 straps at more nodes.
       The split is given again for each grid revision, with its margin to
       14.0 mV on each rail.
     - Run D02.
   * - 62
     - The stage has no timing analysis and cannot repair timing, since no
       cell may change. The products' hold is +10.7 to +13.7 ps against a goal
       of +10 ps, so a rerouted clock or data net can fail a goal.
     - high
     - Sign-off judges setup and hold of each grid revision with the
       products' goals. A miss would be met by moving or cutting the strap
       over the path, never by touching cells.
     - Goals of each grid configuration (runs D02 and R09).
   * - 63
     - With offsets from each file's lower-left corner, the first M5 slot lies
       0.24 um from the west edge, which is the pin edge of the file that
       faces the channel from the east.
     - medium
     - That slot falls on the block's ``VDD`` strap and is left out. The
       nearest new strap is 1.32 um from that file's pins and 0.42 um from
       the pins of the files that face east. The plan gives both.
     - DEF of each grid revision; routing check and DRC (run D02).
   * - 64
     - The grid of run D01 failed to route with the same M6 straps, so the
       chosen grid is not shown to route, and the repair rounds have no limit.
     - medium
     - The chosen grid routed with no marker on all four products. The stage
       runs at most five rounds and stops with an error if markers remain.
     - Run D02 and each release run.
   * - 65
     - The M7 share of 8.5 to 8.9 mV is 60% of the 14 mV bar, so the 2.0%
       holds only with the chip's straps every 21.6 um. At 27 um, with the M7
       drop growing as the square of the pitch, it reads about 14.7 mV.
     - low
     - The integration notes state the feed rule that a chip must keep, with
       the drop when it is not kept.
     - Run K01.
   * - 66
     - The compact rows name the left register file, but the compact build's
       files are the lower and the upper one, and its power grid section still
       gives the whole 3% to the block.
     - low
     - Both corrected.
     - The specification, sections Grid revisions and Compact build.

Review of the reset-crossing revisions
--------------------------------------

The plan of the reset revisions (specification, sections Resets and
Reset-crossing revisions, and the interface description's sections on the
ring and the resets) was reviewed against the requirements and the plan alone,
by a reviewer who had no part in it. The review ran after the first patch had
been written and laid out, and before the release run. Finding 67 changed the
RTL, and the reset testbench then found that a kept copy left the engine idle,
which the plan's fix (a copy taken again after the reset) also answers.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 67
     - The core copies and raises its acknowledge about two ``clk`` cycles
       after the request reaches it, but the pending flag is registered a
       ``cfg_clk`` cycle after the request. A long core reset that falls
       between the copy and the pending flag's arrival clears the copy while
       the ring side goes on to end the handshake as answered.
     - medium
     - The reset clears nothing while the synchronized request or the
       synchronized pending flag is high.
     - Reset testbench, run ``core_reset_commit`` (one-cycle resets at every
       offset of the handshake) and ``core_reset_picture`` (resets of 40
       cycles).
   * - 68
     - A core reset longer than about one ``cfg_clk`` cycle that falls after
       the core has dropped its acknowledge, before the ring side has seen it
       fall, still clears the copy, against the statement that a commit
       pending at the reset is answered.
     - medium
     - The answered flag, which holds through a reset, blocks the clear, and
       the configuration side's synchronized reset, carried in the request's
       synchronizer, clears it at power-up (second patch of ``eco/reset``,
       release 1.10; the layouts of release 1.9 keep the fault).
     - Reset testbench, run ``core_reset_long_tail``, which fails on the
       first patch alone (``make reset-bench-mend-negative``).
   * - 69
     - A ring node reset alone while a packet passes it lets the bytes that
       left before the fall reach the next node without the rest, and a next
       node that is not reset frames the following packets wrongly.
     - high
     - None in the node: a node cannot end a packet without passing bytes in
       reset, and framing by gaps breaks packets with gaps between their
       bytes, which the ring tolerates. The integration notes ask for one
       ``cfg_rst_n`` for every node of a ring, with which no fragment
       reaches a node out of reset.
     - Reset testbench, run ``cfg_reset_cut`` (all nodes reset together).
   * - 70
     - At power-up, and with both resets together, the clear waits for the
       request and the pending flag to reach the core, so a short ``rst_n``
       leaves the acknowledge and the configured flag at their power-up
       values.
     - medium
     - The plan asks for ``rst_n`` to stay low for at least 16 ``clk``
       cycles after ``cfg_rst_n`` falls at power-up, and says what a shorter
       joint reset keeps.
     - Four-state simulation of each patched RTL (``make xcheck`` on the
       reset copies): no control output unknown after reset.
   * - 71
     - The documents do not say whether the new synchronizer stages are
       reset; if they were, a held acknowledge would be dropped after a short
       reset.
     - medium
     - The plan states that the synchronizers have no reset.
     - Reset testbench, run ``core_reset_picture``.
   * - 72
     - The interface description's section Reset assertion says that every
       register behind ``rst_n`` takes its reset value at E1 and that
       ``cfg_rst_n`` reaches 9 registers, which the revision changes.
     - low
     - The section gives the reset revisions' figures from their views.
     - Views of each reset revision (``views-reset-assertion``).
   * - 73
     - A kept copy leaves open whether the next picture starts on it and
       whether a picture in progress goes on.
     - medium
     - A core reset always ends the picture; a kept copy is taken again in
       the first cycle after the reset, which starts the picture on the
       active set as the answer loaded it, and a request not yet answered is
       answered after the reset. Only an answer loads the active set, and no
       request is answered in the cycle that takes the kept copy again (third
       patch of ``eco/reset``, release 1.10).
     - Reset testbench, runs ``core_reset_commit`` and
       ``core_reset_picture``, in which each picture must run without a new
       commit, and ``core_reset_kept_copy``, which fails on the first two
       patches (``make reset-bench-kept-copy-negative``).
   * - 74
     - A ring master that releases ``cfg_rst_n`` asynchronously can see the
       header at the first edge after the rise dropped, since the one-stage
       synchronizer may release an edge late.
     - low
     - The interface description asks for ``cfg_rst_n`` to be released from
       a register on ``cfg_clk`` for a header at the first edge, and says that
       an asynchronous release can drop that packet.
     - Reset testbench, run ``cfg_reset_cut``, header at the first edge
       after the rise.
   * - 75
     - The new registers are on no scan chain, and the ring node's packet
       life gates every ring byte, so scan cannot control that logic.
     - medium
     - The netlist edit of release 1.10 makes every new register but
       ``live`` a scan flop on a chain; the test mode bypass keeps ``live``
       high, so the rest of the node stays testable. In release 1.9 the new
       registers are on no chain.
     - Scan shift simulation of each reset revision (own checks).
   * - 76
     - A held acknowledge keeps the ring side pending for the whole core
       reset, so a driver that reprograms during it has every shadow write
       refused and its ``COMMIT`` ignored.
     - low
     - Stated in the interface description's table of requests that meet,
       with the case in which the ring side ends the handshake during the
       reset: shadow writes are then taken and reach no picture before a new
       commit is answered.
     - Reset testbench, runs ``core_reset_picture`` and
       ``core_reset_kept_copy``.
