# Routing test of the abstract

source flow/settings.tcl

set start [clock milliseconds]
set route $::env(FLOW_ROUTE_DIR)
set abstract $::env(FLOW_LEF)
file mkdir $route
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "views-route: FAIL, $message"
}

# Read the L from the outline DEF
set handle [open $::env(FLOW_OUTLINE)]
set outline_text [read $handle]
close $handle
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $outline_text -> def_units] ||
    ![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $outline_text -> polygon]} {
  error "views-route: no units or die area in $::env(FLOW_OUTLINE)"
}
set corners {}
foreach {x y} [regexp -all -inline {\-?\d+} $polygon] {
  lappend corners [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]]
}
set width [tcl::mathfunc::max {*}[lmap point $corners { lindex $point 0 }]]
set height [tcl::mathfunc::max {*}[lmap point $corners { lindex $point 1 }]]
set notch_x $width
set notch_y $height
foreach point $corners {
  lassign $point x y
  if {$x > 0 && $x < $notch_x} { set notch_x $x }
  if {$y > 0 && $y < $notch_y} { set notch_y $y }
}
if {[llength $corners] != 6 || [list $width $height] in $corners || [list $notch_x $notch_y] ni $corners} {
  error "views-route: the outline is not an L with its notch at the north-east corner: $corners"
}
puts [format "views-route: outline %.3f x %.3f um, notch from x %.3f and y %.3f" $width $height $notch_x $notch_y]

# Read the kit, the stand-ins and the abstract
# The stand-ins are the kit's own memory abstracts, read where they lie.
set standin_master fakeram7_64x256
read_lef $tech_lef
read_lef $platform_dir/lef/$standin_master.lef
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set master [$db findMaster ime]
if {[$master getWidth] != [dbu $width] || [$master getHeight] != [dbu $height]} {
  error "views-route: the abstract's size [microns [$master getWidth]] x [microns [$master getHeight]] is not the outline's"
}

# Sort the signal pins by the edge they lie on
# A pin off the outline goes to the nearest edge, and the router then finds whether it can be
# reached there.
set west_pins {}
set south_pins {}
set notch_pins {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] eq $max_routing_layer} {
        lappend supply_shapes [list $name {*}$shape]
      }
    }
    continue
  }
  if {[llength $shapes] != 1} {
    error "views-route: pin $name has [llength $shapes] shapes, not one"
  }
  lassign [lindex $shapes 0] layer left bottom right top
  set distances [list $left west_pins $bottom south_pins]
  if {$left >= [dbu $notch_x]} {
    lappend distances [expr {[dbu $notch_y] - $top}] notch_pins
  }
  set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  lappend $nearest [list $name {*}[lindex $shapes 0]]
  if {[lindex [lsort -integer -stride 2 -index 0 $distances] 0] != 0} {
    puts "views-route: pin $name lies inside the outline, nearest to the [lindex [split $nearest _] 0] edge"
  }
}
set signal_count [expr {[llength $west_pins] + [llength $south_pins] + [llength $notch_pins]}]
puts "views-route: [llength $west_pins] west, [llength $south_pins] south and [llength $notch_pins] notch pins,\
  [llength $supply_shapes] supply pin shapes on $max_routing_layer"
foreach pin $notch_pins {
  if {![string match ref_* [lindex $pin 0]]} {
    fail "pin [lindex $pin 0] on the notch edge is not a reference fill pin"
  }
}

# Size the channel in front of the notch pins
# Each wire leaves its pin on the pin layer and turns onto the horizontal layer just below or
# just above it to leave the notch eastwards. Half the tracks of those two layers are counted,
# because every wire ends in a via on its turn and the vias block the neighbouring tracks.
set channel_utilization 0.5
set channel_step 0.54
set pin_layer [$tech findLayer [lindex $notch_pins 0 1]]
set channel_layers {}
set tracks_per_um 0
foreach number [list [expr {[$pin_layer getRoutingLevel] - 1}] [expr {[$pin_layer getRoutingLevel] + 1}]] {
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $number && [$layer getDirection] eq "HORIZONTAL"} {
      set pitch [microns [$layer getPitch]]
      lappend channel_layers [list [$layer getName] $pitch]
      set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
    }
  }
}
set notch_xs [lsort -integer [lmap pin $notch_pins { lindex $pin 2 }]]
set pin_pitch [microns [expr {([lindex $notch_xs end] - [lindex $notch_xs 0]) / ([llength $notch_xs] - 1)}]]
set channel_need [expr {[llength $notch_pins] / ($channel_utilization * $tracks_per_um)}]
set channel [expr {ceil($channel_need / $channel_step - 1e-9) * $channel_step}]
puts [format "views-route: channel for %d notch pins on %s at %.3f um pitch:" \
  [llength $notch_pins] [$pin_layer getName] $pin_pitch]
