# Rate-term isolation ECO on the routed block

source flow/settings.tcl
source flow/iso_insert.tcl

foreach lib [lsort -unique [concat $slow_libs $fast_libs $typical_libs]] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source flow/scenes.tcl
read_scenes

# Add a typical scene, the corner at which sign-off reads power, for the leakage figures
define_scene func_typical -mode func -liberty $typical_libs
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

# Read the standard cells' leakage at the typical corner
proc cell_leakage {} {
  with_output_to_variable text {report_power -corner func_typical -digits 6}
  foreach line [split $text \n] {
    if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
      set value($group) $leakage
    }
  }
  if {![info exists value(Total)] || ![info exists value(Macro)]} {
    error "no leakage was reported"
  }
  return [expr {$value(Total) - $value(Macro)}]
}

# Time the start by placement estimates, the measure of the ECO's placement
estimate_parasitics -placement
report_step iso_start_placed
set start_leakage [cell_leakage]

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

# Add the gates, the enable copies and the copies of the shared cells
global_route -start_incremental
set added [isolate_columns $reports/iso_counts.txt]
puts "isolation: [llength $added] cells added"

# Hold every placed cell in its place and size
set held {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}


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

# Check that no placed cell moved, and that any placed cell whose master changed only took another
# threshold voltage of the same footprint
proc vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

proc check_placed_cells {step} {
  global before locked
  set moved {}
  set swapped 0
  foreach inst $locked {
    lassign [dict get $before [$inst getName]] master x y orient
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[lrange $now 1 end] ne [list $x $y $orient] || [vt_base [lindex $now 0]] ne [vt_base $master]} {
      lappend moved [$inst getName]
    } elseif {[lindex $now 0] ne $master} {
      incr swapped
    }
  }
  if {[llength $moved] > 0} {
    error "$step moved or resized [llength $moved] placed cells, the first [lindex $moved 0]"
  }
  puts "$step: no placed cell moved; $swapped took another threshold voltage"
  return $swapped
}
check_placed_cells placement
check_placement -verbose

# Route the new nets and the nets whose pins changed
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc touched_nets {reference} {
  global block
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $reference $name] || [dict get $reference $name] ne $pins} {
      lappend touched $net
    }
  }
  return $touched
}

