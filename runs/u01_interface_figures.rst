U01: figures at the ports, measured for the interface description
===================================================================

The interface description and the specification left some figures at the
ports open, or stated them wrongly. These runs measured them on the frozen RTL
of ``rtl/`` with the simulator: the 12 runs of ``design.json`` and 22 directed
runs, all ending in BENCH PASS, on a copy of the main testbench with an event
logger and six directed tests added. The copy and its scripts were kept
outside the repository; a script read the logs, checked each figure below
against every event, and refused logs with one ring byte an edge late and one
result a cycle late. Edges are rising edges of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - figure
     - measured
     - documents before
   * - status age
     - the reply's data byte, launched at ``cfg_clk`` edge E, carries what the first synchronizer flop sampled at E - 2 (256 reads); ``BLOCKS`` one ``clk`` cycle more
     - "a few core cycles old"
   * - block counter at a core reset
     - Gray 0x1FF (count 341) to 0x000 in one edge, nine bits at once
     - not stated
   * - searched block
     - offered 2,064 + 16 x S cycles after the write-back's handshake (S = 0 to 5, 199 blocks): first read 6 cycles after it, 16 x S + 2,048 of reads, offer 11 after the last read; steady interval 2,145 with S = 5
     - "about 2,152 cycles": 8 + 80 + 2,048 + 15
   * - ring latency
     - a byte sampled at edge n is sampled by the next node at n + 2 (25,533 bytes)
     - "two cycles after it arrives"
   * - ``fin_tready``
     - high from the edge after the result's handshake to the write-back's handshake (2,058 blocks)
     - "while a write-back is owed"
   * - ready outputs after a core reset
     - ``cur_tready`` high after the second edge, ``ref_tready`` after the third
     - not stated
   * - skip and merge-only results
     - merge-only: 12 after the last merge read; skip in search mode: 20; a held result no earlier than 3 after the last ``ref_`` beat of the next block's window (plus one a queued beat) or 12 after its last collocated entry (1,674 held results)
     - not stated
   * - ``BLOCKS``
     - two packets; LO 0xFF before result 256 and HI 0x01 after it read 511 for a count of 256
     - not stated
   * - ``STATUS`` bit 3
     - set only by a shadow write refused while a commit is pending, not by a write to a read-only or unused register
     - not stated
   * - ``REFS``
     - indices above bits 3:2 (0x01, 0x03, 0x06, 0x0B) run and match the model
     - not stated
   * - first block of a picture
     - first read 4 cycles after the current rows, 16 after the collocated entry; the reference beat's term is never the latest
     - not stated

The documents now give these figures. The row start was measured at 2,884
cycles with S = 4, against "about 2,920" in the specification, which was left
as it is. Not measured: a fill FIFO three beats deep ahead of the window's last
beat, a row start with S = 5, and the figures under Verilator.
