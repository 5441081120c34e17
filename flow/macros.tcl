# Macro placement from the data flow

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Read the outline back from the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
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
puts [format "Outline: W %.3f, H %.3f, inner corner (%.3f, %.3f)" $width $height $notch_x $notch_y]

# Find the macros by master
# Within a kind, instance names order them: the banks by their index, the register files left
# before right, and the collocated memory before the above-row memory.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set banks [macros_of $block fakeram_256x128]
set regfiles [macros_of $block fakeregfile_64x64]
set motion_memories [macros_of $block fakeram_256x64]
set motion_memories [lsort -command {apply {{a b} {
  expr {[string match *col* [$b getName]] - [string match *col* [$a getName]]}
}}} $motion_memories]
if {[llength $banks] != 4 || [llength $regfiles] != 2 || [llength $motion_memories] != 2} {
  error "expected 4 window banks, 2 register files and 2 motion memories, found\
    [llength $banks], [llength $regfiles] and [llength $motion_memories]"
}

# Snap to a grid, and measure a master
proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc master_size {inst dbu} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Place one macro and fix it
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-6s (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# Place the window banks under the north edge, west of the notch
# From the notch edge westwards: a channel, a bank in R0 and one in MY facing it, backs a halo
# apart, then the second facing pair. Their pins are on one edge, which R0 turns west and MY east.
puts "Window banks:"
lassign [master_size [lindex $banks 0] $dbu] bank_width bank_height
set bank_y [expr {$core_top - $bank_height}]
set right_edge [expr {$notch_x - $notch_channel}]
set steps [list $bank_channel [expr {2 * $macro_halo}] $bank_channel]
for {set index 3} {$index >= 0} {incr index -1} {
  set x [snap [expr {$right_edge - $bank_width}] $site_width]
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  put_macro [lindex $banks $index] $x $bank_y $orientation
  if {$index > 0} {
    set right_edge [expr {$x - [lindex $steps [expr {$index - 1}]]}]
  }
}

# Place the current block register files and the motion memories
lassign [master_size [lindex $regfiles 0] $dbu] regfile_width regfile_height
lassign [master_size [lindex $motion_memories 0] $dbu] motion_width motion_height
if {![info exists regfile_arrangement] || $regfile_arrangement eq "facing"} {
  # Release 1.0: the register files face each other on the west edge
  # The west one is flush with the edge and faces east; the other faces it across a channel.
  puts "Current block register files:"
  set regfile_y [snap [expr {$regfile_bottom_fraction * $height}] $row_height]
  put_macro [lindex $regfiles 0] 0 $regfile_y MY
  put_macro [lindex $regfiles 1] [snap [expr {$regfile_width + $regfile_channel}] $site_width] $regfile_y R0

  # Place the motion memories in the south-west corner
  # The collocated memory is flush with the west edge and the lowest row, next to the col_ pins; the above-row memory
  # faces it across a channel, nearer the fin_ pins on the south edge.
  puts "Motion memories:"
  put_macro [lindex $motion_memories 0] 0 $core_bottom MY
  put_macro [lindex $motion_memories 1] [snap [expr {$motion_width + $motion_channel}] $site_width] $core_bottom R0
} elseif {$regfile_arrangement eq "stacked"} {
  # A narrower west leg: the register files stand one above the other on the west edge
  # Both are flush with the edge and face east across one channel, which the backs of the motion
  # memories and of the first bank close. The pair is centred on the band between the motion
  # memories and the banks, along which their buses run east to the alignment hub.
  set column [snap [expr {$regfile_width + $regfile_channel}] $site_width]
  set first_bank_x [expr {double([lindex [[lindex $banks 0] getLocation] 0]) / $dbu}]
  if {$first_bank_x < $column - 1e-6} {
    error [format "the first bank at x %.3f leaves no channel east of the register files, which need %.3f" \
      $first_bank_x $column]
  }
  puts "Current block register files:"
  set band_middle [expr {($core_bottom + $motion_height + $bank_y) / 2.0}]
  set lower_y [snap [expr {$band_middle - $regfile_height - $macro_halo}] $row_height]
  set upper_y [snap [expr {$lower_y + $regfile_height + 2 * $macro_halo}] $row_height]
  put_macro [lindex $regfiles 0] 0 $lower_y MY
  put_macro [lindex $regfiles 1] 0 $upper_y MY

  # Place the motion memories on the south edge, east of the register files' channel
  # The collocated memory faces east, the above-row memory west, across a channel of their own.
  puts "Motion memories:"
  put_macro [lindex $motion_memories 0] $column $core_bottom MY
  put_macro [lindex $motion_memories 1] [snap [expr {$column + $motion_width + $motion_channel}] $site_width] \
    $core_bottom R0
} else {
  error "unknown register file arrangement $regfile_arrangement"
}

# Cut the rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Add rows for the bank clock buffers at the north end of each bank channel
# The banks' clock pins are the northmost pins of their pin edges, and the channels are too narrow
# for tapped rows, so the nearest row lay 19 to 80 um away. A short stack of rows, with an end
# cap at each end, lets each bank's clock buffer stand beside its pin. A blockage between the end
# caps keeps the placer out of these rows until the clock tree stage lifts it.
proc row_orientation_at {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
  }
  error "no row at y $y to take the orientation from"
}
set row_site [[lindex [$block getRows] 0] getSite]
set site_step [$row_site getWidth]
set row_step [$row_site getHeight]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set top [$core yMax]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set mirrored {R0 MY MX R180}
puts "Bank channel rows:"
set channel 0
foreach {west east} $banks {
  set x_low [expr {int(ceil(double([[$west getBBox] xMax] + $halo_dbu) / $site_step)) * $site_step}]
  set x_high [expr {int(floor(double([[$east getBBox] xMin] - $halo_dbu) / $site_step)) * $site_step}]
  set sites [expr {($x_high - $x_low) / $site_step}]
  for {set row_index 1} {$row_index <= $clock_buffer_rows} {incr row_index} {
    set y [expr {$top - $row_index * $row_step}]
    set orientation [row_orientation_at $block $y]
    set name "ROW_[expr {$y / $row_step}]_bank_channel_$channel"
    odb::dbRow_create $block $name $row_site $x_low $y $orientation HORIZONTAL $sites $site_step
    foreach side {Left Right} x [list $x_low [expr {$x_high - $tap_width}]] {
      set cap [odb::dbInst_create $block $tap_master "PHY_EDGE_${name}_$side"]
      $cap setOrient [expr {$side eq "Left" ? $orientation : [dict get $mirrored $orientation]}]
      $cap setLocation $x $y
      $cap setPlacementStatus FIRM
    }
  }
  set y_low [expr {$top - $clock_buffer_rows * $row_step}]
  odb::dbBlockage_create $block [expr {$x_low + $tap_width}] $y_low [expr {$x_high - $tap_width}] $top
  puts [format "  between %s and %s: x %.3f to %.3f, y %.3f to %.3f" [$west getName] [$east getName] \
    [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] [expr {double($y_low) / $dbu}] \
    [expr {double($top) / $dbu}]]
  incr channel
}

write_db $::env(FLOW_OUTPUT)
