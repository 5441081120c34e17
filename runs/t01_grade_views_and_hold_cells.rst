T01 and T02: the grade's handed-off parasitics and its hold repair's cells
==========================================================================

Both runs read the layout of the 1.125 GHz grade from the release run R03 and
change nothing in it. Their scripts were one-off analyses and are not part of
the build; the figures can be repeated with the timer on the grade's views
(``scripts/view_timing.tcl`` reads them the same way) and on sign-off's
parasitics of the same run.

T01: setup and hold on the handed-off SPEF
------------------------------------------

The timer read the grade's final netlist with the handed-off SPEF and, in a
second session, with sign-off's SPEF of the same corner, with the same
libraries and constraints, and compared the slack of every functional end. On
sign-off's SPEF it repeated sign-off's slack at every end within 0.12 ps. Then
one thing at a time was changed: the constraints file, the driving cells, the
memories' derate, the libraries, the clock gates' test enables, the order of
reading, and the clock nets' parasitics.

===========================================  ===============  ===============
reading (setup at SS, hold at FF)            handed-off SPEF  sign-off's SPEF
===========================================  ===============  ===============
project's constraints                        +16.9, +14.1 ps  +23.9, +12.7 ps
``ime_func.sdc``                             +20.6, +14.1 ps  +24.0, +12.7 ps
clock nets taken from the other SPEF         +20.5, +13.7 ps  +19.6, +13.0 ps
===========================================  ===============  ===============

Only the parasitics move the gap. The handed-off SPEF is the router's own
extraction and holds 8.5% more capacitance than sign-off's extraction with
the same rules (61.1 against 56.3 pF), most of it on short nets, while the
long nets of the clock tree's upper levels are up to 6.7% lighter. The worst
end, ``cur_tvalid`` to ``u_cur_store.cur_tready_q``, loses 3.2 ps in its data
path and 4.6 ps in its capture clock. The ten ends that differ most are
current-sample registers of the SAD columns, by up to 33 ps, all with over
125 ps of slack. Memory pins read up to 6.6 ps lower at hold in sign-off.
The consequences for the integrator and for the hold repair's aim are in the
views document, section Slack on the handed-off parasitics. Shift mode and
the typical corner were not compared.

T02: cells that the repair on the detailed wires changed
--------------------------------------------------------

The grade's routing stage was run again with its database saved before the
hold repair, gave R03's routed database byte for byte, and the two databases
were compared cell by cell. The result is in :doc:`g01_fast_grade`, section
Cells changed by the repair on the detailed wires. The comments of
``flow/route_hold.tcl`` and ``flow/hold_eco.tcl`` now say which cells the
repairs are offered, and that code is unchanged: the grade's routing stage
and both hold ECOs rebuilt byte for byte equal to R03 with the new comments.
Why the repair also raised hold on ends that already met its margin was not
found.
