# Hold repair on the detailed wires, sourced by the routing stage

# The repair on global routes misses ends that lose hold on the detailed wires: scan inputs
# between flops on one gated clock leaf, and the memories' data pins. This repair times the
# router's extraction of the detailed wires at both corners, pads the fast corner's hold ends up
# to the margin with RVT cells under a setup guard, legalizes them, and routes again every net
# whose pins changed or whose cells moved. It needs the routing stage's session: libraries,
# scenes, layers and the settings.

# Every net's pins, and every cell's master and place
proc route_hold_snapshot {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $pins $cells]
}

# Worst slack of a scene, late or early, in ps
proc route_hold_slack {scene flag} {
  with_output_to_variable text [list report_checks -path_delay $flag -scenes $scene \
    -group_path_count 1 -format slack_only -digits 4]
  set slack [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] end]
  if {$slack eq ""} {
    error "no $flag slack was reported for scene $scene"
  }
  return $slack
}

proc route_hold_figures {step} {
  global reports
  set lines {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {side flag} {setup max hold min} {
      lappend lines [format "%s %s_slack_ps %.1f" $scene $side [route_hold_slack $scene $flag]]
    }
  }
  set channel [open $reports/${step}_figures.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
route_hold_figures route_hold_before
lassign [route_hold_snapshot $block] pins_before cells_before

# Offer RVT cells alone
# Barring LVT and SLVT keeps leakage and the SLVT share down. The flow's list bars the four delay
# cells with the other xp sizes, so they are freed here. The repair may then insert any RVT
# buffer, inverter or delay cell outside that list and resize cells to any RVT cell outside it.
# BUFx2 was never barred. In the grade it inserted HB1xp67 alone and slowed 1,108 buffers on hold
# paths, mostly earlier hold cells, by turning them into delay cells. It touched no clock net.
set route_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set_dont_use [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells $route_hold_cells]
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_hold_setup_guard -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -verbose
# A delay cell is a weak driver: size the new cells for their loads.
repair_design
detailed_placement
check_placement -verbose

# Route again every net whose pins changed or whose cells moved or changed
lassign [route_hold_snapshot $block] pins_after cells_after
set changed_cells {}
dict for {name now} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed_cells $name
  }
}
set touched [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
puts "route hold: cells added or changed [llength $changed_cells], nets to route again [dict size $touched]"
set channel [open $reports/route_hold_nets.txt w]
foreach name [dict keys $touched] {
  puts $channel $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $channel
global_route -end_incremental -congestion_report_file $reports/route_hold_congestion.rpt
global_connect
detailed_route -output_drc $reports/route_hold_drc.rpt -verbose 1

# Time the repaired wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
route_hold_figures route_hold_after
