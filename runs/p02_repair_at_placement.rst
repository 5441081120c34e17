P02: setup repair at placement
==============================

``repair_timing -setup`` after the port buffers and design repair, before
legalization. It resized 14,020 instances, 11,061 of them to another Vt, and
swapped pins on 34, in about 5 seconds.

============================  ========  ========
figure                        P01       P02
============================  ========  ========
setup WNS (ps)                -54.3     +18.3
setup TNS (ps)                -472.8    0
hold WNS (ps)                 6.8       17.8
standard-cell area (um2)      7,646.2   7,700.1
utilization over the L        55.8%     56.0%
SLVT share of cells           -         14.3%
flops gated, synthesized      95.9%     95.9%
============================  ========  ========

The placed design meets 941 ps at SS with scan flops, clock gates, 5% derates
and 28 ps uncertainty, with ideal clocks. The clock tree, its skew and the
routed parasitics are not in these figures.
