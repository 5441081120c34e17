# Worst setup paths of a layout, one for each end, for the path classes

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
if {[info exists ::env(FLOW_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Ideal clocks and placement estimates, as the placement report times them
# A routed layout is timed instead on the slow parasitics that sign-off extracted, with its tree.
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count $::env(FLOW_PATH_COUNT) -endpoint_path_count 1 -sort_by_slack \
  -format full -fields {slew cap fanout} -digits 1 > $::env(FLOW_PATHS)
