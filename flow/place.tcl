# Global placement

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells

# Set the routing layers for the estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

write_db $::env(FLOW_OUTPUT)
