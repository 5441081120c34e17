# Layout settings of the 1.125 GHz grade
# Read after flow/settings.tcl; each setting here replaces the one of release 1.0, for a reason
# that the grade's placed or routed timing gave.

# Hold repair after detailed routing
# Runs E01 to E04 of release 1.1 found that the repair on global routes leaves scan inputs and
# memory data pins below the hold goal of 10 ps on the detailed wires, and that sign-off reads
# some ends up to 2.5 ps below the router's extraction. The routing stage therefore repairs hold
# once more on the extracted detailed wires, aimed at 14 ps.
set route_hold_margin 14
