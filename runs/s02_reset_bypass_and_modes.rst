S02: reset bypass, test-control slew and both modes
===================================================

Three layouts followed S01, each judged with sign-off's slack, electrical and
clock checks (``--only``) before the next.

- Run 2 repaired the ``scan_en`` and ``test_mode`` nets with their case
  analysis lifted and kept the port buffer of ``ref_tvalid``: electrical
  passed with a worst slew of 296 ps against 320, clock skew fell to 17.6 ps
  and port-register skew to 11.3 ps.
- Run 3 took the RTL with the reset bypass written as
  ``stages[1] | (test_mode & rst_n)`` (commit 5b8ebc5), the same function
  because the last stage is cleared while the reset is low. Crossings and
  structure passed, and functional setup met at every corner. Shift mode still
  missed: 63 ps at SS from ``rst_n`` through the bypass into the synchronous
  reset logic of 19 flops, because the flow repaired the functional mode
  alone.
- Run 4 times and repairs both modes at both corners in the clock tree,
  routing and ECO stages. Setup in shift mode at SS went from -63.0 ps to
  +174.2 ps; functional setup is +38.3 ps at SS, hold +6.1 ps at FF.

The one miss left was in the constraints: shift mode bounded the resets by one
core period, 941 ps, while the ready outputs carry half the 10 ns shift
period as output delay, so no layout could meet the 4 reset-to-ready paths
(-4,558 ps). The bound in shift mode is now the shift period, with the reason
written above it. An ECO round on run 4's routed database with sign-off's
parasitics reproduced sign-off's slack to 1 ps and found nothing else to
mend.

===================================  ========  ========  ========
figure                               run 2     run 3     run 4
===================================  ========  ========  ========
functional setup, SS (ps)            -65.3     +26       +38.3
shift setup, SS, registers (ps)      -         -63.0     +174.2
shift output setup, SS (ps)          -4,600    -4,706    -4,558
hold, FF (ps)                        +6.4      -         +6.1
clock skew, SS (ps)                  17.6      -         -
SLVT share of cells                  -         -         12.4%
===================================  ========  ========  ========
