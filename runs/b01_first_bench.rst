B01: first sign-off bench run
=============================

``signoff run signoff/ime.toml --only lock,design,bench`` on the first
complete RTL. Lock and design passed; nine of the ten bench runs passed, and
the core-reset run failed on the testbench's own check that every stream is
busy when the reset is asserted::

    fail run/test=core_reset,case=reset_a,case2=reset_b: %Error: ime_tb.sv:303:
    Assertion failed in ime_tb.fail: a stream is idle at the core reset: ref 0 cur 0 col 0

The case ``reset_a`` was a picture of three blocks in one row. Its collocated
entries all arrive before the first block, and the reference and current
streams drain after the first result, so no stream was busy at the reset. The
case became five by two blocks, all searched; the collocated stream then runs a
row ahead. The next run passed all ten runs with ``bench_steady_cycles`` 2,145
and ``bench_row_cycles`` 2,884, which gives 2,148.1 cycles a block against the
limit of 2,176.

========================  ======  ======
figure                    before  after
========================  ======  ======
bench runs passing        9/10    10/10
``block_cycles``          -       2,148.1
========================  ======  ======
