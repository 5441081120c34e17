# Rate-term isolation ECO on the routed block

source flow/settings.tcl
source flow/iso_insert.tcl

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
set stage_dir [file dirname $::env(FLOW_OUTPUT)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write each scene's worst slack, and the worst setup paths of func at the slow corner
proc report_step {step} {
  global reports
  set lines {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {side flag} {setup max hold min} {
      with_output_to_variable text [list report_checks -path_delay $flag -scenes $scene \
        -group_path_count 1 -format slack_only -digits 4]
      set slack [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] end]
      if {$slack eq ""} {
        error "no $flag slack was reported for scene $scene"
      }
      lappend lines [format "%s %s_slack_ps %.1f" $scene $side $slack]
    }
  }
  with_output_to_variable text {report_tns -max}
  lappend lines "func_slow setup_tns_ps [lindex [regexp -all -inline -- {-?[0-9]+\.?[0-9]*} $text] end]"
  report_check_types -max_slew -max_capacitance -violators > $reports/${step}_electrical.txt
  set channel [open $reports/${step}_electrical.txt]
  lappend lines "slew_and_capacitance_violations [regexp -all {VIOLATED} [read $channel]]"
  close $channel
  set channel [open $reports/${step}_figures.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  report_checks -path_delay max -scenes func_slow -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/${step}_setup_ends.txt
  report_checks -path_delay max -scenes func_slow -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/${step}_setup_paths.txt
}

# Read the free sites around each rate unit and SAD column
# A unit's box holds the middle 80% of its registers in x and in y.
proc report_free_sites {file} {
  global block dbu
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_sad_array\.g_column\\?\[([0-9]+)\\?\]\.(u_rate|u_sad)\.} [$inst getName] -> column unit]} {
      lassign [$inst getLocation] x y
      dict lappend boxes "$unit $column" [list $x $y]
    }
  }
  set channel [open $file w]
  puts $channel "unit column registers box_um2 cell_um2 free_percent"
  foreach key [lsort -dictionary [dict keys $boxes]] {
    set points [dict get $boxes $key]
    set count [llength $points]
    set xs [lsort -integer [lsearch -all -inline -index 0 -subindices $points *]]
    set ys [lsort -integer [lsearch -all -inline -index 1 -subindices $points *]]
    set x0 [lindex $xs [expr {$count / 10}]]
    set x1 [lindex $xs [expr {$count * 9 / 10}]]
    set y0 [lindex $ys [expr {$count / 10}]]
    set y1 [lindex $ys [expr {$count * 9 / 10}]]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts $channel [format "%s %d %.1f %.1f %.1f" $key $count [expr {$area / $dbu / $dbu}] \
      [expr {$used / $dbu / $dbu}] [expr {$area > 0 ? 100.0 * (1.0 - $used / $area) : 0.0}]]
  }
  close $channel
}
report_free_sites $reports/iso_free_sites.txt
if {[info exists ::env(FLOW_STOP_AFTER)] && $::env(FLOW_STOP_AFTER) eq "sites"} {
  puts "isolation: free sites read"
  exit
}

# Time the start by placement estimates, the measure of the ECO's placement
estimate_parasitics -placement
report_step iso_start_placed

# Record every cell's master and place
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

# Hold every placed cell in its place and size
set held {}
set locked {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Add the gates, the enable copies and the copies of the shared cells
set added [isolate_columns $reports/iso_counts.txt]
puts "isolation: [llength $added] cells added"

# Put each new cell at the centre of the cells that it drives
# Copies come first, as their loads are placed; the gates and enable copies follow their loads.
proc place_at_loads {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
  return 1
}
set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set unplaced [lmap inst $unplaced { expr {[place_at_loads $inst] ? [continue] : $inst} }]
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells have no placed load, such as [[lindex $unplaced 0] getName]"
}
global_connect

# Legalise the new cells into free sites
detailed_placement -max_displacement {30 10}

# Check that no placed cell moved
proc check_placed_cells {step} {
  global before locked
  set moved {}
  foreach inst $locked {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before [$inst getName]] ne $now} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] > 0} {
    error "$step moved or resized [llength $moved] placed cells, the first [lindex $moved 0]"
  }
}
check_placed_cells placement
check_placement -verbose

# Route the new nets and the nets whose pins changed
proc touched_nets {} {
  global block pins_before
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $net
    }
  }
  return $touched
}

proc route_touched {step} {
  global reports
  set touched [touched_nets]
  puts "$step: nets to route again: [llength $touched]"
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${step}_congestion.rpt
  return $touched
}
route_touched iso_place

# Judge the placement against the start by the same estimates
estimate_parasitics -placement
report_step iso_placed
write_db $stage_dir/5_4_iso_place.odb

# Repair slew, capacitance and setup on the new cells
# Placed cells stay held, so repair sizes only the new cells and adds buffers. Each repair's
# cells are legalised and their nets routed globally again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_cell_moves -verbose
detailed_placement -max_displacement {30 10}
check_placed_cells repair
route_touched iso_repair
global_connect
estimate_parasitics -placement
report_step iso_repaired
write_db $stage_dir/5_4_iso_repair.odb
if {[info exists ::env(FLOW_STOP_AFTER)] && $::env(FLOW_STOP_AFTER) eq "global_route"} {
  puts "isolation: stopped after global routing"
  exit
}

# Route in detail and time the extracted wires
detailed_route -output_drc $reports/iso_route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_step iso_routed

# Release the placed cells' hold
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_antennas -report_file $reports/iso_antennas.txt
write_db $::env(FLOW_OUTPUT)

# List the added cells and the routed nets
set channel [open $reports/iso_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
