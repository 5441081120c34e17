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
