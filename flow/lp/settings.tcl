# Layout settings of the low-power build
# Read after flow/settings.tcl; each setting here replaces the one of release 1.0.

# Hold repair after detailed routing
# As in the 1.125 GHz grade, the routing stage repairs hold once more on the extracted detailed
# wires, aimed at 14 ps, since the repair on global routes leaves scan inputs and memory data
# pins below the hold goal of 10 ps.
set route_hold_margin 14
