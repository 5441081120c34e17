# Pin placement by interface

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)

# Read the outline back from the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x $width
set notch_y $height
foreach point [[$block getDieAreaPolygon] getPoints] {
  set x [expr {double([lindex $point 0]) / $dbu}]
  set y [expr {double([lindex $point 1]) / $dbu}]
  if {$x > 0 && $x < $notch_x} { set notch_x $x }
  if {$y > 0 && $y < $notch_y} { set notch_y $y }
}

# Collect the ports of each interface
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}
set reference_ports [ports_of {ref_*}]
set current_ports [ports_of {cur_*}]
set collocated_ports [ports_of {col_*}]
set final_ports [ports_of {fin_*}]
set result_ports [ports_of {res_*}]
set ring_ports [ports_of {ring_*}]
set control_ports [ports_of {clk cfg_clk rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*}]
set placed [concat $reference_ports $current_ports $collocated_ports $final_ports $result_ports \
  $ring_ports $control_ports]
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $placed} {
    error "port [$port getName] belongs to no interface of the pin plan"
  }
}

# Find the stretches of an edge that no macro covers
# A macro flush with the die edge blocks the pin layer there.
proc free_spans {block dbu side length} {
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_low [expr {double([$box xMin]) / $dbu}]
    set y_low [expr {double([$box yMin]) / $dbu}]
    set x_high [expr {double([$box xMax]) / $dbu}]
    set y_high [expr {double([$box yMax]) / $dbu}]
    if {$side eq "left" && $x_low == 0} { lappend covered [list $y_low $y_high] }
    if {$side eq "bottom" && $y_low == 0} { lappend covered [list $x_low $x_high] }
  }
  set spans {}
  set start 0.0
  foreach range [lsort -real -index 0 $covered] {
    lassign $range low high
    if {$low > $start} { lappend spans [list $start $low] }
    set start [expr {max($start, $high)}]
  }
  if {$start < $length} { lappend spans [list $start $length] }
  return $spans
}
set west_spans [free_spans $block $dbu left $height]
set south_spans [free_spans $block $dbu bottom $width]
puts "West edge free: $west_spans"
puts "South edge free: $south_spans"
if {[llength $west_spans] < 2 || [llength $south_spans] < 1} {
  error "the macros leave too few free stretches on the west and south edges"
}

# Keep a margin from the macros at each end of a stretch
proc region {side span from to} {
  global pin_corner_avoidance macro_halo
  lassign $span low high
  set low [expr {$low + $macro_halo + $pin_corner_avoidance}]
  set high [expr {$high - $macro_halo - $pin_corner_avoidance}]
  set length [expr {$high - $low}]
  format "%s:%.3f-%.3f" $side [expr {$low + $from * $length}] [expr {$low + $to * $length}]
}

# Place the ref_ pins on the notch's horizontal inner edge
# They start at the inner corner, control first, because the eastern bank faces the whole vertical
# inner edge and blocks M1 to M4 there. The edge is no side of the bounding box, so each pin is
# placed by itself on the tracks of the pin layer, inside the die and ending on the edge.
set layer [[ord::get_db_tech] findLayer $pin_layer_horizontal_edge]
set track_pitch [expr {double([$layer getPitch]) / $dbu}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]

# Space the ref_ pins for a blockage strip between them
# A shape of the layer twice its minimum width needs the wide spacing. The pins stand so far apart
# that a wide piece of the strip fits between the spacings around two pins.
set wide_width [expr {2 * [$layer getWidth]}]
set spacing [$layer findV55Spacing $wide_width [$layer getWidth]]
set spacing_um [expr {double($spacing) / $dbu}]
set pitch_tracks [expr {int(ceil(($pin_width + 2 * $spacing_um + double($wide_width) / $dbu) / $track_pitch))}]
set pitch [expr {$track_pitch * $pitch_tracks}]
set offset [expr {double([lindex [[$block findTrackGrid $layer] getGridX] 0]) / $dbu}]
set ordered [concat [lsearch -all -inline -not -glob $reference_ports ref_tdata*] \
  [lsearch -all -inline -glob $reference_ports ref_tdata*]]
set x [expr {$offset + ceil(($notch_x + $pin_corner_avoidance - $offset) / $track_pitch) * $track_pitch}]
set pin_length [expr {2 * $pin_width + $track_pitch}]
set pin_y [expr {$notch_y - $pin_length / 2}]
set pin_centres {}
foreach port $ordered {
  place_pin -pin_name $port -layer $pin_layer_horizontal_edge -location [list $x $pin_y] \
    -pin_size [list $pin_width $pin_length]
  lappend pin_centres $x
  set x [expr {$x + $pitch}]
}
if {$x > $width - $pin_corner_avoidance} {
  error "the ref_ pins overrun the notch edge"
}

