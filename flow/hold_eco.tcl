# Hold ECO on the routed block

source flow/settings.tcl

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

# Read a scene's worst slack, late or early
proc scene_slack {scene flag} {
  with_output_to_variable text [list report_checks -path_delay $flag -scenes $scene \
    -group_path_count 1 -format slack_only -digits 4]
  set slack [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] end]
  if {$slack eq ""} {
    error "no $flag slack was reported for scene $scene"
  }
  return $slack
}

# Write each scene's worst slack and the hold ends below the target
proc report_step {step target} {
  global reports
  set lines {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {side flag} {setup max hold min} {
      lappend lines [format "%s %s_slack_ps %.1f" $scene $side [scene_slack $scene $flag]]
    }
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/${step}_electrical.txt
  set channel [open $reports/${step}_electrical.txt]
  set violations [regexp -all {VIOLATED} [read $channel]]
  close $channel
  lappend lines "slew_and_capacitance_violations $violations"
  set channel [open $reports/${step}_figures.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  foreach mode {func shift} {
    report_checks -path_delay min -scenes ${mode}_fast -slack_max $target -group_path_count 100000 \
      -format end -digits 1 > $reports/${step}_hold_ends_$mode.txt
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap} -digits 1 > $reports/${step}_hold_paths_$mode.txt
  }
}

# Time the released layout on its extracted wires
# Hold is aimed a few ps above the target, since sign-off extracts the wires with its own tool.
set hold_target 10.0
set hold_aim 13.0
set setup_guard 25.0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_step eco_before $hold_target

# Repair hold in rounds
# Routing a net again changes its tree, so a load that was not padded can lose hold on the new
# wires. Each round pads the ends below the aim on the wires of the round before, places the new
# cells, routes their nets and extracts again.
proc hold_round {round} {
  global block reports stage_dir hold_aim setup_guard hold_cells

  # Record every cell's master and place, and every net's pins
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

  # Insert hold cells
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_aim -setup_margin $setup_guard -skip_size_down -skip_cell_moves \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -hold_missed_only -verbose

  # Size the new cells for their loads
  # A delay cell is a weak driver, and in front of a memory's data pin it broke the slew limit
  # at the slow corner.
  repair_design
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # Count the new cells and any change to a placed one
  set added {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  set removed [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}]
  puts "Round $round: hold cells added: [llength $added]"
  if {[llength $changed] > 0 || $removed > 0} {
    error "round $round resized [llength $changed] placed cells and removed $removed"
  }
  set channel [open $reports/eco_hold_cells.txt a]
  foreach inst $added {
    puts $channel [format "%d %s %s" $round [$inst getName] [[$inst getMaster] getName]]
  }
  close $channel

  # Place only the new cells
  # The placed cells stay locked, so legalizing moves the new cells alone into free sites.
  detailed_placement -max_displacement {20 5}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst $locked {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before [$inst getName]] ne $now} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] > 0} {
    error "round $round moved [llength $moved] placed cells, the first [lindex $moved 0]"
  }
  check_placement -verbose
  write_db $stage_dir/5_2_hold_place_$round.odb

  # Find the nets whose pins changed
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
  puts "Round $round: nets to route again: [llength $touched]"
  set channel [open $reports/eco_touched_nets.txt a]
  foreach net $touched {
    puts $channel "$round [$net getName]"
  }
  close $channel

  # Route the touched nets again, globally and then in detail
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  global_connect
  detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1
  write_db $stage_dir/5_3_hold_route_$round.odb
  return [llength $added]
}

# Pad the hold ends until the worst is within a ps of the aim
# Barring LVT and SLVT keeps leakage and the SLVT share down. The four delay cells are freed from
# the flow's list, so any RVT buffer, inverter or delay cell outside that list may be inserted.
# Placed cells are held, so only the new cells are sized. In release 1.1 the repair inserted
# HB1xp67 alone, and four of them were sized up to BUFx2 for their loads.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set_dont_use [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells $hold_cells]
file delete $reports/eco_hold_cells.txt $reports/eco_touched_nets.txt
set hold_rounds 3
set round 0
set worst [expr {min([scene_slack func_fast min], [scene_slack shift_fast min])}]
while {$worst < $hold_aim - 1.0 && $round < $hold_rounds} {
  incr round
  hold_round $round
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set worst [expr {min([scene_slack func_fast min], [scene_slack shift_fast min])}]
  puts [format "Round %d: worst hold slack at the fast corner %.1f ps" $round $worst]
}
if {$worst < $hold_target} {
  error [format "hold stays at %.1f ps after %d rounds" $worst $hold_rounds]
}
check_antennas -report_file $reports/eco_antennas.txt
write_db $::env(FLOW_OUTPUT)

# Time the repaired layout
report_step eco_after $hold_target
