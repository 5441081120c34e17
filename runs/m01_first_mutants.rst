M01: first mutation run
=======================

``signoff run signoff/ime.toml --only mutants`` on the RTL at 42853f2, in 261
seconds. The control draw passed; the general draw caught 24 of 30 against the
26 it needs (one more was set aside by rule)::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors, and what each needs from the tests:

- ``u_decide.skip`` stuck at 0 in the merge flag: no skip block had a search
  position, reached before the skip stops the search, that beats the skip
  candidate by cost.
- ``drain`` bit inverted in a column's clock-gate enable, and a column enable
  stuck at 1: these change only when a column is clocked.
- A merge slot's ``dx`` bit stuck at 0: no case put a scored candidate with
  that bit set into the third slot from that source.
- The reset bypass inverted: every run held ``test_mode`` at 0.
- The collocated memory's address bit 5 stuck at 1: no picture was wider than
  32 blocks.

In the control draw the ring's refused bit, the reset forcing of
``col_tready``, the block release on reset and one state decode survived.
Each survivor is answered by a better test, not by a change of the design.