# Lift the pin layer's blockage over the notch off the edge by the layer's wide spacing
# The blockage abutted each ref_ pin's end, which the router marks as a short and an end-of-line
# fault. Any shape in the gap would sit closer to the blockage than that spacing, so the router
# still puts nothing there.
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set moved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $pin_layer_horizontal_edge || [$box yMin] != $notch_y_dbu} continue
  set corners [list [$box xMin] [expr {[$box yMin] + $spacing}] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer {*}$corners
  puts [format "Lifted the %s blockage over the notch %.3f um off the edge" $pin_layer_horizontal_edge \
    [expr {double($spacing) / $dbu}]]
  incr moved
}
if {!$moved} {
  error "no $pin_layer_horizontal_edge blockage lies on the notch edge"
}

# Keep other shapes of the pin layer a wide spacing below the notch edge
# Sign-off reads the notch beyond the die edge as a wide obstruction, which the lifted blockage
# no longer shows the router, and found a wire 0.059 um below the edge. A strip of blockage
# along the edge, one spacing high and open a spacing around each ref_ pin, restores that
# distance for everything but the pins.
set strip_low [expr {round(($notch_y - $spacing_um) * $dbu)}]
set strip_from $notch_x
foreach centre [concat $pin_centres [list [expr {$width + $spacing_um + $pin_width / 2}]]] {
  set strip_to [expr {min($width, $centre - $pin_width / 2 - $spacing_um)}]
  if {$strip_to > $strip_from} {
    odb::dbObstruction_create $block $layer [expr {round($strip_from * $dbu)}] $strip_low \
      [expr {round($strip_to * $dbu)}] $notch_y_dbu
  }
  set strip_from [expr {$centre + $pin_width / 2 + $spacing_um}]
}

# Place the other pins by region
# West edge, from the south: col_ between the motion memories and the register files, then cur_
# above the register files, the clocks, resets and test ports, and the ring in the north-west.
# South edge: fin_ next to the above-row memory and res_ at the middle.
# The stretches just below and just above the register files on the west edge
set regfile_low {}
set regfile_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64" || [[$inst getBBox] xMin] != 0} continue
  set low [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set high [expr {double([[$inst getBBox] yMax]) / $dbu}]
  if {$regfile_low eq "" || $low < $regfile_low} { set regfile_low $low }
  if {$regfile_high eq "" || $high > $regfile_high} { set regfile_high $high }
}
set below_regfiles {}
set above_regfiles {}
foreach span $west_spans {
  if {$regfile_low ne "" && abs([lindex $span 1] - $regfile_low) < 1e-6} { set below_regfiles $span }
  if {$regfile_high ne "" && abs([lindex $span 0] - $regfile_high) < 1e-6} { set above_regfiles $span }
}
if {$below_regfiles eq "" || $above_regfiles eq ""} {
  error "no free stretch of the west edge borders the register files"
}
set_io_pin_constraint -pin_names $collocated_ports -region [region left $below_regfiles 0.0 1.0]
set_io_pin_constraint -pin_names $current_ports -region [region left $above_regfiles 0.0 0.45]
set_io_pin_constraint -pin_names $control_ports -region [region left $above_regfiles 0.5 0.7]
set_io_pin_constraint -pin_names $ring_ports -region [region left $above_regfiles 0.75 1.0]
set south [lindex $south_spans end]
set south_length [expr {[lindex $south 1] - [lindex $south 0]}]
set middle_from [expr {($width / 2 - [lindex $south 0]) / $south_length - 0.2}]
set_io_pin_constraint -pin_names $final_ports -region [region bottom $south 0.0 [expr {$middle_from - 0.05}]]
set_io_pin_constraint -pin_names $result_ports -region [region bottom $south $middle_from [expr {$middle_from + 0.4}]]
place_pins -hor_layers $pin_layer_vertical_edge -ver_layers $pin_layer_horizontal_edge \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -corner_avoidance $pin_corner_avoidance -exclude top:* -exclude right:*

