# Timing repair on the routed block

source flow/settings.tcl

# Read both modes at the slow and the fast corner, on the routed block
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source flow/scenes.tcl
read_scenes
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# Take the wires as sign-off extracted them
# Without sign-off's files the routed wires are extracted here.
if {[info exists ::env(FLOW_SPEF_SLOW)] && [file exists $::env(FLOW_SPEF_SLOW)]} {
  puts "ECO on sign-off's parasitics: $::env(FLOW_SPEF_SLOW) and $::env(FLOW_SPEF_FAST)"
  foreach mode {func shift} {
    read_spef -corner ${mode}_slow $::env(FLOW_SPEF_SLOW)
    read_spef -corner ${mode}_fast $::env(FLOW_SPEF_FAST)
  }
} else {
  puts "ECO on the block's own extraction"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Record every cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

# Repair the last setup and hold misses
# Unchanged cells are locked, so that legalizing moves only the new and resized ones.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find the nets that the repair touched
# A net is routed again when its pins changed, or when a cell on it was added, resized or moved.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
puts "Nets to route again: [llength $touched]"

# Route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

# Sum up the slack on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(FLOW_OUTPUT)
