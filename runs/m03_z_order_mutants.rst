M03: mutants on the z-order RTL
===============================

``signoff run signoff/ime.toml --only lock,design,bench,mutants`` ran on the
z-order RTL and bench (commit 187a17d) in 480 s on three threads.

=====================  ==========  ==========
draw                   M02         M03
=====================  ==========  ==========
all (26 needed)        28 of 30    28 of 30, one set aside
control (14 needed)    19 of 20    20 of 20
=====================  ==========  ==========

The control survivor of M02, the sequencer's release flag without its reset,
is now caught: the test-mode reset run drives four core resets of exactly one
clock edge, placed 0 to 3 cycles before ``cur_tready`` rises, and only the
pulse one cycle before catches it.

Two mutants of the general draw survive: column 10's ``drain[0]`` inverted in
its clock-gate enable, and column 7's enable stuck at 1. Neither changes a
port, so sign-off's bench cannot see them. Hand-made copies of both fail the
probed bench's check that idle columns hold their operands still
(``make bench-probe``) and pass the plain bench. They stay survivors in
sign-off's count.
