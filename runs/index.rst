Runs
====

One row for each run that decided something. Timing is at the SS corner; at
placement the clocks are ideal. Overflow is the global router's share of edges
over capacity; area is the standard-cell area in um2 (the memories add
7,490.6 um2). A dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - B01
     - 42853f2 (RTL), aae2a53 (bench)
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b01_first_bench`
   * - X01
     - 42853f2
     - four-state check
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`x01_unknown_last`
   * - P01
     - 972b125
     - placement
     - -54.3
     - -472.8
     - 6.8
     - 0
     - -
     - 7,646.2
     - :doc:`p01_first_placement`
   * - P02
     - 2a9abf2
     - placement
     - +18.3
     - 0
     - 17.8
     - 0
     - -
     - 7,700.1
     - :doc:`p02_repair_at_placement`
   * - M01
     - 42853f2
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m01_first_mutants`
   * - M02
     - 26ab814
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m02_better_tests`
   * - S01
     - 2a9abf2 (RTL), flow as in f5b64b3
     - sign-off
     - +25.5
     - -
     - 5.6
     - 0
     - 0
     - 8,052.8
     - :doc:`s01_first_full_pass`
   * - S02
     - 5b8ebc5 (RTL), flow as in f5b64b3
     - sign-off, slack only
     - +38.3
     - 0
     - 6.1
     - 0
     - 0
     - -
     - :doc:`s02_reset_bypass_and_modes`
   * - S03
     - 4cbca42
     - sign-off, SIGNOFF PASS
     - +41.8
     - 0
     - 5.9
     - 0
     - 0
     - 7,998.3
     - :doc:`s03_signoff_pass`
   * - F01
     - 5b8ebc5 (RTL), flow as in f6e754e
     - GDS; sign-off slack, electrical, routing, clocks
     - +35.0
     - 0
     - 6.4
     - 0
     - 0
     - -
     - :doc:`f01_bank_clock_and_notch_pins`
   * - B02
     - 187a17d
     - bench, 12 of 12
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b02_z_order_bench`
   * - M03
     - 187a17d
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m03_z_order_mutants`
   * - P03
     - 09e57a1 (RTL), flow as in 5ad521c
     - GDS; sign-off slack, electrical, clocks, routing
     - +33.9
     - 0
     - 3.1
     - 0
     - 0
     - -
     - :doc:`p03_z_order_layout`
   * - S04
     - f53f65b
     - sign-off, SIGNOFF PASS
     - +33.9
     - 0
     - 3.1
     - 0
     - 0
     - 8,153.1
     - :doc:`s04_z_order_signoff`
   * - R01
     - 2ef0ccc (release 1.0)
     - release: sign-off with the release bars, own checks, views
     - +33.9
     - 0
     - 3.1
     - 0
     - 0
     - 8,153.1
     - :doc:`r01_release`
   * - E01
     - e957a82 (1.0 rebuilt), ECO in work
     - hold ECO stopped on its guard: 1,361 cells of 1.0 resized
     - -
     - -
     - 3.1
     - -
     - -
     - -
     - :doc:`e01_hold_eco`
   * - E02
     - e957a82 (1.0 rebuilt), ECO in work
     - hold ECO at a 12 ps aim; sign-off slack, frozen
     - +33.9
     - 0
     - 10.8
     - -
     - -
     - -
     - :doc:`e01_hold_eco`
   * - E03
     - ab6831c
     - hold ECO at a 13 ps aim; sign-off slack, frozen, electrical failed
     - +33.9
     - 0
     - 11.7
     - -
     - -
     - -
     - :doc:`e01_hold_eco`
   * - E04
     - 8fddbe5
     - hold ECO with new cells sized; sign-off slack, frozen, electrical
     - +33.9
     - 0
     - 11.7
     - -
     - 0
     - 8,190.5
     - :doc:`e01_hold_eco`
   * - S05
     - 84e12a9
     - sign-off of 1.1 with --record, SIGNOFF PASS
     - +33.9
     - 0
     - 11.7
     - -
     - 0
     - 8,190.5
     - :doc:`s05_hold_eco_signoff`
   * - R02
     - 94d31d2 (release 1.1)
     - release: sign-off of 1.1 with the release bars, own checks, views
     - +33.9
     - 0
     - 11.7
     - -
     - 0
     - 8,190.5
     - :doc:`r02_release`
   * - S06
     - 892ab9d (layout of 2ef0ccc)
     - sign-off of 1.0 with make signoff-1.0, SIGNOFF PASS
     - +33.9
     - 0
     - 3.1
     - 0
     - 0
     - 8,153.1
     - :doc:`s06_release_1_0_again`
   * - G01
     - 5facf19 (grade settings without the hold margin)
     - 1.125 GHz grade: synthesis and placement at 889 ps, 50 worst paths by class; then through global routing
     - +3.6
     - 0
     - 19.7
     - 0
     - -
     - 7,884.4
     - :doc:`g01_fast_grade`
   * - G02
     - 5facf19
     - grade: hold repair after detailed routing; sign-off slack, electrical and frozen (frozen fails on pins)
     - +31.7 (router)
     - 0
     - 14.2 (router)
     - -
     - 0
     - -
     - :doc:`g01_fast_grade`
   * - G03
     - 9a97ea3
     - grade: pins of 1.0; routing with hold repair, ECO adds nothing
     - +18.3 (router)
     - 0
     - 14.1 (router)
     - -
     - 0
     - -
     - :doc:`g01_fast_grade`
   * - S07
     - bd687e7 (layout of 9a97ea3)
     - sign-off of the grade with --record, SIGNOFF PASS
     - +23.9
     - 0
     - 12.7
     - -
     - 0
     - 8,392.5
     - :doc:`g01_fast_grade`
   * - R03
     - 8ca491a (release 1.2)
     - release: sign-off of 1.1 and of the 1.125 GHz grade with the release bars, own checks, views
     - +33.9 (1.1), +23.9 (grade)
     - 0
     - 11.7 (1.1), 12.7 (grade)
     - -
     - 0
     - 8,190.5 (1.1), 8,392.5 (grade)
     - :doc:`r03_release`
   * - L01
     - layout of 8ca491a (R03)
     - power by unit and class of release 1.1 at full load: 25.58 mW of cells, 44% in the columns' operand registers
     - -
     - -
     - -
     - -
     - -
     - 8,190.5
     - :doc:`l01_power_breakdown`
   * - T01
     - layout of 8ca491a (R03)
     - the grade's setup and hold on the handed-off SPEF against sign-off's: the extraction differs
     - +16.9 (views), +23.9 (sign-off)
     - -
     - 14.1 (views), 12.7 (sign-off)
     - -
     - -
     - 8,392.5
     - :doc:`t01_grade_views_and_hold_cells`
   * - T02
     - layout of 8ca491a (R03)
     - the cells that the grade's hold repair on the detailed wires inserted and resized
     - +18.3 (router)
     - -
     - 14.1 (router)
     - -
     - 0
     - 8,392.5
     - :doc:`t01_grade_views_and_hold_cells`
   * - L02
     - first patch, not kept (flow of 7131e25)
     - low-power build, shared operand registers with isolation in the RTL; sign-off's layout checks pass, 18.77 mW
     - +41.5
     - 0
     - 15.4
     - -
     - 0
     - 7,272.3
     - :doc:`l02_shared_operands`
   * - L03
     - d7d14ed
     - isolation gates kept as kit cells, rate terms isolated; 17.72 mW, idle rate units still
     - +32.7
     - 0
     - 15.1
     - -
     - 0
     - 7,458.8
     - :doc:`l02_shared_operands`
   * - S08
     - d7d14ed (layout of L03)
     - sign-off of the low-power build with --record, SIGNOFF PASS
     - +32.7
     - 0
     - 15.1
     - -
     - 0
     - 7,458.8
     - :doc:`l02_shared_operands`
   * - L04
     - 2226728
     - group start isolated too; no logic of an idle column or rate unit switches at gate level; 17.72 mW
     - +38.5
     - 0
     - 14.3
     - -
     - 0
     - 7,330.8
     - :doc:`l02_shared_operands`
   * - S09
     - layout of L04; own checks at f6f14e8
     - sign-off of the low-power build with --record, SIGNOFF PASS; own checks, views, abstract equal to 1.1's
     - +38.5
     - 0
     - 14.3
     - -
     - 0
     - 7,330.8
     - :doc:`l02_shared_operands`
   * - R04
     - 68a7dcf (release 1.3)
     - release: sign-off of 1.1, the 1.125 GHz grade and the low-power build with the release bars, own checks, views
     - +33.9 (1.1), +23.9 (grade), +38.5 (low-power)
     - 0
     - 11.7 (1.1), 12.7 (grade), 14.3 (low-power)
     - -
     - 0
     - 8,190.5 (1.1), 8,392.5 (grade), 7,330.8 (low-power)
     - :doc:`r04_release`
   * - C01
     - not committed: the flow of e39afcf at a target density of 0.62
     - compact build, first layout to sign-off: every check passed but record; cells 18.43 mW at full load, over the 18.25 mW target
     - +32.6
     - 0
     - 13.8
     - 0
     - 0
     - 7,460.0
     - :doc:`c01_compact_build`
   * - C02
     - not committed: C01 with a placement region for the fill FIFO
     - placement; the region closed its rows to the SAD columns, taken out again
     - -50.5
     - -1,872.6
     - 20.0
     - 21 edges
     - -
     - -
     - :doc:`c01_compact_build`
   * - C03
     - not committed: C01 with trial settings
     - clock tree on C01's placement: larger sink clusters, column tiles (not placeable), target densities 0.70 and 0.76; 0.76 kept
     - -1.5 (0.76, placement)
     - -2.4
     - -
     - 0
     - -
     - -
     - :doc:`c01_compact_build`
   * - S10
     - 8ed1b03
     - sign-off of the low-power build with its isolation gates kept, with --record, SIGNOFF PASS; own checks
     - +21.4
     - 0
     - 13.7
     - -
     - 0
     - 7,395.4
     - :doc:`s10_kept_isolation_gates`
   * - S11
     - e39afcf
     - sign-off of the compact build at density 0.76 with --record, SIGNOFF PASS; own checks, views, abstract's pin order equal to 1.1's
     - +35.7
     - 0
     - 12.2
     - -
     - 0
     - 7,364.4
     - :doc:`c01_compact_build`
   * - R05
     - d2691cc (release 1.4)
     - release: sign-off of 1.1, the 1.125 GHz grade, the low-power build and the compact build with the release bars, own checks, views
     - +33.9 (1.1), +23.9 (grade), +21.4 (low-power), +35.7 (compact)
     - 0
     - 11.7 (1.1), 12.7 (grade), 13.7 (low-power), 12.2 (compact)
     - -
     - 0
     - 8,190.5 (1.1), 8,392.5 (grade), 7,395.4 (low-power), 7,364.4 (compact)
     - :doc:`r05_release`
   * - I01
     - e455460 to 4c18672 (working states)
     - isolation ECO judged at placement and global route: the plan as written
     - -109.6 (1.1), -119.4 (grade), estimates
     - -7,596 (1.1)
     - -
     - -
     - -
     - -
     - :doc:`i01_isolation_eco`
   * - I02
     - working state
     - enable cone copied, four last gates, threshold steps on failing paths; judged at placement
     - +10.9 (1.1), -8.5 (grade), estimates
     - 0 (1.1)
     - -
     - -
     - -
     - -
     - :doc:`i01_isolation_eco`
   * - I03
     - working state
     - repair held to RVT, leakage recovery by batches; dropped
     - -111.7 (1.1), estimates
     - -6,460
     - -
     - -
     - -
     - -
     - :doc:`i01_isolation_eco`
   * - I04
     - 75f699f
     - leakage recovery with take-back on every failing path, registers included; routed
     - -22.5 (1.1), -30.3 (grade), extracted
     - -79 (1.1)
     - 10.1 (1.1)
     - -
     - -
     - -
     - :doc:`i01_isolation_eco`
   * - I05
     - 4c18672
     - repair rounds on the extracted wires; first sign-off of the 1.1 revision failed on net names
     - +10.3 (1.1), +5.4 (grade), extracted
     - 0
     - 13.1 (1.1)
     - -
     - 0
     - -
     - :doc:`i01_isolation_eco`
   * - S12
     - 4c18672
     - sign-off of the 1.1 revision with --record (I06), SIGNOFF PASS; idle and merge-only power above the start
     - +21.2
     - 0
     - 10.6
     - -
     - 0
     - 8,469.9
     - :doc:`i01_isolation_eco`
   * - S13
     - 4c18672
     - sign-off of the grade revision with --record (I06), SIGNOFF PASS; idle and merge-only power above the start
     - +17.3
     - 0
     - 12.6
     - -
     - 0
     - 8,683.9
     - :doc:`i01_isolation_eco`
   * - I07
     - working state
     - leakage read at the typical corner, 0.005 mW below the start; power windows above the start
     - +10.4 (1.1), +10.1 (grade), extracted
     - 0
     - 13.1 (1.1)
     - -
     - 0
     - -
     - :doc:`i01_isolation_eco`
   * - I08
     - working state
     - 0.015 mW below the start; the grade's windows below, 1.1's idle 0.0008 mW over
     - +10.4 (1.1), +10.1 (grade), extracted
     - 0
     - -
     - -
     - 0
     - -
     - :doc:`i01_isolation_eco`
   * - I09
     - working state
     - slack guard of 30 ps: fewer cells slowed; dropped
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`i01_isolation_eco`
   * - I10
     - f55bc8d
     - second recovery pass in batches of 200; every power window within its bound
     - +10.4 (1.1), +10.3 (grade), extracted
     - 0
     - 13.1 (1.1), 14.0 (grade)
     - -
     - 0
     - -
     - :doc:`i01_isolation_eco`
   * - S14
     - f55bc8d
     - sign-off of the 1.1 revision (I10) with --record, SIGNOFF PASS; own checks
     - +18.1
     - 0
     - 10.7
     - -
     - 0
     - 8,470.9
     - :doc:`i01_isolation_eco`
   * - S15
     - f55bc8d
     - sign-off of the grade revision (I10) with --record, SIGNOFF PASS; own checks
     - +15.9
     - 0
     - 12.6
     - -
     - 0
     - 8,677.3
     - :doc:`i01_isolation_eco`
   * - R06
     - 9b5b80e (release 1.5)
     - release: sign-off of the two isolation revisions, the low-power build and the compact build with the release bars, own checks, views; the five starts equal to R05's
     - +18.1 (1.1 revision), +15.9 (grade revision), +21.4 (low-power), +35.7 (compact)
     - 0
     - 10.7 (1.1 revision), 12.6 (grade revision), 13.7 (low-power), 12.2 (compact)
     - -
     - 0
     - 8,470.9 (1.1 revision), 8,677.3 (grade revision), 7,395.4 (low-power), 7,364.4 (compact)
     - :doc:`r06_release`
   * - V01
     - c4e8927
     - views of the four products from R06's layouts, SPEF from sign-off's extraction, read back against R06's sign-off slacks
     - +18.1 (1.1 revision), +15.9 (grade revision), +21.4 (low-power), +35.7 (compact), on the views
     - -
     - 10.7, 12.6, 13.7, 12.2, on the views
     - -
     - -
     - -
     - :doc:`v01_view_respin`
   * - N01
     - c04d255
     - probed bench on the final netlists of R06's four products: 8-cycle bound for searched, skipped and merge-only blocks
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`n01_netlist_bound`
   * - C01
     - 3a5d367
     - ``.ci/run`` alone on a clean clone, empty HOME: passed in 594 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c01_ci_time`
   * - R07
     - c19a901 (release 1.6)
     - release: sign-off of the four products with the release bars, own checks, the 8-cycle bound on each final netlist, views from sign-off's extraction read back within 0.5 ps of sign-off; starts equal to R05's and products' DEF and GDS to R06's
     - +18.1 (1.1 revision), +15.9 (grade revision), +21.4 (low-power), +35.7 (compact)
     - 0
     - 10.7 (1.1 revision), 12.6 (grade revision), 13.7 (low-power), 12.2 (compact)
     - -
     - 0
     - 8,470.9 (1.1 revision), 8,677.3 (grade revision), 7,395.4 (low-power), 7,364.4 (compact)
     - :doc:`r07_release`
   * - A01
     - 1bde6cd to db3fe71
     - views: abstract with openings at the pins, outline DEF, routing test of each product's abstract (567 of 567 pins, 0 DRC) and of 1.6's, shift-mode models and reset arcs read back, IR check with M8 straps at 43.2 um (4.09 to 4.79% VDD)
     - -
     - -
     - -
     - 0 (test top level)
     - 0 (test top level)
     - -
     - :doc:`a01_abstract_respin`
   * - R08
     - db3fe71 (release 1.7)
     - release: sign-off of the four products with the release bars, own checks, the 8-cycle bound on each final netlist, views with openings at the pins, outline DEF and shift models read back, routing test of each abstract; starts equal to R05's, products' DEF and GDS to R06's, netlists and SPEF to R07's
     - +18.1 (1.1 revision), +15.9 (grade revision), +21.4 (low-power), +35.7 (compact)
     - 0
     - 10.7 (1.1 revision), 12.6 (grade revision), 13.7 (low-power), 12.2 (compact)
     - -
     - 0
     - 8,470.9 (1.1 revision), 8,677.3 (grade revision), 7,395.4 (low-power), 7,364.4 (compact)
     - :doc:`r08_release`
   * - C02
     - db3fe71
     - ``.ci/run`` alone on a clean clone, empty HOME: passed in 591 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r08_release`
   * - D01
     - 8955cad to d3e73ae
     - IR drop split of each 1.7 product (R08 maps); IR check on trial grids over the register files (1.1 revision: 17.0 to 8.91 to 14.1 mV VDD); routing of the trial grids (dense M5: 1,260 and 113 markers left; chosen grid: 0); first grid layouts of all four signed off, the low-power one failing slew on a 150 um detour; timing loaded in the stage
     - -
     - -
     - -
     - -
     - 0 (chosen grid)
     - -
     - :doc:`d01_drop_split_and_grid_trials`
   * - D02
     - d3e73ae to 50b6d3d
     - grid revisions of the four products, signed off with ``--record``: SIGNOFF PASS on all four, VDD 1.37 to 1.48%, VSS 1.02 to 1.20%, 70 to 148 nets rerouted, netlists equal to the products'
     - +18.1 (1.1 revision), +15.9 (grade revision), +21.2 (low-power), +35.7 (compact)
     - 0
     - 10.7 (1.1 revision), 12.6 (grade revision), 13.7 (low-power), 12.2 (compact)
     - -
     - 0
     - as the products
     - :doc:`d02_grid_revisions`
   * - A02
     - 2f350a8
     - views of the 1.7 products: openings of 0.072 um derived from access along the pin's layer, routing test with stand-ins at the channel's edge, channel report (131 of 131 ``ref_`` nets through it) and distance check (1.6 abstract refused)
     - -
     - -
     - -
     - 0 (test top level)
     - 0 (test top level)
     - -
     - :doc:`a02_abstract_access_and_channel`
   * - K01
     - 50b6d3d
     - IR check alone on each grid revision with the chip's straps shifted by 5.4 and 10.8 um (1.00 to 1.48%) and with every other strap left out (first: 3.00 to 3.78% VDD; second: 1.78 to 1.88% VDD, up to 2.68% VSS)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`k01_feed_rule`
   * - R09
     - 50b6d3d (release 1.8)
     - release: sign-off of the four grid revisions with the release bars and the 2.0% goal, own checks, power breakdowns, views with routing test, reset assertion window and negative cases; starts equal to R05's, 1.7 products' DEF and GDS to R06's, netlists and SPEF to R07's; compact build's shift model fails one read-back (early rst_n delays 1.03 to 1.12 ps over a 1 ps bound)
     - +18.1 (1.1 revision), +15.9 (grade revision), +21.2 (low-power), +35.7 (compact)
     - 0
     - 10.7 (1.1 revision), 12.6 (grade revision), 13.7 (low-power), 12.2 (compact)
     - -
     - 0
     - 8,470.9 (1.1 revision), 8,677.3 (grade revision), 7,395.4 (low-power), 7,364.4 (compact)
     - :doc:`r09_release`
   * - C04
     - 73d5dd8
     - ``.ci/run`` alone on a clean clone, empty HOME, right after R09: passed in 544 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r09_release`
   * - U01
     - ffced52 (RTL of ``rtl/``)
     - simulation of the frozen RTL, 34 runs: status age, block timing, ring latency, ready outputs, skip and merge-only offers, register behaviour at the ports, for the interface description
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`u01_interface_figures`
   * - Q01
     - 2535d5d to acec206
     - reset-crossing patch and ECO on the four grid revisions: edit timed apart from its session, hold repair dropped, framing after idle taken out, kept copy taken again, leakage paid back (1.1 revision idle 1.9047 mW against 1.9050), bypass gates reused (shift SS early arcs 0.84 ps on the 1.1 revision, 1.07 to 1.10 ps on the compact build)
     - -
     - -
     - 12.5 to 20.8 at the edited registers (router's extraction, FF)
     - -
     - -
     - -
     - :doc:`q01_reset_crossing_eco`
   * - C05
     - ce3f79f
     - ``.ci/run`` on a clean clone, empty HOME, beside the first start of R10: passed in 538 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r10_release`
   * - R10
     - cfd6baa (release 1.9)
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone: SIGNOFF PASS on the four reset revisions; starts, 1.7 products and their views as recorded; own checks passed on three, the low-power revision's floorplan check failed (scan chain 7 through a new gate); compact shift model fails one read-back (1.04 to 1.07 ps over a 1 ps bound)
     - +10.4 (1.1 revision), +13.6 (grade revision), +16.2 (low-power), +17.5 (compact)
     - 0
     - 10.3 (1.1 revision), 12.6 (grade revision), 13.7 (low-power), 11.8 (compact)
     - -
     - 0
     - 8,475.6 (1.1 revision), 8,682.2 (grade revision), 7,400.1 (low-power), 7,369.1 (compact)
     - :doc:`r10_release`
   * - C06
     - e407e48
     - ``.ci/run`` on a clean clone, empty HOME, with R10 on the machine: passed in 552 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r10_release`
   * - U02
     - 4e99321 (RTL of ``rtl/``)
     - simulation of the frozen RTL, 104 runs of the main testbench with a second top: offer of merge-only blocks that score no candidate, against the port events of the 8-cycle bound (at most 18 cycles)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`u02_no_candidate_offer`
   * - Q02
     - 6823528 (RTL), 392866a (netlist edit)
     - reset bench with run ``core_reset_long_tail`` on both patched RTLs, the first patch alone and 1.8; the extended reset netlist edit on the 1.1 and compact revisions: 1.1 revision's own checks pass (8 chains, every new register but one on them) but its idle and merge power bounds fail (1.9170 against 1.905 mW), compact hold stage stops at -35.8 ps setup; no sign-off
     - +10.3 (1.1 revision), -35.8 (compact, hold stage)
     - -
     - -
     - -
     - -
     - -
     - :doc:`q02_long_reset_and_scan_eco`
   * - C07
     - 392866a
     - ``.ci/run`` on a clean clone, empty HOME: passed in 502 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`q02_long_reset_and_scan_eco`
   * - Q03
     - b499e25 (RTL), 130f9bb to 883f4fd (netlist edit)
     - reset bench run ``core_reset_kept_copy`` on both patched RTLs, the first two patches (fails, result differs) and 1.8; the edit to the third patch on all four revisions in a working build: compact hold stage from -35.8 to +28.8 ps setup, 1.1 revision's idle cell power from 1.9162 to 1.9010 mW (leaf placement, SLVT-first leakage recovery), functional model's ``cfg_rst_n`` hold read-back mended
     - +10.3 (1.1 revision), +28.8 (compact), hold stage
     - -
     - -
     - -
     - -
     - -
     - :doc:`q03_kept_copy_and_reset_layouts`
   * - C08
     - 67f71d8
     - ``.ci/run`` on a clean clone, empty HOME: passed in 545 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r11_release`
   * - R11
     - fe98a57
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone: SIGNOFF PASS on the 1.1 revision with the release bars; the grade, low-power and compact revisions failed sign-off's electrical check (a scan link's delay cell driving a long wire); reset assertion reader failed on the new crossing; compact shift model fails one read-back
     - +12.2 (1.1 revision), +13.6 (grade revision), +15.1 (low-power), +15.0 (compact)
     - 0
     - 10.7 (1.1 revision), 12.6 (grade revision), 13.7 (low-power), 11.2 (compact)
     - -
     - 0
     - 8,478.3 (1.1 revision), 8,684.9 (grade revision), 7,402.8 (low-power), 7,371.8 (compact)
     - :doc:`r11_release`
   * - R12
     - 70f780f (release 1.10 but the compact build)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone: SIGNOFF PASS on the 1.1, grade and low-power revisions with the release bars; compact build stopped at the reset hold stage (-9.92 ps setup); the 1.7 products' views not built, so their compares failed
     - +12.2 (1.1 revision), +12.9 (grade revision), +15.1 (low-power), -9.9 (compact, hold stage)
     - 0
     - 10.7 (1.1 revision), 12.6 (grade revision), 13.7 (low-power)
     - -
     - 0
     - 8,478.3 (1.1 revision), 8,684.9 (grade revision), 7,402.8 (low-power)
     - :doc:`r12_release`
   * - R13
     - 08a9348 (release 1.10)
     - the compact build's layouts from a clean clone and ``make signoff-compact-reset SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars; shift model at SS fails one read-back (1.21 to 1.29 ps over a 1 ps bound)
     - +15.2
     - 0
     - 11.3
     - -
     - 0
     - 7,372.3
     - :doc:`r12_release`
   * - C09
     - 8eff209
     - ``.ci/run`` on a clean clone, empty HOME, after R12 and R13: passed in 480 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r12_release`
   * - R14
     - 980aacc (release 1.10's layouts, reset bench mended for Verilator)
     - ``make signoff`` without the release bars from a clean clone: SIGNOFF PASS on all four reset revisions, with the reset bench in sign-off's coverage and mutants checks (lines 100%, mutants 29 of 30); compact shift model at SS fails one read-back (1.21 to 1.29 ps over a 1 ps bound)
     - +12.2 (1.1 revision), +12.9 (grade revision), +15.1 (low-power), +15.2 (compact)
     - 0
     - 10.7 (1.1 revision), 12.6 (grade revision), 13.7 (low-power), 11.3 (compact)
     - -
     - 0
     - 8,478.3 (1.1 revision), 8,684.9 (grade revision), 7,402.8 (low-power), 7,372.3 (compact)
     - :doc:`r14_signoff`
   * - C10
     - 342e627
     - ``.ci/run`` on a clean clone, empty HOME, after R14, with sign-off's coverage check of each reset revision: passed in 782 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r14_signoff`
   * - Q04
     - c9fc4d6, 14abeb5 (working build on R14's layouts)
     - the ``test_mode`` port buffer stage on each reset revision and its views check: HB1xp67 on all left the grade revision's late delays from ``rst_n`` 1.36 ps short of the netlist's; HB1xp67 with BUFx2 on the grade revision passed every read-back, largest optimism 0.012 to 0.390 ps
     - +10.14 (1.1 revision), +9.89 (grade revision), +12.93 (low-power), +10.02 (compact), router's extraction
     - -
     - -
     - -
     - 0
     - -
     - :doc:`r15_signoff`
   * - R15
     - 2901e13 (release 1.11)
     - ``make signoff`` without the release bars from a clean clone: SIGNOFF PASS on all four reset revisions, with the reset bench in sign-off's coverage and mutants checks (lines 100%, mutants 29 of 30), and every own check passed, the views of all four included; exit status 0
     - +12.2 (1.1 revision), +12.9 (grade revision), +15.1 (low-power), +15.2 (compact)
     - 0
     - 10.7 (1.1 revision), 12.6 (grade revision), 13.7 (low-power), 11.3 (compact)
     - -
     - 0
     - 8,478.4 (1.1 revision), 8,685.0 (grade revision), 7,402.8 (low-power), 7,372.4 (compact)
     - :doc:`r15_signoff`
   * - C11
     - 45b21a5
     - ``.ci/run`` on a clean clone, empty HOME, after R15: passed in 650 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r15_signoff`
