Q01: the reset-crossing patch and its ECO on the grid revisions
================================================================

These runs wrote the patch of ``eco/reset``, its netlist edit and the layout
stages that apply it to the four grid revisions of release 1.8, and found what
the first versions got wrong. Each layout run used the grid revisions that
``make signoff-builds`` had rebuilt in this build folder, three or four
threads a product. The plan is in the specification, section Reset-crossing
revisions.

First edit, timed in its own session
------------------------------------

The first stage ran the netlist edit (35 cells then), placed and routed the
new cells, and then sourced the routing stage's hold repair in the same
session. The timer there reported::

    func_slow setup_slack_ps -59.4
    func_slow hold_slack_ps -96.6
    func_fast hold_slack_ps -79.6
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1477 hold buffers.

and the four ends stayed 96 ps short after the repair. The same layout, read
again in a session of its own and extracted, met hold everywhere (12.56 ps at
FF on the core clock, 18.20 ps on ``cfg_clk``). The edit's session kept a view
of the replaced data pins that a fresh read does not have, so the check moved
to a stage of its own (``flow/reset_hold.tcl``).

In that stage the routing stage's hold repair at a margin of 13 ps changed
3,122 cells and buffered 1,523 ends, although the edit's own registers needed
nothing: the repair took the start's input ends (``u_ring.byte_data`` at
8.8 ps) and scan inputs to the margin. The repair was dropped. The stage now
times each edited register and fails below 12 ps of hold or below zero setup;
in the last layouts the least was 12.54 ps (1.1 revision) to 20.82 ps
(low-power build) on the router's extraction at FF.

Framing after an idle cycle
---------------------------

The first patch also made an idle cycle start a new packet, so that a node
downstream of a reset node would frame again after a cut packet. Sign-off's
bench then failed its ring run::

    packet 7f 01 01 came out as 7e 00 00, expected 7e 01 01

since the main bench forwards and takes packets with gaps between their
bytes. The change was taken out, and the integration notes ask for one
``cfg_rst_n`` for every node of a ring instead.

A kept copy that started nothing
--------------------------------

The reset testbench, written from the specification beside the main bench,
failed on the second patch in two runs::

    one-edge reset, N 9: STATUS reads 02, expected 03
    long reset, N 20: STATUS reads 02, expected 03

A reset that kept the copy left the engine configured but idle, since a
picture starts only on a copy: for offsets 9 to 13 the copy fell inside the
reset, where the sequencer ignores it, and from 14 on it came before the
reset. The core now answers only out of reset, keeps an answered flag until
the pending flag falls, and takes a kept copy again in the first cycle after
the reset. The review of the change (design review, finding 67) added the
synchronized request to the flags that hold the reset's clear. The edit grew
to 46 cells, among them a new driver of the copy's net, found from the active
set's clock gate.

=====================  ==========================  ==========================
run on the RTL of      core_reset_commit, picture  cfg_reset_packet, cut
=====================  ==========================  ==========================
release 1.8            fail, fail                  fail, fail
second patch           fail, fail                  pass, pass
third patch            pass, pass                  pass, pass
=====================  ==========================  ==========================

Power of the new registers
--------------------------

With the first edit the 1.1 isolation revision's idle and merge-only cell
power rose above the start's, which its own checks bound::

    power_ratio: FAIL, idle cell power of 1.9076 mW is not below 1.905 mW
    power_ratio: FAIL, merge cell power of 2.1966 mW is not below 2.1954 mW

The grid revision had 1.9031 and 2.1920 mW (R09), so the registers and gates
cost 0.0045 mW. The hold stage now pays it back in leakage, as the isolation
ECO did: cells with setup slack above a guard take a slower threshold voltage
of the same footprint, and a cell on a path under the 10 ps setup margin goes
back. Leakage at the typical corner, by the timer's default pin states (start
0.04915 mW in the 1.1 revision, 0.06032 mW in the grade's):

=====================  =====================  =====================  =================
guard, round           1.1 revision:          grade revision:        1.1 revision's
                       cells slower, mW       cells slower, mW       idle cell power
