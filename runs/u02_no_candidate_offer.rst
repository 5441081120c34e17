U02: result offer of a merge-only block without a candidate
=============================================================

The specification (section Block order and picture flow) said that a
merge-only block that scores no candidate offers its result 5 cycles after it
starts. That start is internal and cannot be placed from the ports, because
the 8-cycle bound counts to a block's first window read and such a block makes
none. The figure now counts from the latest of the events from which the
8-cycle bound counts, as the RTL of commit 4e99321 gives it.

In the RTL the write-back is registered in the cycle after its handshake
(``writeback_valid``), the lists start in that cycle, the sequencer spends two
cycles in its build state and starts the block 4 cycles after the handshake.
The last current row starts it 2 cycles after its handshake, the window's last
beat 2 cycles after (plus one cycle for each beat ahead of it in the fill
FIFO) and the last collocated entry 14 cycles after, so the start lies at most
4 cycles after the latest start event, and only the write-back reaches 4. From
the start a picture's last block offers its result after 5 cycles. Any other
block is held until the next block's lists are ready. That fetch starts with
the block. For a next block in the upper block row the above-row reads of B2,
B1 and B0 end 5 cycles after the start, the neighbours are reported a cycle
later, the list builder's six early phases (the temporal and spatial scaling
products) follow, and ``res_tvalid`` rises 14 cycles after the start. A next
block in the lower block row has no above-row reads and gives 11 cycles, or 12
when a collocated entry accepted in the start cycle delays the centre read by
one cycle. The bound is therefore 4 + 14 = 18 cycles after the latest start
event. The hold's waits for the next block's window and collocated entry can
make the offer later still, as the paragraph already gives them.

The check ran outside the repository. The main testbench ran unchanged with a
second top that reads the bench's own handshake records and, for every result
with the no-candidate flag, takes the cycle of ``res_tvalid`` against each
start event (with its offset), against the write-back and against the hold's
two port terms (next window's last beat + 3, next block's last entry + 12).
Three cases were made with the model: 8 merge-only pictures of 1x4 to 5x5
blocks, 78 blocks, every one without a candidate, with neighbours on another
reference, scaled AMVP neighbours on a four-reference picture, and intra
neighbours and collocated blocks. The case ``mergeonly`` ran with them. There
were 104 runs on 4 threads in 29 s: streams free, every result held 20 to 400
cycles, last rows and entries held back until 1 to 30 cycles after the
write-back before their block (``+late``), the collocated lead, and random
gaps and stalls on every stream with seeds 1 to 40, free and with the lead.
Every run passed and matched the model (9,568 results), and 8,736 offers of
blocks without a candidate were measured::

    offer: nc_grid block 3 (1, 1) picture 0 next upper first 0 latest write-back offer-latest 18 offer-writeback 18 ... start-latest 4 offer-start 14
    offer: nc_scaled block 16 (2, 0) picture 1 next lower first 0 latest write-back offer-latest 16 offer-writeback 16 ... start-latest 4 offer-start 12 ... entry_at_start 1
    offer: nc_grid block 24 (4, 4) picture 0 next last first 0 latest write-back offer-latest 9 offer-writeback 9 ... start-latest 4 offer-start 5

=================================  ==============  ======  ============
case                               latest event    blocks  offer after
                                                           latest event
=================================  ==============  ======  ============
picture's last block               write-back      596     9
picture's last block               current rows    88      3 to 7
picture's last block               reference       148     5 to 8
next block lower                   write-back      2,487   15
next block lower, entry at start   write-back      7       16
next block lower                   current rows    224     9
next block lower                   reference       730     5 to 14
next block lower                   entry           192     9
next block upper                   write-back      144     18
next block upper                   current rows    40      3 to 12
next block upper                   entry           120     3 to 13
held by the next block's port      any             3,960   61 to 1,792
=================================  ==============  ======  ============

The largest offer not set by the hold's port terms is 18 cycles, with the
write-back as the latest event and the next block in the upper block row. No
offer came later than the latest of 18 cycles after the latest start event,
3 cycles after the next window's last beat and 12 cycles after the next
block's last entry. With the bound in the tabulating script lowered to 17, it
reported 144 blocks above the bound. The first block of a picture stays within
the same bound, 13 cycles at most outside the hold, because the collocated
entries that it needs are accepted only after the commit.

The specification's sentence was changed to give the bound of 18 cycles from
the start events, including the hold's wait for the next block's neighbours
and temporal candidate. No RTL, bench or layout changed.

Not checked: the netlists and the RTL of the low-power, compact, isolation and
reset revisions. The repository's bench still does not check the offer of a
block without a candidate, so the figure rests on this run. No run reset the
core in mid-picture. The fill FIFO's extra cycle for a beat ahead of the
window's last beat never made an offer later than 3 cycles after that beat.