foreach entry $channel_layers {
  lassign $entry name pitch
  puts [format "views-route:   %s at %.3f um pitch gives %.2f tracks/um" $name $pitch [expr {1.0 / $pitch}]]
}
puts [format "views-route:   %d / (%.2f x %.2f tracks/um) = %.3f um, %.3f um on the %.2f um step" \
  [llength $notch_pins] $channel_utilization $tracks_per_um $channel_need $channel $channel_step]

# Place the stand-ins on the channel
# They stand in a row with their south edges on the channel's north edge, from the notch's inner
# edge eastwards, 1 um apart, as many as fit in the notch.
set standin_spacing 1.0
set standin [$db findMaster $standin_master]
set standin_width [microns [$standin getWidth]]
set standin_height [microns [$standin getHeight]]
set standin_gap $channel
if {[info exists ::env(FLOW_STANDIN_GAP)] && $::env(FLOW_STANDIN_GAP) ne ""} {
  set standin_gap $::env(FLOW_STANDIN_GAP)
  puts "views-route: stand-ins moved to $standin_gap um above the notch edge"
}
set standin_y [expr {$notch_y + $standin_gap}]
set standins {}
set x [expr {$notch_x + $standin_spacing}]
while {$x + $standin_width + $standin_spacing <= $width} {
  lappend standins [list u_cache_[llength $standins] $x $standin_y]
  set x [expr {$x + $standin_width + $standin_spacing}]
}
if {![llength $standins] || $standin_y + $standin_height > $height} {
  error "views-route: no $standin_master fits into the notch above a channel of $channel um"
}
set standin_east [expr {[lindex $standins end 1] + $standin_width}]
puts [format "views-route: %d stand-ins %s (%.3f x %.3f um) from y %.3f, x %.3f to %.3f of the notch's %.3f to %.3f" \
  [llength $standins] $standin_master $standin_width $standin_height $standin_y \
  [lindex $standins 0 1] $standin_east $notch_x $width]
foreach entry $standins {
  lassign $entry name x y
  if {$y < $notch_y + $channel - 1e-6} {
    fail "stand-in $name lies in the channel"
  }
}

