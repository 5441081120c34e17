Q02: a commit kept through a long core reset, and the reset ECO's registers on the chains
=========================================================================================

In release 1.9 a core reset that falls after the core has dropped its
acknowledge, before the ring side has seen it fall, keeps the copy only while
the core still sees the ring side's pending flag. The clear
(``rst && !pending_sync && !request_sync``) is evaluated in every reset cycle,
so once the ring side ends the handshake during the reset the next cycle
clears the acknowledge, the configured flag, the answered flag and the
restart flag, although a ``COMMIT`` read at the reset returned 1. The seven
registers that the netlist edit adds were plain flops on no scan chain.

RTL
---

The second patch of ``eco/reset`` (commit 6823528) adds the answered flag to
the clear's terms. The answered flag already holds through a reset, so a copy
that answered the commit still pending is kept however long the reset lasts.
The answered flag has no value at power-up, so the request's synchronizer now
also carries the configuration side's synchronized reset, and a core reset
clears everything while the core sees it.

A first version blocked the clear with the restart flag. That put a third
load and a long wire on the restart flag's output, which starts the compact
revision's path to the copy, and the layout's hold stage reported -41.4 ps
there. The answered flag carries the same decision off that path. It keeps a
copy one ``clk`` cycle longer at the pending flag's fall, inside the window
that the specification's table already gives for a reset just after the
handshake's end.

Reset bench (``make reset-bench``, ``reset-bench-negative``,
``reset-bench-mend-negative``), run ``core_reset_long_tail``: fall 0.32,
0.50, 0.70, 0.90 and 1.08 ns before the sixth ``cfg_clk`` edge after the data
byte, lengths of 35, 41, 47, 53 and 59 ``clk`` cycles, 25 steps. The read
registered at that edge returned 1 at every step, and the next read returned
0 from 20.3 to 21.1 ns into the reset, so the ring side ended the handshake
inside it.

===========================  ==================================================
RTL                          ``core_reset_long_tail``
===========================  ==================================================
release 1.8                  fail: ``STATUS`` 00, no result in 20,000 cycles
first patch alone (1.9)      fail, the same way, at all 25 steps
both patches, isolation      pass: ``STATUS`` 03, one result, one write-back
both patches, low-power      pass
===========================  ==================================================

The other four runs pass on both patched RTLs and fail on 1.8, and the
four-state simulation of both patched RTLs (``make reset-xcheck``) found no
control output unknown after reset.

Netlist edit
------------

Commit 392866a synchronizes the configuration reset in two more stages beside
the request, blocks the clear with the answered flag, and makes the packet's
life, the pending flag and its two stages, the reset's two stages, the
answered and the restart flags scan flops. Each goes on one of the shortest
chains of its domain, in front of a flop on its own clock net where one is,
else in front of the nearest. The one-stage synchronizer of ``cfg_rst_n``
stays off the chains.

The first stitch took each new flop's scan input straight from the previous
flop's output. On the 1.1 revision two new scan inputs then missed hold in
shift at FF (-33.25 and -28.13 ps on the router's extraction), since the new
flops sit on a later clock leaf than the flops in front of them. Delay cells
now go in front of a new scan input until the placement's estimate keeps 18 ps
of hold, and every link starts with a hold delay cell beside the flop that
drives it. Without that cell, the link wire hung on the restart flag's output
and set the compact revision's setup to -51.3 ps.

===================  =============  ==============  ===============  ==============
edit at 392866a      1.1 revision   grade revision  low-power        compact
===================  =============  ==============  ===============  ==============
cells added          68 + 7 delay   not rebuilt     not rebuilt      68 + 15 delay
setup, hold stage    +10.33 ps      -               -                -35.82 ps
===================  =============  ==============  ===============  ==============

The grade and low-power revisions ran the edit only in its version before the
answered flag (+10.33 and +23.64 ps). The compact revision stops in its hold
stage: the restart flag's output (14.0 fF, 204.8 ps) reaches the copy from a
clock leaf 85 ps later than the copy's readers.

On the 1.1 revision the own checks passed on the edited layout: 8 chains,
10,506 of 10,506 scan flops, lengths 1,444 to 1,445 on ``clk`` and 395 on
``cfg_clk``, every chain shifting its full length, SLVT 8.02%, 95.45% of
flops gated, no unknown control output after reset. Its power bounds fail::

    power_ratio: PASS, idle at 7.58% of full load is at most 15.0%
    power_ratio: PASS, merge at 8.72% of full load is at most 35.0%
    power_ratio: FAIL, idle cell power of 1.9170 mW is not below 1.905 mW
    power_ratio: FAIL, merge cell power of 2.2056 mW is not below 2.1954 mW

Full-load cell power was 25.28 mW. Against R10 (1.9042 mW idle) the two new
synchronizer stages, the scan flops and the delay cells cost 0.0128 mW in the
idle window, which the leakage recovery (0.04504 mW left, as in R10) does not
pay back. The first stitch, with longer link wires, gave 1.9246 mW.

Not run
-------

Sign-off was not run on any layout of the new edit, so no product carries the
mend. The compact revision's setup, the power bounds of the 1.1 and grade
revisions with the new registers, and the views were not reached.

CI (C07): ``.ci/run`` on a clean clone of 392866a, empty HOME, passed in
502 s, with the 1.1 revision's checks running beside it.
