# Placement reports

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $rc_script
set reports $::env(FLOW_REPORTS)

# Time at the slow corner with ideal clocks
# No tree is built yet, so the clocks stay ideal and the port budgets count from the clock edge.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

# Sum up the slack
set figures {}
lappend figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
lappend figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
lappend figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
lappend figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

# Measure the utilization over the L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set polygon [[$block getDieAreaPolygon] getPoints]
set outline_area 0.0
foreach point $polygon next [concat [lrange $polygon 1 end] [list [lindex $polygon 0]]] {
  set outline_area [expr {$outline_area + (double([lindex $point 0]) * [lindex $next 1] - double([lindex $next 0]) * [lindex $point 1]) / 2.0}]
}
set outline_area [expr {abs($outline_area) / $dbu / $dbu}]
lappend figures [format "cells %d" $cell_count]
lappend figures [format "cell_area_um2 %.1f" $cell_area]
lappend figures [format "macro_area_um2 %.1f" $macro_area]
lappend figures [format "outline_area_um2 %.1f" $outline_area]
lappend figures [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]
set channel [open $reports/place_figures.txt w]
puts $channel [join $figures \n]
close $channel
puts [join $figures \n]

# Estimate the routing congestion
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
report_design_area

write_def $::env(FLOW_DEF)