# Report what the stand-ins block
# The test adds no blockage of its own, so each stand-in blocks exactly the layers and area of
# its kit abstract. That abstract blocks only its lower metal layers, so the layers above stay
# open over the stand-ins, where a cache may well route wires of its own.
set standin_area [expr {double([$standin getWidth]) * [$standin getHeight]}]
set standin_blocks {}
foreach layer [$tech getLayers] {
  set covered [odb::newSetFromRect 0 0 0 0]
  foreach box [$standin getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set covered [odb::orSet $covered [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set area 0.0
  foreach rect [odb::getRectangles $covered] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  if {$area > 0} {
    lappend standin_blocks [$layer getName]
    puts [format "views-route: %s blocks %s over %.1f%% of its area" $standin_master [$layer getName] \
      [expr {100.0 * $area / $standin_area}]]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $standin_blocks &&
      [$layer getNumber] >= [[$tech findLayer $min_routing_layer] getNumber] &&
      [$layer getNumber] <= [[$tech findLayer $max_routing_layer] getNumber]} {
    lappend open_layers [$layer getName]
  }
}
puts "views-route: over the stand-ins the test's router may use [join $open_layers {, }]"

# Write the test's netlist and die
# The margin is a whole multiple of 8.64 um, the least common multiple of the track steps on M1 to
# M7, so the block's pins stay on the tracks of the test.
set margin 17.28
set top_def $route/test.def
set out [open $top_def w]
puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ime_route_test ;"
puts $out "UNITS DISTANCE MICRONS $dbu ;"
puts $out "DIEAREA ( [dbu -$margin] [dbu -$margin] ) ( [dbu [expr {$width + $margin}]] [dbu [expr {$height + $margin}]] ) ;"
puts $out "COMPONENTS [expr {1 + [llength $standins]}] ;"
puts $out "  - u_ime ime + FIXED ( 0 0 ) N ;"
foreach entry $standins {
  lassign $entry name x y
  puts $out "  - $name $standin_master + FIXED ( [dbu $x] [dbu $y] ) N ;"
}
puts $out "END COMPONENTS"
set signal_pins [concat $west_pins $south_pins $notch_pins]
puts $out "PINS $signal_count ;"
foreach pin $signal_pins {
  set name [lindex $pin 0]
  set direction [string toupper [[$master findMTerm $name] getIoType]]
  puts $out "  - $name + NET $name + DIRECTION $direction + USE SIGNAL ;"
}
puts $out "END PINS"

puts $out "SPECIALNETS 2 ;"
puts $out "  - VDD ( u_ime VDD ) + USE POWER ;"
puts $out "  - VSS ( u_ime VSS ) + USE GROUND ;"
puts $out "END SPECIALNETS"
puts $out "NETS $signal_count ;"
foreach pin $signal_pins {
  set name [lindex $pin 0]
  puts $out "  - $name ( PIN $name ) ( u_ime $name ) + USE SIGNAL ;"
}
puts $out "END NETS"
puts $out "END DESIGN"
close $out
read_def $top_def
set block [ord::get_db_block]
$block setCoreArea [$block getDieArea]
source $tracks_script

# Check that the block's pins lie on the test's tracks
proc tracks_of {block layer_name direction} {
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  return [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
}
set off_track 0
foreach pin $signal_pins {
  lassign $pin name layer left bottom right top
  set direction [[$tech findLayer $layer] getDirection]
  set centre [expr {$direction eq "HORIZONTAL" ? ($bottom + $top) / 2 : ($left + $right) / 2}]
  if {$centre ni [tracks_of $block $layer $direction]} {
    incr off_track
  }
}
if {$off_track} {
  fail "$off_track block pins lie off the test's tracks"
}

# Place the ports on the die's edges
# West and south ports face their block pin on its own track. The notch pins get ports on the
# east edge within the channel, on every second track of the two horizontal layers, the
# westernmost pin on the highest track so that no two wires cross.
foreach pin $west_pins {
  lassign $pin name layer left bottom right top
  place_pin -pin_name $name -layer $layer -pin_size [list [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]]] \
    -location [list [microns [expr {($right - $left) / 2 - [dbu $margin]}]] [microns [expr {($bottom + $top) / 2}]]]
}
foreach pin $south_pins {
  lassign $pin name layer left bottom right top
  place_pin -pin_name $name -layer $layer -pin_size [list [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]]] \
    -location [list [microns [expr {($left + $right) / 2}]] [microns [expr {($top - $bottom) / 2 - [dbu $margin]}]]]
}
set port_bottom $notch_y
if {[info exists ::env(FLOW_PORT_SHIFT)] && $::env(FLOW_PORT_SHIFT) ne ""} {
  set port_bottom [expr {$notch_y + $::env(FLOW_PORT_SHIFT)}]
  puts "views-route: notch pins' ports moved $::env(FLOW_PORT_SHIFT) um north, above the channel"
}
set slots {}
foreach entry $channel_layers {
  set name [lindex $entry 0]
  set index 0
  foreach y [tracks_of $block $name HORIZONTAL] {
    if {$y > [dbu $port_bottom] && $y < [dbu [expr {$port_bottom + $channel}]] && [incr index] % 2} {
      lappend slots [list $y $name]
    }
  }
}
set slots [lrange [lsort -integer -index 0 $slots] 0 [expr {[llength $notch_pins] - 1}]]
if {[llength $slots] < [llength $notch_pins]} {
  fail "the channel has [llength $slots] port places for [llength $notch_pins] notch pins"
}
lassign [lindex $west_pins 0] name layer left bottom right top
set port_length [expr {$right - $left}]
foreach pin [lsort -integer -decreasing -index 2 $notch_pins] slot $slots {
  lassign $slot y layer
  if {$y ne ""} {
    set port_width [[$tech findLayer $layer] getWidth]
    place_pin -pin_name [lindex $pin 0] -layer $layer -pin_size [list [microns $port_length] [microns $port_width]] \
      -location [list [microns [expr {[dbu [expr {$width + $margin}]] - $port_length / 2}]] [microns $y]]
  }
}

# Build the chip's grid
# M8 straps repeat every 21.6 um for each net, VDD at 5.4 um and VSS at 16.2 um in the block's
# coordinates, as the block's IR check assumes. M9 straps repeat every 43.2 um, VDD at 10.8 um
# and VSS at 32.4 um.
set strap_width 1.0
set m8_pitch 21.6
set m8_vdd 5.4
set m9_pitch 43.2
set m9_vdd 10.8
proc first_strap {vdd_position pitch} {
  global margin
  set offset [expr {fmod($vdd_position + $margin, $pitch)}]
  if {$offset < $pitch / 2} {
    return [list -starts_with POWER -offset $offset]
  }
  return [list -starts_with GROUND -offset [expr {$offset - $pitch / 2}]]
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer M8 -width $strap_width -pitch $m8_pitch -spacing [expr {$m8_pitch / 2 - $strap_width}] \
  {*}[first_strap $m8_vdd $m8_pitch] -extend_to_boundary
add_pdn_stripe -grid chip -layer M9 -width $strap_width -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - $strap_width}] \
  {*}[first_strap $m9_vdd $m9_pitch] -extend_to_boundary
add_pdn_connect -grid chip -layers {M8 M9}
define_pdn_grid -name block -macro -instances u_ime -halo 0
add_pdn_connect -grid block -layers {M7 M8}
pdngen
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals} message]} {
    fail "the grid of $net_name is not one connected net: $message"
  }
}

