# Clock tree and timing repair

source flow/settings.tcl

# Read both modes at the slow and the fast corner
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
source flow/scenes.tcl
read_scenes
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}

# Estimate the tree's wires on M5
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Find the place in the rows nearest to a pin for a cell of the given width
proc nearest_row_point {block x y width} {
  set best {}
  set best_distance -1
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $row_x [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

# Open the rows kept for the bank clock buffers
# The floorplan reserved them with placement blockages, the only ones that lie over rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]
        && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# Give each memory its own clock buffer
# A buffer at the row place nearest the clock pin drives the memory alone, on a wide wire, and
# the tree then takes the buffer as a sink. It balances the buffer's delay and wire with the
# registers, and puts no memory on a macro tree of its own.
set buffer_width [[[ord::get_db] findMaster $clock_macro_buffer] getWidth]
create_ndr -name macro_clock -width *2 -spacing *2
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set loads {}
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend loads "[$inst getName]/$pin_name"
      lassign [$iterm getAvgXY] found pin_x pin_y
    }
  }
  if {![llength $loads]} continue
  lassign [nearest_row_point $block $pin_x $pin_y $buffer_width] buffer_x buffer_y
  set buffer [insert_buffer -buffer_cell $clock_macro_buffer -load_pins $loads \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index]
  set_dont_touch $buffer
  set net [[[$block findInst [get_full_name $buffer]] getFirstOutput] getNet]
  assign_ndr -ndr macro_clock -net [$net getName]
  puts [format "  %-40s buffer at (%.1f, %.1f), %.1f um from the clock pin" [$inst getName] \
    [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] \
    [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / double($dbu)}]]
  incr index
}
detailed_placement

# Build the tree from a root near the middle of the sinks
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set ::clock_tree_built 1

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which the tree has now set.
read_scenes
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup and hold in both modes at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair slew, on the test controls' nets too
# Hold repair strings buffers on long wires, so slew is repaired after it.
free_test_controls
repair_design
hold_test_controls
repair_timing -setup -setup_margin $setup_margin

# Legalize the new cells and connect their supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Sum up the slack
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/cts_electrical.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(FLOW_REPORTS)/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $::env(FLOW_REPORTS)/cts_hold_paths.txt

write_db $::env(FLOW_OUTPUT)
