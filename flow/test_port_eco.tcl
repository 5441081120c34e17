# Port buffer of test_mode on the routed block

# Both modes hold test_mode still, and the block's port net reached the test bypass gates of the
# two reset synchronizers with no buffer. The timing models are written from constraints without a
# driving cell, where that net switches in under a picosecond. The timer that reads the models back
# takes a gate's output slew from every input arc, the held test_mode input's among them, while the
# model writer leaves the arcs of held inputs out. At the compact build's core bypass gate the held
# edge so gave the gate an early slew of 8.5 ps in the timer and 13.3 ps in the model, from rst_n,
# and each early delay from rst_n to the ready outputs in shift mode read 1.2 to 1.3 ps later in the
# model than in the netlist at SS, where the views check allows 1 ps. A held edge much slower than
# the live ones does the same to the late delays where test_mode enters a gate on the reset's late
# path.
#
# The stage puts a buffer between the port and its loads, of the kind that the make gives in
# FLOW_TEST_PORT_BUFFER. A hold buffer gives the held net an edge of about 60 ps at the bypass
# gates, slower than the rst_n edge there, and brought the largest difference of model and netlist
# on the compact, 1.1 and low-power revisions' arcs from rst_n to 0.01, 0.17 and 0.06 ps. The
# grade revision's held net also reaches the gate that joins the bypass to the synchronized reset,
# 25 um from the port and on the late path; the hold buffer's edge of 194 ps there made the
# timer's late delays 1.36 ps longer than the model's, and BUFx2's edge of 69 ps 0.39 ps. The
# buffer also keeps the chip's own driver of test_mode out of the block's internal timing.

source flow/settings.tcl
source flow/reset/settings.tcl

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
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
set reports $::env(FLOW_REPORTS)
set db [ord::get_db]
set block [ord::get_db_block]

set port_name test_mode
set buffer_name test_port_buffer

# Take out the fill, which goes back in at the end
set fill 0
set fill_masters [lmap name $fill_cells { $db findMaster $name }]
foreach inst [$block getInsts] {
  if {[$inst getMaster] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "test port: $fill fill cells taken out"

# Every cell's place before the edit
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Put the buffer between the port and every cell that reads it
global_route -start_incremental
set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL"} {
  error "test port: no port $port_name"
}
set port_net [$bterm getNet]
set loads [lmap iterm [$port_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
if {[llength $loads] == 0 || [llength $loads] != [llength [$port_net getITerms]]} {
  error "test port: $port_name has [llength [$port_net getITerms]] pins on its net, [llength $loads] of them inputs"
}
if {[$block findInst $buffer_name] ne "NULL"} {
  error "test port: the block already has $buffer_name"
}
set buffer_master $::env(FLOW_TEST_PORT_BUFFER)
set master [$db findMaster $buffer_master]
if {$master eq "NULL"} {
  error "test port: no master $buffer_master"
}
set held_net [odb::dbNet_create $block ${port_name}_held]
set buffer [odb::dbInst_create $block $master $buffer_name]
set xs {}
set ys {}
foreach bpin [$bterm getBPins] {
  set box [$bpin getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach iterm $loads {
  set inst [$iterm getInst]
  puts "test port: [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) reads the buffer"
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
  $iterm disconnect
  $iterm connect $held_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $held_net

# The slowest edge of the held net at its loads, at the slow corner
# The test controls are freed for the measure, since the timer passes no edge from a held input.
proc held_edge {net} {
  free_test_controls
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew eq "" || ![string is double $slew]} {
        error "test port: no $property at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  hold_test_controls
  return $worst
}

# Place it at the centre of the port and its loads
$buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
$buffer setPlacementStatus PLACED
global_connect

# Legalize it, every other cell held in its place
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $reset_displacement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [$buffer getLocation] x y
puts "test port: $buffer_name ($buffer_master) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"

# No cell of the start may have moved
set moved 0
dict for {name cell} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $cell} {
    incr moved
  }
}
if {$moved > 0} {
  error "test port: $moved cells of the start moved or changed"
}

# Route the two nets
set touched [list $port_net $held_net]
set channel [open $reports/test_port_nets.txt w]
foreach net $touched {
  puts $channel [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $channel
global_route -end_incremental -congestion_report_file $reports/test_port_congestion.rpt
global_connect
detailed_route -output_drc $reports/test_port_route_drc.rpt -verbose 1

# Time the block on the router's extraction
# Both modes hold test_mode, so no path of either mode runs through the buffer; setup must still
# be met at every end.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts [format "test port: the held net's slowest edge at its loads is %.1f ps on the router's extraction" \
  [held_edge $held_net]]
foreach scene {func_slow shift_slow} {
  with_output_to_variable text [list report_checks -path_delay max -scenes $scene -format slack_only -digits 2]
  set worst [lindex [lsort -real [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]] 0]
  if {$worst eq "" || $worst < 0} {
    error "test port: worst setup slack of $scene is $worst ps"
  }
  puts "test port: worst setup slack of $scene $worst ps"
}

# Put the fill back
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
