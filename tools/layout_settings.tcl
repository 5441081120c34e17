# Layout tool settings of its own

# Close the reachable ends
# Where a few ends miss by far, setup repair stops short of the others that it could still close.
# The tool's own option has it close those and hold the worst slack.
set_opt_config -close_reachable 1

# Keep the port buffers
# Setup repair otherwise takes out a repeater that stands alone behind an input, which left
# ref_tvalid driving logic straight from the port.
set_opt_config -keep_port_buffers 1
