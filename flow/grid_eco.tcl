# Register file grid ECO

source flow/settings.tcl
source flow/grid/settings.tcl

# Load the timing, so that the router weighs slack and slew where it reroutes
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source flow/scenes.tcl
read_scenes
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Boxes of a supply shape, one per layer
proc supply_boxes {sbox} {
  if {![$sbox isVia]} {
    return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  return [lmap shape [$sbox getViaBoxes] {
    list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }]
}

proc supply_shapes {} {
  global block
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        lappend shapes {*}[supply_boxes $sbox]
      }
    }
  }
  return $shapes
}

# Record the grid before the ECO
set old_shapes [dict create]
foreach shape [supply_shapes] {
  dict set old_shapes $shape 1
}
puts "grid: [dict size $old_shapes] supply shapes before the ECO"

# Add the register files' straps
# Each macro gets a grid of its own over its outline. The M4 strips of the file join the new
# M5 straps, which join the new and the block's M6 straps, which join the block's M7 pins.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $regfile_master -orient {R0 MY MX R180} \
  -halo {0 0 0 0}
add_pdn_stripe -grid regfile -layer M5 -width $regfile_m5_width -spacing $regfile_m5_spacing \
  -pitch $regfile_m5_pitch -offset $regfile_m5_offset
add_pdn_stripe -grid regfile -layer M6 -width $regfile_m6_width -spacing $regfile_m6_spacing \
  -pitch $regfile_m6_pitch -offset $regfile_m6_offset
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch $v6_cut_pitch
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# List the new shapes by layer, grown by the clearance
set clearance [expr {round($regfile_clearance * $dbu)}]
set new_shapes [dict create]
set added 0
set kept [dict create]
foreach shape [supply_shapes] {
  if {[dict exists $old_shapes $shape]} {
    dict set kept $shape 1
    continue
  }
  lassign $shape layer x_low y_low x_high y_high
  dict lappend new_shapes $layer [list [expr {$x_low - $clearance}] [expr {$y_low - $clearance}] \
    [expr {$x_high + $clearance}] [expr {$y_high + $clearance}]]
  incr added
}
if {[dict size $kept] != [dict size $old_shapes]} {
  error "grid: [expr {[dict size $old_shapes] - [dict size $kept]}] supply shapes of the start are gone"
}
set report [open $reports/grid_shapes.txt w]
dict for {layer boxes} $new_shapes {
  puts $report "$layer [llength $boxes]"
}
close $report
puts "grid: $added supply shapes added"

# Find the signal wires in the way
proc overlaps {layer x_low y_low x_high y_high} {
  global new_shapes
  if {![dict exists $new_shapes $layer]} {
    return 0
  }
  foreach box [dict get $new_shapes $layer] {
    lassign $box left bottom right top
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
      return 1
    }
  }
  return 0
}

set touched {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set hit 0
  while {!$hit && [$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set boxes [lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }]
    } else {
      set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach box $boxes {
      if {[overlaps {*}$box]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend touched $net
  }
}
set report [open $reports/grid_nets.txt w]
foreach net $touched {
  puts $report [$net getName]
}
close $report
puts "grid: [llength $touched] signal nets in the way of the new straps"


# Record each net's wire length before the repair
set lengths [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set lengths [$net getName] [[$net getWire] getLength]
}

# Repair the wires in the way
# The router keeps the routed wires and reroutes only what shorts or crowds the new shapes. A
# call stops when its count of markers no longer falls, and the next goes on from its wires.
# Without timing loaded the repair led a few nets round the files by over 100 um, and one of
# them broke the slew limit; with it, no net grew by more than 3 um.
for {set round 1} {$round <= 5} {incr round} {
  detailed_route -output_drc $reports/grid_route_drc.rpt -verbose 1
  set channel [open $reports/grid_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "grid: round $round leaves $markers markers"
  if {$markers == 0} break
}

if {$markers != 0} {
  error "grid: the router left $markers markers"
}

# Report the nets that the repair made longer
set limit [expr {round($regfile_detour * $dbu)}]
set longest 0
set grown 0
set report [open $reports/grid_growth.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $lengths $name] || [$net getWire] eq "NULL"} continue
  set growth [expr {[[$net getWire] getLength] - [dict get $lengths $name]}]
  if {$growth != 0} {
    puts $report [format "%s %.3f %.3f" $name [expr {[dict get $lengths $name] / double($dbu)}] [expr {$growth / double($dbu)}]]
  }
  set longest [expr {max($longest, $growth)}]
  if {$growth > $limit} {
    incr grown
  }
}
close $report
puts [format "grid: %d nets grew by more than %.1f um, the most by %.1f um" $grown $regfile_detour [expr {$longest / double($dbu)}]]

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
