# Reset-crossing ECO settings

# Legalization of the new cells, in um across and along the rows
# The cells sit beside the ring node, the register file and the configuration crossing, where the
# start's rows are about half free.
set reset_displacement {40 20}

# Hold margin on the detailed wires, ps
# The router's extraction reads hold up to 2.2 ps better than sign-off's. A margin of 12 ps pads
# the new ends that would come near the goal of 10 ps and leaves the start's, which read 12.9 ps
# and more on the 1.1 isolation revision, as they are.
set reset_hold_margin 12

# Leakage to recover at most, mW at the typical corner, and the setup slack that a cell keeps to
# take a slower threshold voltage, ps
# The timer's default pin states read leakage lower than sign-off's idle window does, so the
# amount is about twice the 0.0045 mW that the registers add. With 40 ps kept, the 1.1
# isolation revision ran out of cells after 0.0032 mW.
set reset_leakage_recovery 0.008
set reset_recovery_guard 25.0