# Put the pins of each edge in the order of a given layout
# A build on an outline of its own keeps each pin on the edge and in the order of release 1.0,
# so that the chip's wiring to the slot does not cross. The pin placer orders pins within an
# interface by the netlist's connections; here the names are dealt out again over the places it
# chose on each edge, in the order that the given DEF has them.
proc pin_edge {x y notch_x notch_y} {
  if {$x <= 1.0} { return west }
  if {$y <= 1.0} { return south }
  return notch
}
if {[info exists ::env(FLOW_PIN_ORDER_DEF)] && $::env(FLOW_PIN_ORDER_DEF) ne ""} {
  set channel [open $::env(FLOW_PIN_ORDER_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
    error "$::env(FLOW_PIN_ORDER_DEF) gives no distance units"
  }
  set order {}
  foreach {match name x_low y_low x_high y_high x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $text] {
    set x_um [expr {double($x + ($x_low + $x_high) / 2.0) / $def_units}]
    set y_um [expr {double($y + ($y_low + $y_high) / 2.0) / $def_units}]
    set edge [pin_edge $x_um $y_um 0 0]
    dict lappend order $edge [list $name [expr {$edge eq "west" ? $y_um : $x_um}]]
  }
  set tech [ord::get_db_tech]
  set dealt 0
  dict for {edge entries} $order {
    set names [lmap entry [lsort -real -index 1 $entries] { lindex $entry 0 }]
    set places {}
    foreach name $names {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "pin $name of $::env(FLOW_PIN_ORDER_DEF) is no port of the netlist"
      }
      set pins [$port getBPins]
      if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "pin $name has no single shape to deal out"
      }
      set pin [lindex $pins 0]
      set box [lindex [$pin getBoxes] 0]
      set x_um [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y_um [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[pin_edge $x_um $y_um $notch_x $notch_y] ne $edge} {
        error "pin $name stands on the $edge edge in $::env(FLOW_PIN_ORDER_DEF), not here"
      }
      lappend places [list [expr {$edge eq "west" ? $y_um : $x_um}] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]]
    }
    set places [lsort -real -index 0 $places]
    foreach name $names place $places {
      set port [$block findBTerm $name]
      odb::dbBPin_destroy [lindex [$port getBPins] 0]
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin [$tech findLayer [lindex $place 1]] {*}[lrange $place 2 5]
      $pin setPlacementStatus [lindex $place 6]
      incr dealt
    }
    puts "Dealt out [llength $names] pins of the $edge edge in the order of $::env(FLOW_PIN_ORDER_DEF)"
  }
  set signal_ports [llength [lsearch -all -not -inline [lmap port [$block getBTerms] { $port getSigType }] {[PG]*}]]
  if {$dealt != $signal_ports} {
    error "$::env(FLOW_PIN_ORDER_DEF) orders $dealt signal pins, the netlist has $signal_ports"
  }
}

# Copy the signal pins of the layout in place
# A grade that drops into the place of release 1.0 takes each signal pin's layer and shape from
# the DEF of 1.0's floorplan, since the pin placer orders pins by the netlist's connections.
if {[info exists ::env(FLOW_PINS_DEF)] && $::env(FLOW_PINS_DEF) ne ""} {
  set channel [open $::env(FLOW_PINS_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != $dbu} {
    error "$::env(FLOW_PINS_DEF) is not in the database's units"
  }
  set tech [ord::get_db_tech]
  set copied 0
  foreach {match name layer_name x_low y_low x_high y_high status x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $text] {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "pin $name of $::env(FLOW_PINS_DEF) is no port of the netlist"
    }
    set box [list $layer_name [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]

    # Keep the fixed pins, which this stage placed by itself, after checking them
    if {$status eq "FIXED"} {
      set shapes [lmap pin [$port getBPins] { lmap shape [$pin getBoxes] {
        list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      } }]
      if {$shapes ne [list [list $box]]} {
        error "fixed pin $name is at $shapes here and at $box in $::env(FLOW_PINS_DEF)"
      }
      incr copied
      continue
    }

    # Replace the placed pins
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer_name] {*}[lrange $box 1 end]
    $pin setPlacementStatus PLACED
    incr copied
  }
  set signal_ports [llength [lsearch -all -not -inline [lmap port [$block getBTerms] { $port getSigType }] {[PG]*}]]
  puts "Took $copied signal pins of $signal_ports from $::env(FLOW_PINS_DEF)"
  if {$copied != $signal_ports} {
    error "$::env(FLOW_PINS_DEF) holds $copied signal pins, the netlist $signal_ports"
  }
}

write_db $::env(FLOW_OUTPUT)
