# Reset-crossing ECO settings

# Legalization of the new cells, in um across and along the rows
# The cells sit beside the ring node, the register file and the configuration crossing, where the
# start's rows are about half free.
set reset_displacement {40 20}

# Widest net whose cells place a new cell
set reset_neighbour_fanout 32

# Hold margin on the detailed wires, ps
# The router's extraction reads hold up to 2.2 ps better than sign-off's. A margin of 12 ps pads
# the new ends that would come near the goal of 10 ps and leaves the start's, which read 12.9 ps
# and more on the 1.1 isolation revision, as they are.
set reset_hold_margin 12

# Guard on the placement's estimate of the new scan inputs' hold, ps, and the delay that each hold
# delay cell is counted for at the fast corner, ps
set reset_scan_hold_guard 6
set reset_scan_hold_step 12

# Leakage to recover at most, mW at the typical corner, the setup slack that a cell keeps to
# take a slower threshold voltage, ps, and the cells taken in each round
# The seven registers of the first edit, four of them on the core clock, added about 0.006 mW to
# the idle and merge-only windows. With 40 ps kept, the 1.1 isolation revision ran out of cells
# after 0.0026 mW, and with 25 ps after 0.0031 mW. With 15 ps, rounds of 1,000 cells took back
# more than they gained, since a path that falls under the setup margin takes back every cell on
# it, and the stage ended at 0.0011 mW. Rounds of 300 cells stop once a round gains nothing.
# The edit that puts the new registers on the scan chains has nine registers, six of them on the
# core clock, about 0.0084 mW at idle. On the 1.1 isolation revision, rounds that took the cells
# of most slack first ran out after 0.0042 mW, which left its idle power 0.0023 mW above the
# start's; rounds of 100 cells at 18 ps stopped after 0.0013 mW, and rounds of 200 cells at 20 ps
# that went on until three in a row gained nothing ended at 0.0038 mW. The rounds now take SLVT
# cells first, which leak about eight times what LVT cells do, and recovered 0.0076 mW there
# (idle cell power 1.9010 mW). The target lies above what the 1.1 revision reaches, so that the
# products with more slack recover what they can.
set reset_leakage_recovery 0.026
set reset_recovery_guard 25.0
set reset_recovery_batch 300

# Buffer at the start of each scan link out of a new flop, where a product's settings ask for it
# (flow/compact/settings.tcl)
if {![info exists reset_link_buffer]} {
  set reset_link_buffer 0
}
