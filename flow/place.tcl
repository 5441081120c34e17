# Global placement

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells

# Keep the instances that a build names as they are
# A build whose RTL places kit cells for a purpose of their own, such as isolation gates, names
# them in its settings. The mark is saved with the database, so no later step resizes, removes or
# rebuilds them into other logic.
if {[info exists keep_instances]} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $keep_instances [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  if {!$kept} {
    error "no instance matches $keep_instances"
  }
  puts "Kept $kept instances that match $keep_instances as they are"
}

# Set the routing layers for the estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

write_db $::env(FLOW_OUTPUT)
