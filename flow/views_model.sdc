# Timing model settings, read before a mode's constraints

# Time through the asynchronous clear
# rst_n reaches the ready outputs through the reset synchronizer's clear, and in shift also through
# the test bypass, where the later of the two sets the falling edge. The timer leaves the clear out
# unless told, and the model would then have no arc from rst_n to those outputs.
set sta_preset_clear_arcs_enabled 1
