X01: four-state check after reset
=================================

The four-state simulation of the RTL after reset (``make xcheck``) drives all
data inputs unknown, resets both domains and checks every handshake output,
``res_tlast`` and ``ring_out_valid`` on each core edge for 400 cycles. Its
first run failed::

    xcheck: cycle 0: unknown control output, ready ref 1 cur 1 col 0 fin 0, res valid 0 last x, ring valid 0
    BENCH FAIL 400 cycles with unknown control outputs

``res_tlast`` was loaded with the result word behind the result clock gate
and had no reset, so it stayed unknown until the first result. It now sits with
``res_tvalid`` in the reset group. The check then passed, and the bench runs
were unchanged.