# Route globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer
tee -variable global_log [list global_route -allow_congestion -critical_nets_percentage 0 -verbose]
foreach line [split $global_log \n] {
  regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
if {![info exists overflow]} {
  error "views-route: no congestion total in the global router's report"
}
if {$overflow} {
  fail "global routing left an overflow of $overflow"
}

# Find the access points of the block's pins
# The router stops on a pin without one, so the error is kept as a result and routing goes on
# to show what else the abstract does.
if {[catch {tee -variable access_log [list pin_access -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer]} message]} {
  puts "views-route: pin access stopped with $message"
}
set access_messages [lsearch -all -inline -regexp [split $access_log \n] {No access point|without access}]
if {![regexp -line {^#access points\s*=\s*(\d+)} $access_log -> access_points] ||
    ![regexp -line {^#stdCellPinNoAp\s*=\s*(\d+)} $access_log -> pins_without_access]} {
  error "views-route: no access point counts in the router's report"
}
puts "views-route: $access_points access points, $pins_without_access pins without one"
foreach line $access_messages {
  puts "views-route: router: $line"
}
if {$pins_without_access || [llength $access_messages]} {
  fail "$pins_without_access pins have no access point"
}

# Route in detail
tee -variable detail_log [list detailed_route -output_drc $route/drc.rpt -verbose 1]
write_db $route/test.odb
puts "views-route: routed"
foreach line [lsearch -all -inline -regexp [split $detail_log \n] {No access point|without access}] {
  lappend access_messages $line
  fail "router: $line"
}

# Count the violations
# The router's count covers its own wires. The check of the whole layout also takes in the fixed
# shapes, among them the grid's V7 vias on the block's supply pins.
set route_violations [drt::detailed_route_num_drvs]
drt::check_drc -output_file $route/drc_final.rpt
set final_violations 0
set handle [open $route/drc_final.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr final_violations
  }
}
close $handle
if {!$final_violations && [file size $route/drc_final.rpt]} {
  error "views-route: no violation read from $route/drc_final.rpt"
}
puts "views-route: $route_violations violations after detailed routing, $final_violations in the whole layout"
if {$route_violations || $final_violations} {
  fail "$route_violations violations after detailed routing, $final_violations in the whole layout"
}

# Check that a wire joins every block pin to its port
# The wire is cut into pieces, each a rectangle with its layers (both of a via's), and pieces join
# where they share a layer and touch. A block pin counts as reached when the pieces joined to its
# port take in the pin's shape.
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    lappend pieces [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $pieces
}
proc touches {a b} {
  lassign $a layers_a a_left a_bottom a_right a_top
  lassign $b layers_b b_left b_bottom b_right b_top
  set shared 0
  foreach layer $layers_a {
    if {$layer in $layers_b} {
      set shared 1
    }
  }
  return [expr {$shared && $a_left <= $b_right && $b_left <= $a_right && $a_bottom <= $b_top && $b_bottom <= $a_top}]
}
proc joins {pieces from to} {
  set frontier [list $from]
  while {[llength $frontier]} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[touches $current $to]} {
      return 1
    }
    set rest {}
    foreach piece $pieces {
      if {[touches $current $piece]} {
        lappend frontier $piece
      } else {
        lappend rest $piece
      }
    }
    set pieces $rest
  }
  return 0
}
set pins_reached 0
set unrouted 0
foreach pin $signal_pins {
  lassign $pin name layer left bottom right top
  set pieces [wire_pieces [$block findNet $name]]
  if {![llength $pieces]} {
    incr unrouted
  }
  set reached 0
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set port [list [list [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[joins $pieces $port [list [list $layer] $left $bottom $right $top]]} {
        set reached 1
      }
    }
  }
  if {$reached} {
    incr pins_reached
  } else {
    puts "views-route: pin $name is not reached"
  }
}
puts "views-route: $pins_reached/$signal_count block pins joined to their ports, $unrouted nets without wire"
if {$pins_reached != $signal_count || $unrouted} {
  fail "[expr {$signal_count - $pins_reached}] block pins are not joined to their ports, $unrouted nets have no wire"
}

# Check each wire's distance to the block's obstructions
# The router does not count a wire that runs into the block's own obstruction at a pin, so the test
# measures it. Each wire piece must keep its layer's spacing to wide metal from the obstruction of
# that layer, the rule that the abstract's openings are derived from.
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set rect [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $obstructions [$layer getName]]} {
    set rect [odb::orSet [dict get $obstructions [$layer getName]] $rect]
  }
  dict set obstructions [$layer getName] $rect
}
set wide [expr {max([$master getWidth], [$master getHeight])}]
set crowded_nets 0
foreach pin $signal_pins {
  set name [lindex $pin 0]
  set crowded {}
  foreach piece [wire_pieces [$block findNet $name]] {
    lassign $piece layers x1 y1 x2 y2
    if {[llength $layers] != 1 || ![dict exists $obstructions $layers]} {
      continue
    }
    set spacing [[$tech findLayer $layers] getSpacing $wide [expr {max($x2 - $x1, $y2 - $y1)}]]
    set zone [odb::newSetFromRect [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    if {[llength [odb::getRectangles [odb::andSet $zone [dict get $obstructions $layers]]]] && $layers ni $crowded} {
      lappend crowded $layers
    }
  }
  if {[llength $crowded]} {
    incr crowded_nets
    puts "views-route: net $name has wire on [join $crowded { and }] closer to the block's obstruction than the layer's spacing to wide metal"
  }
}
puts "views-route: $crowded_nets nets with wire closer to the block's obstruction than the spacing to wide metal"
if {$crowded_nets} {
  fail "$crowded_nets nets have wire closer to the block's obstruction than the spacing to wide metal"
}

# Measure each notch net's wire in the channel
# A wire piece is taken along its centre line, which ends half the wire's width inside the piece.
# A net passes the channel when it has wire there, crosses the notch's east edge within it, and has
# no wire north of it east of the notch's inner edge, where the stand-ins stand.
proc centre_length {piece left bottom right top} {
  lassign $piece layers x1 y1 x2 y2
  if {$x2 - $x1 >= $y2 - $y1} {
    set half [expr {($y2 - $y1) / 2}]
    set centre [expr {($y1 + $y2) / 2}]
    if {$centre < $bottom || $centre > $top} {
      return 0
    }
    return [expr {max(0, min($x2 - $half, $right) - max($x1 + $half, $left))}]
  }
  set half [expr {($x2 - $x1) / 2}]
  set centre [expr {($x1 + $x2) / 2}]
  if {$centre < $left || $centre > $right} {
    return 0
  }
  return [expr {max(0, min($y2 - $half, $top) - max($y1 + $half, $bottom))}]
}
set channel_left [dbu $notch_x]
set channel_bottom [dbu $notch_y]
set channel_right [dbu $width]
set channel_top [dbu [expr {$notch_y + $channel}]]
set die_right [dbu [expr {$width + $margin}]]
set die_top [dbu [expr {$height + $margin}]]
set report [open $route/channel.tsv w]
puts $report "net\tpin_x_um\twire_in_channel_um\twire_north_um\tcrosses_east_edge\tthrough"
set channel_through 0
set channel_lengths {}
set layer_lengths {}
set north_total 0
foreach pin [lsort -integer -index 2 $notch_pins] {
  lassign $pin name layer left
  set inside 0
  set north 0
  set crosses 0
  foreach piece [wire_pieces [$block findNet $name]] {
    lassign $piece layers x1 y1 x2 y2
    if {[llength $layers] != 1} {
      continue
    }
    set length [centre_length $piece $channel_left $channel_bottom $channel_right $channel_top]
    incr inside $length
    dict incr layer_lengths $layers $length
    incr north [centre_length $piece $channel_left [expr {$channel_top + 1}] $die_right $die_top]
    set centre [expr {($y1 + $y2) / 2}]
    if {$x2 - $x1 >= $y2 - $y1 && $centre > $channel_bottom && $centre < $channel_top &&
        $x1 <= $channel_right && $x2 >= $channel_right} {
      set crosses 1
    }
  }
  set through [expr {$inside > 0 && !$north && $crosses}]
  incr channel_through $through
  incr north_total $north
  lappend channel_lengths $inside
  puts $report [format "%s\t%.3f\t%.3f\t%.3f\t%s\t%s" $name [microns $left] [microns $inside] [microns $north] \
    [expr {$crosses ? "yes" : "no"}] [expr {$through ? "yes" : "no"}]]
  if {!$through} {
    puts [format "views-route: net %s does not pass the channel: %.3f um of wire in it, %.3f um north of it, %s the east edge" \
      $name [microns $inside] [microns $north] [expr {$crosses ? "crosses" : "does not cross"}]]
  }
}
close $report
set channel_lengths [lsort -integer $channel_lengths]
set channel_total [tcl::mathop::+ 0 {*}$channel_lengths]
set layer_figures {}
foreach {name length} [lsort -stride 2 -index 0 $layer_lengths] {
  if {$length} {
    lappend layer_figures [format "%s %.1f" $name [microns $length]]
  }
}
puts [format "views-route: %d/%d notch nets pass the channel, %.3f to %.3f um of wire each in it, %.1f um in all (%s), %.3f um north of it" \
  $channel_through [llength $notch_pins] [microns [lindex $channel_lengths 0]] [microns [lindex $channel_lengths end]] \
  [microns $channel_total] [join $layer_figures ", "] [microns $north_total]]
if {$channel_through != [llength $notch_pins]} {
  fail "[expr {[llength $notch_pins] - $channel_through}] notch nets do not pass the channel"
}

# Check the chip's straps and their vias to the block's supply pins
# Each M8 strap must sit where the block's IR check assumes, and each M7 supply pin needs a V7
# via of its own net to an M8 strap.
set straps {}
set vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq $max_routing_layer && [[$via getTopLayer] getName] eq "M8"} {
          dict lappend vias $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
        dict lappend straps $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach net_name {VDD VSS} position [list $m8_vdd [expr {$m8_vdd + $m8_pitch / 2}]] {
  set misplaced 0
  foreach strap [dict get $straps $net_name] {
    set centre [microns [expr {([lindex $strap 1] + [lindex $strap 3]) / 2}]]
    set phase [expr {fmod($centre - $position + 100 * $m8_pitch, $m8_pitch)}]
    if {$phase > 0.001 && $phase < $m8_pitch - 0.001} {
      incr misplaced
    }
  }
  puts "views-route: [llength [dict get $straps $net_name]] M8 straps of $net_name, $misplaced off the 21.6 um pitch"
  if {$misplaced} {
    fail "$misplaced M8 straps of $net_name are off the pitch that the IR check assumes"
  }
}
set supplies_joined 0
foreach shape $supply_shapes {
  lassign $shape net_name layer left bottom right top
  set joined 0
  foreach via [dict get $vias $net_name] {
    lassign $via via_left via_bottom via_right via_top
    if {$via_left >= $left && $via_right <= $right && $via_bottom >= $bottom && $via_top <= $top} {
      foreach strap [dict get $straps $net_name] {
        lassign $strap strap_left strap_bottom strap_right strap_top
        if {$via_bottom >= $strap_bottom && $via_top <= $strap_top && $via_left >= $strap_left && $via_right <= $strap_right} {
          set joined 1
        }
      }
    }
  }
  if {$joined} {
    incr supplies_joined
  } else {
    puts "views-route: $net_name pin at x [microns $left] has no via to an M8 strap"
  }
}
puts "views-route: $supplies_joined/[llength $supply_shapes] supply pins joined to M8"
if {$supplies_joined != [llength $supply_shapes]} {
  fail "[expr {[llength $supply_shapes] - $supplies_joined}] supply pins have no via to an M8 strap"
}

# Measure the abstract's obstructions
set obstructed {}
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  set rect [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $obstructed $name]} {
    set rect [odb::orSet [dict get $obstructed $name] $rect]
  }
  dict set obstructed $name $rect
}

