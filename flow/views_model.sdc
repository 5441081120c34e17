# Timing model settings, read before a mode's constraints

# Time through the asynchronous clear
# rst_n reaches the ready outputs through the reset synchronizer's clear, and in shift also through
# the test bypass, where the later of the two sets the falling edge. The timer leaves the clear out
# unless told, and the model would then have no arc from rst_n to those outputs.
set sta_preset_clear_arcs_enabled 1

# Leave out the first stage's clear in each reset synchronizer
# That clear reaches the second stage's data input, but the same port clears the second stage at
# once, so the hold check there is false. Left in, it would ask the chip for a later assertion of
# both reset ports than any register behind the synchronizers needs.
set_disable_timing -from RESETN -to QN [get_cells -of_objects [get_pins {u_core_reset.stages[0]*/RESETN u_cfg_reset.stages[0]*/RESETN}]]

# Leave out the configuration reset's crossing into the core's request synchronizer
# The reset revisions synchronize the configuration side's reset in the core, beside the request.
# From cfg_rst_n that path runs through the reset synchronizer's clear, or in test mode its bypass,
# into the first stage on clk, whose hold the constraints cut from cfg_clk and whose setup they
# bound. The model would write it as a hold check of cfg_rst_n against clk, about 100 ps more
# than any register on cfg_clk needs.
set_disable_timing [get_cells -quiet reset_eco_ring_reset]
