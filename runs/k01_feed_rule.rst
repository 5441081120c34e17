K01: the grid revisions' drop with the chip's straps moved or thinned
=====================================================================

Sign-off's IR check assumes the chip's horizontal M8 straps every 21.6 um for
each net, ``VDD`` at y = 5.4 um + k x 21.6 um and ``VSS`` at 16.2 um + k x
21.6 um, feeding the block where they cross its M7 pins. Run A01 had put the
straps at twice the pitch on another offset (10.8 um + k x 43.2 um for
``VDD``), so its 4.57% measured the offset as much as the pitch. These runs
moved the assumed straps by 5.4 and 10.8 um and left out every other strap
of each net, first and second of each pair, on each grid revision's final
layout. ``scripts/power_sources.py`` writes each feed file (``--shift``,
``--keep``; ``--pitch 43.2`` now gives the same points as ``--keep first``),
and ``make ir-feeds`` runs ``signoff run ... --only ir`` with its own
``--out`` for each of the 16 runs, two at a time at two threads, beside run
R09. The layouts are those of the development build, whose DEFs are byte for
byte R09's. The figures are estimates like sign-off's own.

``make ir-feeds-table``::

    product            net  variant      drop mV  drop %  worst place
    ime_iso_grid       VDD  shift-5.4        9.9   1.413  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_iso_grid       VDD  shift-10.8       9.3   1.334  u_cur_store.u_right.u_macro (20.542, 73.056)
    ime_iso_grid       VDD  keep-first      25.3   3.607  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_iso_grid       VDD  keep-second     12.5   1.783  u_cur_store.u_right.u_macro (20.542, 73.056)
    ime_iso_grid       VSS  shift-5.4        7.0   1.002  u_cur_store.u_right.u_macro (20.542, 73.056)
    ime_iso_grid       VSS  shift-10.8       8.3   1.185  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_iso_grid       VSS  keep-first      14.2   2.035  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_iso_grid       VSS  keep-second     11.2   1.600  u_motion.u_collocated.u_macro (8.36, 21.072)
    ime_fast_iso_grid  VDD  shift-5.4       10.4   1.480  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_fast_iso_grid  VDD  shift-10.8       9.8   1.395  u_cur_store.u_right.u_macro (20.542, 73.056)
    ime_fast_iso_grid  VDD  keep-first      26.4   3.777  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_fast_iso_grid  VDD  keep-second     13.1   1.866  u_cur_store.u_right.u_macro (20.542, 73.056)
    ime_fast_iso_grid  VSS  shift-5.4        7.3   1.048  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_fast_iso_grid  VSS  shift-10.8       8.7   1.242  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_fast_iso_grid  VSS  keep-first      14.9   2.133  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_fast_iso_grid  VSS  keep-second     11.5   1.649  u_motion.u_collocated.u_macro (8.36, 21.072)
    ime_lp_grid        VDD  shift-5.4        9.9   1.414  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_lp_grid        VDD  shift-10.8       9.3   1.336  u_cur_store.u_right.u_macro (20.542, 73.056)
    ime_lp_grid        VDD  keep-first      25.3   3.608  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_lp_grid        VDD  keep-second     12.7   1.815  macro_clock_buffer_18067 (18.468, 89.64)
    ime_lp_grid        VSS  shift-5.4        7.0   1.002  u_cur_store.u_right.u_macro (20.542, 73.056)
    ime_lp_grid        VSS  shift-10.8       8.3   1.186  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_lp_grid        VSS  keep-first      14.3   2.040  u_cur_store.u_left.u_macro (4.18, 73.056)
    ime_lp_grid        VSS  keep-second     11.2   1.595  u_motion.u_collocated.u_macro (8.36, 21.072)
    ime_compact_grid   VDD  shift-5.4       10.0   1.429  u_cur_store.u_left.u_macro (4.18, 32.016)
    ime_compact_grid   VDD  shift-10.8       9.9   1.410  u_cur_store.u_left.u_macro (4.18, 32.016)
    ime_compact_grid   VDD  keep-first      21.0   2.995  u_cur_store.u_left.u_macro (4.18, 32.016)
    ime_compact_grid   VDD  keep-second     13.2   1.881  u_cur_store.u_left.u_macro (4.18, 32.016)
    ime_compact_grid   VSS  shift-5.4        8.4   1.205  u_cur_store.u_right.u_macro (4.18, 64.176)
    ime_compact_grid   VSS  shift-10.8       8.1   1.152  u_cur_store.u_left.u_macro (4.18, 32.016)
    ime_compact_grid   VSS  keep-first      18.4   2.633  u_cur_store.u_left.u_macro (4.18, 32.016)
    ime_compact_grid   VSS  keep-second     18.7   2.676  u_cur_store.u_right.u_macro (4.18, 64.176)

A shift of 5.4 or 10.8 um moves the drop by at most 0.17 points, since every
M7 strap still gets a feed every 21.6 um and the nearest to each register file
stays within 10.8 um. With every other strap left out, the first choice puts
the nearest ``VDD`` feeds at y = 48.6 and 91.8 um, 24.5 and 18.7 um from the
middle of the files (59.1 to 87.1 um), and the drop reaches 3.0 to 3.8% on
``VDD``.
The second choice puts a ``VDD`` strap across the files (y = 70.2 um), and
``VDD`` stays under 2%, but the compact build's files, at 18.1 to 46.1 and
50.3 to 78.3 um, keep ``VSS`` feeds across only one of them either way (2.6
and 2.7% on ``VSS``).

The integration notes state the feed rule from these figures (section Feeds
of the supply). Not run: shifts other than 5.4 and 10.8 um, pitches other
than 21.6 and 43.2 um, and a chip grid with its own resistance.

The table script refuses a broken and a missing report (``make
ir-feeds-table-negative``, also in CI)::

    feed_table: FAIL, tests/cases/scripts/ir_report_broken.json: drop of VDD not understood: 4.571 % (at most 3)
    feed_table: FAIL, tests/cases/scripts/ir_report_broken.json: no drop of VSS
    feed_table: FAIL, build/ir-feeds/negative/missing/report.json: no readable report ([Errno 2] No such file or directory: ...)