=====================  =====================  =====================  =================
40 ps, 1,000 cells     725, 0.04655           985, 0.05711           not run
25 ps, 1,000 cells     803, 0.04605           1,175, 0.05536         1.9062 mW (fails)
15 ps, 1,000 cells     305, 0.04806           469, 0.05902           not run
25 ps, 300 cells       1,077, 0.04504         1,447, 0.05428         1.9047 mW
=====================  =====================  =====================  =================

At 15 ps the rounds took back more cells than they swapped, since a path that
falls under the margin takes back every cell on it, so the rounds are now 300
cells and stop once one gains nothing.

Loads on the reset nets
-----------------------

With the edit's own NAND gate on the buffered ``rst_n`` net and its own AND
gate on the synchronizer's last stage, the 1.1 revision's shift model at SS
gave the early delays from ``rst_n`` to ``col_tready``, ``cur_tready`` and
``fin_tready`` 1.32 to 1.36 ps above the netlist's, where the read-back
allows 1 ps (R09's grid revision had passed). Taking the core reset from the
synchronizer's own bypass gates brought them to 0.84 and 0.85 ps. The grade's
revision builds that bypass of other gates, so the edit adds its own two
there (46 cells against 44). The compact build's model still gives 1.07 and
1.10 ps, as its grid revision's did (1.03 to 1.12 ps in R09).

The first release start
-----------------------

A first start of run R10, from a clean clone of acec206, signed off the 1.1
and the grade's revisions and was then stopped by hand, since both failed::

    FAIL  rtl          5 of 6 items passed
            fail registers: 1 of 10506 registers' next states differ from the RTL: u_motion.col_tready_q
    FAIL  goals        5 of 7 items passed
            fail hold_slack_func_FF_ns: 0.008743 (at least 0.01)

The RTL's copy taken again after a reset did not read ``picture_active``, so
the copy and an active picture were no longer exclusive, and synthesis had
left the copy out of the collocated port's ready, which holds only while they
are. The copy taken again now also needs no picture active, which the reset
has already ended, so nothing changes in operation, and the edit adds one AND
gate for it. The hold miss was at the
ring's input ports (``ring_in_data`` to ``u_ring.byte_data``, 8.7 ps at FF):
the edit had hung its three new ``cfg_clk`` registers on the byte registers'
clock leaf, which then came 2 ps later. They now take the leaves of the
node's position and of the commit state. An earlier start, from 9a652d1, was
stopped after 13 minutes when the edit changed.

Checks on the two other revisions after these fixes then found two more
faults. Sign-off's equivalence check on the low-power and compact builds::

    fail registers: 80 of 6789 registers' next states differ from the synthesised netlist: u_motion.above_step[0], u_motion.accept_done, ...

In those layouts the copy reaches the active set's clock gate through two
inverters, and the inverted net has readers of its own in the collocated
port's logic, which the edit, stopping at the first inverter, left on the old
copy. It now walks back past buffers and inverters and moves every reader of
the gate that forms the copy. Then sign-off's slack check on the compact
build::

    fail setup/func/SS: -0.043536 ns (at least 0), u_cfg_sync.u_request_sync.data_out$_DFF_P_/QN to u_motion.next_index[6]$_DFFE_PP_/D

since the new copy took four levels of RVT gates, the last an x1 inverter
that drove those readers across the block. It is now three levels of LVT
gates with an x4 AND or an x2 NAND last, and the hold stage fails on a
negative worst setup slack in either mode: 10.3 to 28.8 ps in func on the
router's extraction. The edit adds 46 cells (48 in the grade's revision).

What was checked on these layouts
---------------------------------

On all four, in this build folder: sign-off's lock, design, structure,
crossings, frozen, equiv and rtl passed (rtl with 1,242 of 32,649 points on
random cycles, all in ``u_lists``); the main bench passed on the patched RTL;
the reset bench passed on both patched RTLs and failed on release 1.8's; the
four-state simulation found no unknown control output. The views of the
1.1, grade and low-power revisions passed their read-back, and the compact
build's failed as above. The release run is R10.
