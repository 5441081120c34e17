# Layout settings of the low-power build
# Read after flow/settings.tcl; each setting here replaces the one of release 1.0.

# Hold repair after detailed routing
# As in the 1.125 GHz grade, the routing stage repairs hold once more on the extracted detailed
# wires, aimed at 14 ps, since the repair on global routes leaves scan inputs and memory data
# pins below the hold goal of 10 ps.
set route_hold_margin 14

# Isolation gates
# Each isolation gate of the shared operands, the rate terms and the group start is a kit AND gate
# that synthesis keeps. Timing repair rebuilt 108 of them into the logic behind them in run L04
# (77 at placement, 31 after the clock tree), so placement marks them all to be left as they
# are: no step may resize, remove or rebuild them.
set keep_instances {*isolation.g_bit*.u_cell}
