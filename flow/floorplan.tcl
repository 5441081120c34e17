# L-shaped floorplan

source flow/settings.tcl

# Read the netlist and its views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

# Measure the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the frozen outline
# A build on an outline of its own may give the notch's size, which then stays that of the
# reference cache's SRAMs, in place of its corner's share of the outline.
set width $outline_width
set height $outline_height
if {[info exists notch_width] && [info exists notch_height]} {
  set notch_x [expr {round(($width - $notch_width) / $x_step) * $x_step}]
  set notch_y [expr {round(($height - $notch_height) / $y_step) * $y_step}]
} else {
  set notch_x [expr {round($notch_x_fraction * $width / $x_step) * $x_step}]
  set notch_y [expr {round($notch_y_fraction * $height / $y_step) * $y_step}]
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "Outline: W %.3f um, H %.3f um, notch from x %.3f and y %.3f" $width $height $notch_x $notch_y]
puts [format "Areas: cells %.1f um2, macros %.1f um2, L %.1f um2, box %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $l_area [expr {$width * $height}] $utilization]

# Make the die and the rows in the L
# The outline runs counterclockwise from the south-west corner; the north-east notch is left out.
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
# Keep the rows one row inside the south and north edges
# A row's rails are centred on its edges, so rows that ended on the die edge put rail, via and
# strap metal up to 23 nm past the outline.
set core_outline [list 0 $row_height $width $row_height $width $notch_y $notch_x $notch_y \
  $notch_x [expr {$height - $row_height}] 0 [expr {$height - $row_height}]]
initialize_floorplan -die_area $outline -core_area $core_outline -site $site
source $tracks_script

# End the row under the notch at the inner corner
# Its upper rail would lie on the notch edge, where the blockages leave no room for it.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y_dbu || [$box xMax] <= $notch_x_dbu} continue
  set row_site [$row getSite]
  set sites [expr {($notch_x_dbu - [$box xMin]) / [$row_site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orientation HORIZONTAL $sites [$row_site getWidth]
}

# Block the notch on every layer
# The notch is outside the die, and the polygon floorplan already blocks it for placement and on
# each layer. Add what is missing, so that no later step puts anything there.
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
proc covers_notch {box notch_box} {
  expr {[$box xMin] <= [lindex $notch_box 0] && [$box yMin] <= [lindex $notch_box 1]
    && [$box xMax] >= [lindex $notch_box 2] && [$box yMax] >= [lindex $notch_box 3]}
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_notch $box $notch_box]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_notch [$blockage getBBox] $notch_box]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  odb::dbBlockage_create $block {*}$notch_box
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked_layers} {
    odb::dbObstruction_create $block $layer {*}$notch_box
    puts "Blocked the notch on [$layer getName]"
  }
}

# Record the outline figures
set figures [open $::env(FLOW_REPORTS)/floorplan_outline.txt w]
puts $figures [format "width_um %.3f" $width]
puts $figures [format "height_um %.3f" $height]
puts $figures [format "notch_x_um %.3f" $notch_x]
puts $figures [format "notch_y_um %.3f" $notch_y]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "l_area_um2 %.1f" $l_area]
puts $figures [format "box_area_um2 %.1f" [expr {$width * $height}]]
puts $figures [format "utilization_pct %.2f" $utilization]
close $figures

write_db $::env(FLOW_OUTPUT)
