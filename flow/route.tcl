# Global and detailed routing

source flow/settings.tcl

# Read both modes at the slow and the fast corner, on the built tree
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source flow/scenes.tcl
read_scenes
source $rc_script
set_dont_use $dont_use_cells
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
set reports $::env(FLOW_REPORTS)

# Route globally
# Signals use M2 to M7 and the tree's upper levels M4 to M7. M1 holds the rails alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose

# Repair antennas
# The kit's LEF states no antenna rules, so the check finds none today. A violation would be
# bridged with metal alone, as the kit has no diode cell.
set antennas [check_antennas -report_file $reports/route_antennas_global.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Repair timing on the global routes
# The new and resized cells are legalized and their nets routed again. The test controls'
# nets are repaired for slew with their case analysis lifted, as after the tree.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
free_test_controls
repair_design
hold_test_controls
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Repair hold on the detailed wires
# Release 1.0 sets no margin for this and ends its routing here.
if {$route_hold_margin > 0} {
  source flow/route_hold.tcl
}
check_antennas -report_file $reports/route_antennas.txt

write_db $::env(FLOW_OUTPUT)
