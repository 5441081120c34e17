R01: release 1.0
================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of commit
2ef0ccc, beside the locked limits, with ``build`` linked to an empty folder and
eight threads. It built the layout from synthesis to GDS, ran the whole
sign-off with the release bars applied, the project's own checks on the final
layout, the three power windows, and wrote and read back every hand-off view.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1820 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    vt_share: PASS, SLVT share 9.23% is at most 32.0%
    gating_share: PASS, 95.53% is at least 92.0%
    scan: every chain shifts its full length
    xcheck: no control output unknown after reset
    power_ratio: PASS, idle at 7.46% of full load is at most 15.0%
    power_ratio: PASS, merge at 8.60% of full load is at most 35.0%
    checks: every own check passed on the final layout
    check_lef: PASS, the LEF matches the GDS outline, pins and supply straps

The layout is the one that S04 judged, rebuilt from the same inputs: every
figure that the record holds came out equal, which the record check confirms.
Clock-pin slews are the router's extraction of the routed block.

=================================  ===================  ===================
figure                             S03 (raster)         R01 (z-order)
=================================  ===================  ===================
setup, func SS                     +41.8 ps             +33.9 ps
setup, shift SS                    +585 ps              +500 ps
hold, FF                           +5.9 ps              +3.1 ps
static IR drop (VDD / VSS)         2.42% / 2.08%        2.43% / 2.11%
power, full window, TT             79.6 mW              79.4 mW
idle / merge-only, cell power      5.97% / 7.10%        7.46% / 8.60%
SLVT share                         12.1%                9.23%
flops behind clock gates           95.9%                95.53%
placed cells                       50,775               51,616
utilization of the L, floorplan    52.13%               52.63%
bank 3 clock-pin slew, TT          62.8 ps              18.7 ps
router markers                     262                  0
block_cycles                       2,148.1              2,148.1
=================================  ===================  ===================

Not run here: ``make views-negative`` and ``make checks-negative``, which CI and
earlier runs made; the probed bench, which CI runs. The antenna check is not
applicable, because the kit has no antenna rules.
