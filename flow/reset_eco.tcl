# Reset-crossing ECO on the routed block

source flow/settings.tcl
source flow/reset/settings.tcl
source flow/reset_insert.tcl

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

# Take out the fill, which goes back in at the end
set fill 0
set fill_masters [lmap name $fill_cells { $db findMaster $name }]
foreach inst [$block getInsts] {
  if {[$inst getMaster] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "reset: $fill fill cells taken out"

# Every net's pins, and every cell's place
proc reset_snapshot {} {
  global block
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
lassign [reset_snapshot] pins_before cells_before

# Edit the netlist
global_route -start_incremental
set added [reset_edit $reports/reset_edit.txt]

# Hold every cell of the start in its place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Put each new cell at the centre of the placed cells that it connects to
# Cells whose neighbours are all new wait for a later pass. Nets of a wide fanout, such as the scan
# enable, would pull a cell towards the middle of the block, so they are left out.
proc reset_place_at_neighbours {inst} {
  global reset_neighbour_fanout
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > $reset_neighbour_fanout} continue
    foreach other_iterm [$net getITerms] {
      set other [$other_iterm getInst]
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

# Put each new register at the centre of the other registers on its clock leaf
# The leaf's wire then grows by little, and the register sees the leaf's skew. Placed among its
# data neighbours instead, the scan enable's leaf nets among them, a synchronizer stage of the 1.1
# isolation revision went 50 to 90 um from its leaf, which grew from 15 to 134 um and raised the
# idle cell power by about 0.01 mW.
proc reset_place_on_leaf {inst} {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [$iterm getIoType] ne "INPUT"} continue
    lassign [$other getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "reset: no placed register shares the clock of [$inst getName]"
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}
foreach inst $reset_registers {
  if {![dict exists $reset_anchor $inst]} {
    reset_place_on_leaf $inst
  }
}
set unplaced [lmap inst $added { expr {[dict exists $reset_anchor $inst] || $inst in $reset_registers ? [continue] : $inst} }]
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set unplaced [lmap inst $unplaced { expr {[reset_place_at_neighbours $inst] ? [continue] : $inst} }]
}
if {[llength $unplaced] > 0} {
  error "reset: [llength $unplaced] new cells have no placed neighbour, such as [[lindex $unplaced 0] getName]"
}

# Put each scan link's buffer beside the driver of the net it taps, and its delay cell beside the
# flop it feeds
dict for {inst anchor} $reset_anchor {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}
global_connect

# Legalize the new cells into free sites
detailed_placement -max_displacement $reset_displacement
check_placement -verbose

# Delay the shift paths into the new scan flops that come short of hold
# A new flop on a chain may take its scan input from a flop on an earlier clock leaf. Hold delay
# cells go in front of its scan input, one for each step of the measured shortfall, until the
# placement's estimate keeps the settings' guard above the hold margin.
set scan_inputs {}
set edit_report [open $reports/reset_edit.txt]
foreach line [split [read $edit_report] \n] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "scan_link"} {
    lappend scan_inputs [lindex $fields 1] [lindex $fields 2]
  }
}
close $edit_report
set hold_target [expr {$reset_hold_margin + $reset_scan_hold_guard}]
set delay_cells 0
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set short {}
  foreach name [lsort -unique $scan_inputs] {
    set worst ""
    foreach scene {shift_slow shift_fast} {
      with_output_to_variable text [list report_checks -path_delay min -scenes $scene -to [get_pins $name/SI] \
        -format slack_only -digits 2]
      set hold [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] end]
      if {$hold eq ""} {
        error "reset: no hold path to $name/SI"
      }
      if {$worst eq "" || $hold < $worst} {
        set worst $hold
      }
    }
    if {$worst < $hold_target} {
      lappend short $name $worst
    }
  }
  if {[llength $short] == 0} break
  foreach {name worst} $short {
    set flop [reset_inst_named [string map {\\ {}} $name]]
    set steps [expr {int(ceil(($hold_target - $worst) / $reset_scan_hold_step))}]
    puts "reset: $name/SI has $worst ps of hold, $steps delay cells in front"
    for {set step 0} {$step < $steps} {incr step} {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      set delayed [reset_gate "reset_eco_scan_delay_[incr delay_cells]" HB1xp67_ASAP7_75t_R Y [list A $old]]
      $scan_input disconnect
      $scan_input connect $delayed
      set cell [reset_net_driver $delayed]
      $cell setLocation {*}[$flop getLocation]
      $cell setPlacementStatus PLACED
    }
  }
  detailed_placement -max_displacement $reset_displacement
  check_placement -verbose
}
if {[llength $short] > 0} {
  error "reset: scan inputs still short of hold after $pass passes: $short"
}
puts "reset: $delay_cells hold delay cells in front of the new scan inputs"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route every net whose pins changed
lassign [reset_snapshot] pins_after cells_after
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
set moved 0
dict for {name cell} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $cell} {
    incr moved
  }
}
if {$moved > 0} {
  error "reset: $moved cells of the start moved"
}
set channel [open $reports/reset_nets.txt w]
foreach name $touched {
  puts $channel $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $channel
puts "reset: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/reset_congestion.rpt
global_connect
detailed_route -output_drc $reports/reset_route_drc.rpt -verbose 1

write_db $::env(FLOW_OUTPUT)