proc route_touched {step reference} {
  global reports
  set touched [touched_nets $reference]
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
set rerouted [llength [route_touched iso_place $pins_before]]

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
route_touched iso_repair $pins_before
global_connect
estimate_parasitics -placement
report_step iso_repaired

# Find the placed logic cells on the paths through the new cells
# The clock tree's cells and the registers stay as they are.
proc changed_path_cells {} {
  global added held
  set held_names [dict create]
  foreach inst $held {
    dict set held_names [$inst getName] $inst
  }
  set stack {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  set cells [dict create]
  while {[llength $stack] > 0} {
    set stack [lassign $stack net]
    if {[dict exists $seen [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[iso_is_end $inst]} continue
      if {[dict exists $held_names [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
          lappend stack [$other getNet]
        }
      }
    }
  }
  return [dict values $cells]
}

# Swap cells on the failing paths to a faster threshold voltage
# The enable arrives about 100 ps after the terms, which sizing the new cells cannot make up on the
# longest term paths. Each round takes every cell on a path that misses the margin one step
# faster (RVT to LVT to SLVT); a swap keeps the cell's footprint, place and wires. Only logic
# cells on the paths through the new cells are taken, never the clock tree or a register.
proc faster_master {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc swap_failing_paths {cells margin rounds} {
  set allowed [dict create]
  foreach inst $cells {
    dict set allowed [$inst getName] $inst
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps [dict create]
    foreach end [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $margin -path_group clk] {
      foreach point [get_property $end points] {
        set sta_inst [get_property [get_property $point pin] instance]
        if {$sta_inst eq ""} continue
        set name [get_full_name $sta_inst]
        if {![dict exists $allowed $name] || [dict exists $swaps $name]} continue
        set inst [dict get $allowed $name]
        set faster [faster_master [[$inst getMaster] getName]]
        if {$faster ne ""} {
          dict set swaps $name [list $sta_inst $faster]
        }
      }
    }
    if {[dict size $swaps] == 0} break
    dict for {name entry} $swaps {
      lassign $entry sta_inst master
      replace_cell $sta_inst [lindex [get_lib_cells */$master] 0]
    }
    incr total [dict size $swaps]
    puts "threshold round $round: [dict size $swaps] cells one step faster"
  }
  return $total
}

set path_cells [concat [changed_path_cells] $added]
puts "isolation: [llength $path_cells] logic cells on the paths through the new cells"
foreach inst $path_cells {
  $inst setDoNotTouch 0
}
set threshold_swaps [swap_failing_paths $path_cells $setup_margin 6]
foreach inst [changed_path_cells] {
  $inst setDoNotTouch 1
}
puts "isolation: $threshold_swaps threshold steps on the failing paths"
# Pay back the new cells' leakage where setup slack is ample
# An idle column draws no dynamic power that the isolation could save, so the added cells would
# raise idle power by their leakage. Logic cells whose outputs keep a wide setup margin are taken
# one threshold step slower (SLVT to LVT to RVT), the cells with most slack first, in batches,
# until the cells leak no more than the target, which lies 0.015 mW below the start at the
# typical corner, where sign-off reads power. The timer's default pin states read the new cells'
# leakage at about half of what sign-off finds in the idle window, so the target keeps 0.009 mW
# in hand for that. A batch whose swaps leave a path under the margin
# is taken back on that path.
proc slower_master {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc cell_slack {sta_inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Take back recovered cells on every path that misses the margin
proc take_back {recovered_name kept_name margin} {
  upvar $recovered_name recovered $kept_name kept
  set back 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set reverted 0
    foreach end [find_timing_paths -path_delay max -scenes func_slow -group_path_count 2000 \
                   -endpoint_path_count 4 -slack_max $margin -path_group clk] {
      foreach point [get_property $end points] {
        set sta_inst [get_property [get_property $point pin] instance]
        if {$sta_inst eq ""} continue
        set db_inst [sta::sta_to_db_inst $sta_inst]
        if {$db_inst eq "NULL"} continue
        set name [$db_inst getName]
        if {![dict exists $recovered $name]} continue
        replace_cell $sta_inst [lindex [get_lib_cells */[dict get $recovered $name]] 0]
        dict unset recovered $name
        dict set kept $name 1
        incr reverted
      }
    }
    incr back $reverted
    if {$reverted == 0} break
  }
  return $back
}

proc recover_leakage {cells target guard margin batch} {
  set recovered [dict create]
  set kept [dict create]
  while {[cell_leakage] > $target} {
    set ranked {}
    foreach inst $cells {
      set name [$inst getName]
      if {[dict exists $kept $name]} continue
      set master [[$inst getMaster] getName]
      set slower [slower_master $master]
      if {$slower eq ""} continue
      set sta_inst [sta::db_inst_to_sta $inst]
      set slack [cell_slack $sta_inst]
      if {$slack > $guard} {
        lappend ranked [list $slack $sta_inst $name $master $slower]
      }
    }
    if {[llength $ranked] == 0} {
      puts "leakage recovery: no cell keeps $guard ps of slack"
      break
    }
    set chosen [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$batch - 1}]]
    foreach entry $chosen {
      lassign $entry slack sta_inst name master slower
      replace_cell $sta_inst [lindex [get_lib_cells */$slower] 0]
      if {![dict exists $recovered $name]} {
        dict set recovered $name $master
      }
    }
    set back [take_back recovered kept $margin]
    puts [format "leakage recovery: %d cells one step slower, %d taken back, leakage %.5f mW" \
      [llength $chosen] $back [expr {[cell_leakage] * 1e3}]]
  }
  set back [take_back recovered kept $margin]
  return [dict size $recovered]
}

# Recover leakage on the cells outside the clock tree
# Registers are taken too, as the SLVT flops leak most; their clock pins and places stay.
set recovery_margin 0.015e-3
set recovery_guard 40.0
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set outputs [lsearch -all -inline -exact -index 1 [lmap iterm [$inst getITerms] {
    list $iterm [$iterm getIoType]
  }] OUTPUT]
  if {[llength $outputs] == 0} continue
  set net [[lindex $outputs 0 0] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  lappend logic_cells $inst
}
foreach inst $logic_cells {
  $inst setDoNotTouch 0
}
set leakage_target [expr {$start_leakage - $recovery_margin}]
# A second pass in smaller batches takes up cells that the first took back for their neighbours.
set leakage_swaps [recover_leakage $logic_cells $leakage_target $recovery_guard $setup_margin 1000]
if {[cell_leakage] > $leakage_target} {
  incr leakage_swaps [recover_leakage $logic_cells $leakage_target $recovery_guard $setup_margin 200]
}
foreach inst $held {
  $inst setDoNotTouch 1
}
puts [format "isolation: %d cells one step slower; leakage %.5f mW against %.5f mW at the start" \
  $leakage_swaps [expr {[cell_leakage] * 1e3}] [expr {$start_leakage * 1e3}]]
set path_swaps [check_placed_cells path_swaps]
estimate_parasitics -placement
report_step iso_swapped
write_db $stage_dir/5_4_iso_repair.odb

if {[info exists ::env(FLOW_STOP_AFTER)] && $::env(FLOW_STOP_AFTER) eq "global_route"} {
  puts "isolation: stopped after global routing"
  exit
}

# Route in detail and time the extracted wires
detailed_route -output_drc $reports/iso_route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_step iso_routed

# Repair on the extracted wires
# The placement estimates read the new nets more kindly than the extracted wires. Each round
# takes cells on the failing paths one threshold step faster, which needs no new wires, and then
# sizes and buffers new cells where slew, capacitance or setup still miss, and routes what that
# changed again.
proc scene_figure {step name} {
  global reports
  set channel [open $reports/${step}_figures.txt]
  set text [read $channel]
  close $channel
  return [lindex [regexp -inline -line "^$name (\\S+)" $text] 1]
}

# Placed cells whose threshold the ECO changed, whose paths are changed paths too
proc changed_cells {} {
  global block before
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc new_cells {} {
  global block before
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

set step iso_routed
for {set round 1} {$round <= 3} {incr round} {
  if {[scene_figure $step "func_slow setup_slack_ps"] >= $setup_margin
      && [scene_figure $step slew_and_capacitance_violations] == 0} break
  set path_cells [concat [changed_path_cells] [new_cells] [changed_cells]]
  foreach inst $path_cells {
    $inst setDoNotTouch 0
  }
  incr threshold_swaps [swap_failing_paths $path_cells $setup_margin 4]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set reference [net_pins]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_cell_moves -verbose
  detailed_placement -max_displacement {30 10}
  check_placed_cells routed_$round
  incr rerouted [llength [route_touched iso_routed_$round $reference]]
  global_connect
  detailed_route -output_drc $reports/iso_route_drc_$round.rpt -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set step iso_routed_$round
  report_step $step
}
puts "isolation: $threshold_swaps threshold steps faster in all, $rerouted nets routed"

# Check that every isolation gate stands as a kit AND gate under its own name
set gates 0
foreach inst [$block getInsts] {
  if {[string match {*isolation.g_bit*.u_cell} [$inst getName]]} {
    if {![string match AND2x* [[$inst getMaster] getName]]} {
      error "isolation gate [$inst getName] became [[$inst getMaster] getName]"
    }
    incr gates
  }
}
set expected [lindex [regexp -inline {isolation_gates ([0-9]+)} [read [open $reports/iso_counts.txt]]] 1]
if {$gates != $expected} {
  error "$gates isolation gates stand, of $expected added"
}
puts "isolation: all $gates isolation gates stand"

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
