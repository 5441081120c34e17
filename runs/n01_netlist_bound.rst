N01: first window read on the final netlists
============================================

Sign-off's netlist runs date a block's first window read from its result, so
they check the 8-cycle bound of the specification (section Block order and
picture flow) on searched blocks only. Skipped blocks and the blocks of
merge-only pictures were checked on the RTL alone. These runs put the probed
bench on the final netlists of R06's four products (``make netlist-bounds``,
four simulator threads).

The bench's probes name RTL signals, so ``scripts/netlist_probes.py`` writes a
top ``ime`` around each netlist. It passes every port through, so the
write-back handshake is the netlist's own ``fin_`` ports, and takes the window
store's read request from the sequencer's flop
``u_seq.valid_pipe[0]$_DFF_P_`` (inverted ``QN``, as the kit's scan flops
have no ``Q``) and the columns' operands from the netlist's own registers or,
in the low-power and compact builds, from their isolation gates. The bench
checks that each searched block's result comes exactly ``16 S + 2058`` cycles
after the probed read, which dates the flop. With ``QN`` taken uninverted that
check failed on all 12 searched blocks. A second top
(``tb/bound/ime_tb_read_kinds.sv``) names the kind of each checked block.

The run is ``test=standard,cases=skip,mergeonly,fills`` at each product's
period. All four netlists gave the same figures, equal to the probed RTL run
of the same cases:

============  =======  =======  ==========  =========  ==========  ==========  =======
block kind    blocks   no read  write-back  current    reference   collocated  largest
              checked                       rows       column      entry       wait
============  =======  =======  ==========  =========  ==========  ==========  =======
searched      12       0        9           0          3           0           6
skipped       14       0        4           0          10          0           6
merge-only    21       5        10          0          11          0           6
============  =======  =======  ==========  =========  ==========  ==========  =======

::

    [15143.513 ns] first window reads of skip at the probe: 15 checked, 0 no-candidate blocks without a read; latest start term: write-back 6, current rows 0, reference column 9, collocated entry 0
    [15143.513 ns] largest wait at the probe: 6 cycles from the start point (write-back 6, current rows none, reference column 4, collocated entry none by latest term), 6 from the write-back

Each simulation took 9 to 12 seconds, build included. The five merge-only
blocks without a read have no candidate and read nothing on any netlist; the
RTL's assertion alone holds their start to the bound.

With the bench's bound lowered by one cycle, to 7, the run on the 1.1
revision's netlist still passed, since every block read its window 6 cycles
after its start point. The negative case therefore lowers it to 5, in a copy
of the bench, and also has the probes of column 15 read column 0's cells. On
every product it failed at the probe on 9 searched, 4 skipped and 10
merge-only blocks, and the operand check failed on column 15::

    bench: block 1 of skip (1, 0) first read its window 6 cycles after its start point (write-back at cycle 1718) (cycle 1724)
    bench: column 15 is idle, but its operand registers changed (cycle 19699)

Only this one run checks skipped and merge-only blocks on a netlist; the
other runs of the design file check them on the RTL. The synthesized netlists
get no probed run, and the idle-clock monitors of the low-power and compact
builds, which name RTL signals, stay out of these runs.