# Write the summary
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [open $route/summary.txt w]
puts $summary "abstract $abstract"
puts $summary [format "outline_um %.3f %.3f notch_from %.3f %.3f" $width $height $notch_x $notch_y]
puts $summary [format "margin_um %.3f" $margin]
puts $summary [format "channel_um %.3f needed %.3f for %d notch pins at %.2f of %.2f tracks/um on %s" \
  $channel $channel_need [llength $notch_pins] $channel_utilization $tracks_per_um [join [lmap entry $channel_layers { lindex $entry 0 }] " and "]]
puts $summary [format "standins %d %s from y %.3f, x %.3f to %.3f" [llength $standins] $standin_master $standin_y \
  [lindex $standins 0 1] $standin_east]
puts $summary "standin_blocks [join $standin_blocks " "], open above: [join $open_layers " "]"
puts $summary [format "channel_nets_through %d/%d" $channel_through [llength $notch_pins]]
puts $summary [format "channel_wire_um %.3f to %.3f a net, %.1f in all, %s" [microns [lindex $channel_lengths 0]] \
  [microns [lindex $channel_lengths end]] [microns $channel_total] [join $layer_figures ", "]]
puts $summary [format "channel_wire_north_um %.3f" [microns $north_total]]
puts $summary "pins_reached $pins_reached/$signal_count"
puts $summary "access_points $access_points"
puts $summary "pins_without_access $pins_without_access"
puts $summary "access_messages [llength $access_messages]"
puts $summary "unrouted_nets $unrouted"
puts $summary "nets_near_obstruction $crowded_nets"
puts $summary "global_overflow $overflow"
puts $summary "drc_detailed_route $route_violations"
puts $summary "drc_whole_layout $final_violations"
puts $summary "supply_pins_joined $supplies_joined/[llength $supply_shapes]"
puts $summary "supply_vias [llength [concat {*}[dict values $vias]]]"
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $obstructed $name]} {
    set area 0
    foreach rect [odb::getRectangles [dict get $obstructed $name]] {
      set area [expr {$area + double([$rect dx]) * [$rect dy]}]
    }
    puts $summary [format "obstruction_um2 %s %.3f" $name [expr {$area / $dbu / $dbu}]]
  }
}
puts $summary [format "runtime_s %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
puts $summary "result $result"
close $summary
puts "views-route: wrote $route/summary.txt"
if {[llength $failures]} {
  puts "views-route: FAIL, [llength $failures] checks failed"
  exit 1
}
puts "views-route: PASS"
