Q03: the kept copy's active set, and the reset layouts brought to sign-off
==========================================================================

With both patches of ``eco/reset`` a core reset that keeps a copy took it
again after the reset from the shadow registers (``copy`` enabled the active
set's clock gate whether it came from an answer or from the restart flag).
Once the ring side has ended the handshake during such a reset, shadow writes
are taken, and the copy taken again loaded them: the picture after the reset
was scored with a lambda written inside the reset. A ``COMMIT`` written there
also raised a request that the core answered in the very cycle that took the
kept copy again, so that its shadow set replaced the kept one before its
picture ran. The netlist edit of commit 392866a still stopped at -35.8 ps of
setup in the compact build's hold stage, and left the 1.1 revision's idle cell
power above its start's.

RTL
---

The third patch of ``eco/reset`` (commit b499e25) enables the active set's
clock gate with the answer only, and holds the answer off while the restart
flag is set. The picture that the restart starts raises ``picture_active`` a
cycle later, which holds the answer off until the picture has ended.

Reset bench, run ``core_reset_kept_copy`` (six steps: falls 0.32, 0.70 and
1.08 ns before the sixth ``cfg_clk`` edge, 153 ``clk`` cycles or 144 ns; the
first ``COMMIT`` read of 0 left the node 20.3 to 21.1 ns into the reset, and
the writes of ``LAMBDA`` were taken 90 to 106 ns into it, the ``COMMIT`` of the
last three steps at 120 ns):

=======================================  =============================================
RTL                                      ``core_reset_kept_copy``
=======================================  =============================================
release 1.8                              fail (the reset clears the commit)
first two patches                        fail: at all six steps the result differs
                                         from the committed configuration's
                                         (``make reset-bench-kept-copy-negative``)
third patch without the answer's hold    fail at the three steps with a ``COMMIT``
                                         in the reset, result differs (a probe, run
                                         by hand on a copy of the patched RTL with
                                         ``&& !restart`` taken out of the answer;
                                         not in the tree)
all three patches, isolation, low-power  pass: ``STATUS`` 03, or 07 with the new
                                         commit pending, one result equal to the
                                         committed configuration's; the new commit
                                         answered after the picture
=======================================  =============================================

The other five runs pass on both patched RTLs (``make reset-bench``) and fail
on 1.8 (``make reset-bench-negative``).

Netlist edit and layouts
------------------------

The layouts below were built from the grid revisions of the working build,
the 1.1 revision's with ``THREADS=8`` and the compact and low-power builds'
of item 4 with ``THREADS=7``; figures are the hold stage's (router's
extraction) and, for power, ``make iso-reset-power-ratios``.

1. Commit 130f9bb: the active set's clock gate reads the answer, whose gate
   takes a fifth input (the restart flag low), and the restart flag takes the
   acknowledge's clock leaf and place. The compact build's worst func setup
   went from -35.8 to +28.8 ps. The 1.1 revision's idle cell power was 1.9162
   mW against the start's 1.9050 mW (merge-only 2.2047 against 2.1954 mW).
   The leakage recovery reached only 0.0042 mW of its target, now 0.026 mW.
2. The cause of most of the excess was the clock wire: the new registers had
   been placed at their data neighbours, among them the scan enable's leaf
   nets, and the request synchronizer's clock leaf in the 1.1 revision grew
   from 15.4 to 134.0 um, the first stages sitting 50 to 90 um from its
   buffer. Each new register now goes to the centre of the registers on its
   clock leaf: idle 1.9073 mW, merge-only 2.1959 mW, and no scan input needed
   a hold delay cell in any of the four layouts. The nine registers cost about
   0.0084 mW at idle in sign-off's instance table, six of them on the core
   clock at 1.28 uW each.
3. Rounds of 100 cells at 18 ps of guard recovered 0.0013 mW, and rounds of
   200 at 20 ps that went on until three in a row gained nothing 0.0038 mW:
   both less than the 0.0042 mW of rounds of 300 at 25 ps.
4. Commit 883f4fd takes SLVT cells first, each by its slack: in sign-off's
   idle table an SLVT cell leaks 4.2 nW and an LVT one 0.49 nW. The 1.1
   revision recovered 0.0076 mW (1,109 cells): idle 1.9010 mW, merge-only
   2.1899 mW, both below the start's. The compact and low-power builds reach
   the 0.026 mW target with 3,148 and 3,218 cells.

Views
-----

``make compact-reset-views-check`` on the first layout of item 1 failed the
functional model at SS: the hold of ``cfg_rst_n``'s falling edge read 144.5 ps
on the netlist and 40.0 ps on the model. The configuration reset's
synchronized value now reaches the core's request synchronizer, through the
reset synchronizer's clear, and the model wrote that crossing as a hold check
of ``cfg_rst_n`` against ``clk`` (107 ps), where the constraints cut its hold
from ``cfg_clk``. Commit 883f4fd leaves the crossing's gate out of the models'
timing: the same check then read 136.353 against 136.355 ps. The shift model
at SS still fails the read-back of the early delays from ``rst_n`` to the four
ready outputs, 1.22 to 1.30 ps above the netlist's against the bound of 1 ps
(1.04 to 1.07 ps for three of them in R10).
