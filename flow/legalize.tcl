# Port buffers, repair and legal placement

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Buffer the ports and repair slew, capacitance and fanout
# The scan ports are wired by now, so they get their buffers with the others.
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup at the slow corner
# The clock is still ideal here; the tree's skew is taken up again after clock tree synthesis.
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the cells added since the grid
# The scan flops, the scan output buffers and the repair buffers came in after the grid was made.
global_connect

write_db $::env(FLOW_OUTPUT)
