R14 and C10: make signoff with the reset bench in sign-off
==========================================================

Before R14
----------

At commit d0122fb, ``make signoff`` without the release bars failed sign-off's
coverage check on all four reset revisions: the reset bench's run
``core_reset_long_tail`` stopped at its own guard, for example::

    run test=core_reset_long_tail of ime_reset_tb does not pass: BENCH FAIL long
    reset in the tail, 0.32 ns before the sixth edge, 35 edges: clk rose at
    883.129 ns, expected 883.218 ns

``signoff run signoff/ime_iso_reset.toml --only coverage`` gave the same
failure here in 39 s, and ``core_reset_kept_copy`` stopped at the same guard.
Sign-off runs the bench in Verilator 5.046, which evaluates ``$realtime *
1000.0`` in whole nanoseconds (a probe: 791.852 ns gave 791000; the same time
held in a ``realtime`` variable gave 791852). The two runs that place a reset
against the phase of ``clk`` so took a reference edge that was off by up to
0.99 ns. The simulator of ``make reset-bench`` gives 791852 for both forms,
so the runs passed there. Commit d4d082f takes the edge's time into a variable
first; commit 980aacc adds ``make reset-coverage``, sign-off's coverage check
alone for each reset revision, to CI. Before the bench's change that target
failed on ``ime_iso_reset`` with the message above; after it, it passed on all
four in 163 s at seven threads, and ``make reset-bench`` and its three negative
targets gave the outcomes that the verification notes list.

R14
---

``make signoff`` (no ``SIGNOFF_FLAGS``) ran once from a clean clone of
980aacc, beside the locked limits, with ``build`` linked to an empty folder and
an empty HOME, alone on the machine, from 17:38 to 19:35 (117 minutes).

The layout build ran to its end. ``starts-check`` found the starts equal to
run R05's and the four 1.7 products' DEF and GDS equal to R06's;
``views-digest-check`` found their netlists and SPEF equal to R07's; each
negative case refused its changed sum.

===================  ==============  ==============  ==============  ==============
figure               1.1 revision    grade revision  low-power       compact
===================  ==============  ==============  ==============  ==============
verdict              SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
                     (30 checks)     (30 checks)     (30 checks)     (30 checks)
setup at SS, func    +12.2 ps        +12.9 ps        +15.1 ps        +15.2 ps
setup at SS, shift   +484 ps         +496 ps         +519 ps         +514 ps
hold at FF           +10.709 ps      +12.616 ps      +13.746 ps      +11.319 ps
IR drop, worst       1.42%           1.48%           1.42%           1.37%
cells added          68              70              69              76
coverage check       675 s           900 s           539 s           720 s
mutants check        1,243 s         1,288 s         996 s           961 s
===================  ==============  ==============  ==============  ==============

Antenna, rebuilt, levels and faults were not applicable, and the record
check passed, so every recorded figure is within its tolerance of R12's and
R13's. Without the release bars sign-off ran the reset bench's six runs as the
extra bench in the coverage and mutants checks, at each revision's own
``clk`` period, and all six passed in each. Coverage with both benches: 100% of
lines (1,097 of 1,097) and 99.791% of branches (478 of 479; the ``else`` of
``ime_regs.sv`` line 85 is not taken); the main bench alone 99.8% and 99.6%,
which is what binds at a release. Mutants: 29 of 30 caught and 20 of 20 in
control logic; the survivor is survivor 7 of every earlier release
(``column_enable[1]`` stuck at 1 in ``ime_sad_array.sv``). The survivor that
ties the test bypass of ``u_cfg_live`` high is caught by the reset bench; with
the main bench alone sign-off reports 93.3%.

Own checks passed with the figures of R12 and R13: SLVT share 6.84, 8.25,
9.09 and 7.68%; clock gating 95.45, 95.45, 92.96 and 92.96%; full-load cell
power 25.27, 27.07, 17.71 and 17.66 mW, idle 7.52, 6.37, 9.21 and 9.07% and
merge-only 8.67, 7.49, 10.83 and 10.73% of full load; the 1.1 and grade
revisions' idle power 1.9012 and 1.7236 mW, below their bounds of 1.905 and
1.7324 mW. Each revision's abstract equals its product's (``reset-lef-check``),
each routing test passed and the negative cases refused their inputs.

``make signoff`` ended in an error on one own check: the compact build's shift
model at SS gives the early delays from ``rst_n`` to ``col_tready``,
``cur_tready``, ``fin_tready`` and ``ref_tready`` 1.271, 1.251, 1.290 and 1.206
ps above the netlist's, where the read-back allows 1 ps (as in R09, R10 and
R13). The rest of the compact build's views checks ran after it.

C10
---

``.ci/run`` passed on a clean clone of 342e627 with an empty HOME in 782 s
(run C10), alone, after R14. Its sources group, the longest at 745 s, ran
``make reset-coverage`` in 213 s: sign-off's coverage check passed on the four
reset revisions. The other two groups passed in 464 and 425 s.
