# Hand-off views of the finished block

source flow/settings.tcl

set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)

# Read the corner's libraries alone
# With both corners loaded, the fast model takes the slow clock-to-output, so each corner is
# written in a session of its own.
set corner_libs [dict get [dict create SS $slow_libs FF $fast_libs] $corner]
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
source $rc_script

# Write one mode's constraints with every value resolved
# The port budgets count from the mean clock arrival at the registers, which the written file
# states as a reference register. It names a register with no clock gate before it, because a
# timer may stop the clock at a gate that scan holds open, and the budgets of a gated reference
# would then lose their clock.
if {[info exists ::env(FLOW_MODE)]} {
  read_spef $views/ime_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_MODE_SDC)
  set_propagated_clock [all_clocks]
  set sdc $views/ime_$::env(FLOW_MODE).sdc
  write_sdc -digits 6 $sdc

  # Choose each clock's reference register
  # Setup binds at SS, where input budgets count from the reference's late arrival, and hold at FF,
  # where they count from its early arrival. The register chosen lies nearest the constraints' own
  # reference in those two, and in the other two next. In shift mode only registers without a
  # clock gate may serve, because scan holds the gates' test enables high.
  set offsets {}
  foreach measured {SS FF} {
    set table [open $views/arrivals_$measured.tsv]
    foreach line [split [string trim [read $table]] "\n"] {
      lassign [split $line "\t"] clock pin gated late early
      if {$gated && $::env(FLOW_MODE) ne "func"} {
        continue
      }
      dict set offsets $clock $pin $measured [list $late $early]
    }
    close $table
  }
  set references {}
  dict for {clock pins} $offsets {
    set best {}
    dict for {pin corners} $pins {
      if {[dict size $corners] != 2} {
        continue
      }
      lassign [dict get $corners SS] slow_late slow_early
      lassign [dict get $corners FF] fast_late fast_early
      set score [list [expr {max(abs($slow_late), abs($fast_early))}] [expr {max(abs($slow_early), abs($fast_late))}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 1 0] ||
          ([lindex $score 0] == [lindex $best 1 0] && [lindex $score 1] < [lindex $best 1 1])} {
        set best [list $pin $score]
      }
    }
    if {$best eq ""} {
      error "views: clock $clock has no register to count its budgets from"
    }
    dict set references $clock [lindex $best 0]
    lassign [lindex $best 1] first second
    puts "views: $clock counts from [lindex $best 0], [format %.3f $first] ps from the constraints' reference\
      late at SS and early at FF at worst, [format %.3f $second] ps early at SS and late at FF"
  }

  # Name the chosen registers in the written constraints
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $sdc w]
  foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin} $line -> clock]} {
      set pin [dict get $references $clock]
      regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \[get_pins \{$pin\}\]" line
    }
    puts $file $line
  }
  close $file
  puts "views: wrote $sdc"
  exit
}

# Read the handed-off parasitics
# The model rests on exactly the SPEF that the chip receives.
read_spef $views/ime_$corner.spef

# Read the constraints without the driving cell, on the built tree
# A driving cell would count into every arc of the model, and the chip's own drivers then twice.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name ime_$corner -cell_name ime $views/ime_$corner.lib
puts "views: wrote $views/ime_$corner.lib on ime_$corner.spef"

# Measure the clock arrival at the registers
# The constraints of both modes take their reference registers from these offsets. Memories and
# clock gates are no registers of the tree. A register is gated unless the clock port reaches it
# through buffers alone.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
    if {[string match ICG* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return gate
    }
    set iterm [lindex $inputs 0]
  }
  return none
}
# Find the register that the project's constraints count each clock's budgets from
# The constraints choose it when they are read, nearest the mean arrival at this corner.
set held $views/flow_$corner.sdc
write_sdc $held
set file [open $held]
set flow_references {}
foreach line [split [read $file] "\n"] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set flow_references $clock $pin
  }
}
close $file

# Write each free register's late and early arrival against that register's
set block [ord::get_db_block]
set arrivals [open $views/arrivals_$corner.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $flow_references $name]} {
    error "views: the constraints give $name no reference register"
  }
  set reference [get_pins [dict get $flow_references $name]]
  set reference_late [get_property $reference arrival_max_rise]
  set reference_early [get_property $reference arrival_min_rise]
  set count 0
  set free 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    incr count
    set gated [expr {[clock_source $iterm] ne "port"}]
    incr free [expr {!$gated}]
    set late [expr {[get_property $pin arrival_max_rise] - $reference_late}]
    set early [expr {[get_property $pin arrival_min_rise] - $reference_early}]
    puts $arrivals "$name\t[get_full_name $pin]\t$gated\t$late\t$early"
  }
  puts "views: $name reaches $count registers, $free without a clock gate; the constraints count from\
    [get_full_name $reference] at [format %.3f $reference_late] ps late and [format %.3f $reference_early] ps early"
}
close $arrivals

if {$corner ne "SS"} {
  exit
}

# Write the netlist with its supply pins
# The block has one supply, always on, so the two supply ports are all its power intent.
write_verilog -include_pwr_gnd -remove_cells [concat [list $tap_cell] $fill_cells] $views/ime_pg.v
puts "views: wrote $views/ime_pg.v"

# Write the LEF abstract
# The macro's size is the bounding box of the L. Every layer up to the top routing layer is
# blocked over the L alone, so the notch stays free on every layer for the reference cache.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
proc microns {value origin} {
  global dbu
  return [format %.3f [expr {($value - $origin) / double($dbu)}]]
}

# Cut the outline into horizontal slabs
# Each slab between two corner heights holds the x spans that the outline's vertical edges bound.
set outline [[$block getDieAreaPolygon] getPoints]
set heights [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
set slabs {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $a xa ya
    lassign $b xb yb
    if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} {
      lappend crossings $xa
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend slabs [list $left $bottom $right $top]
  }
}

set top_layer [$tech findLayer $max_routing_layer]
set lef [open $views/ime.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO ime"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN ime 0 0 ;"
puts $lef "  SIZE [microns [$die xMax] $x0] BY [microns [$die yMax] $y0] ;"

# Write the pins
# The supplies keep their M7 straps alone, which is where the chip's grid joins them.
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  set supply [expr {$use in {POWER GROUND}}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $max_routing_layer} {
        continue
      }
      dict lappend shapes $layer [list [microns [$box xMin] $x0] [microns [$box yMin] $y0] \
        [microns [$box xMax] $x0] [microns [$box yMax] $y0]]
    }
  }
  if {![dict size $shapes]} {
    error "views: pin $name has no shape to write"
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  dict for {layer rects} $shapes {
    puts $lef "      LAYER $layer ;"
    foreach rect $rects {
      puts $lef "        RECT [join $rect] ;"
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Block every layer up to the top routing layer over the L
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  if {[$layer getNumber] > [$top_layer getNumber]} {
    break
  }
  puts $lef "    LAYER [$layer getName] ;"
  foreach slab $slabs {
    lassign $slab left bottom right top
    puts $lef "      RECT [microns $left $x0] [microns $bottom $y0] [microns $right $x0] [microns $top $y0] ;"
  }
}
puts $lef "  END"
puts $lef "END ime\n\nEND LIBRARY"
close $lef
puts "views: wrote $views/ime.lef with [llength [$block getBTerms]] pins and [llength $slabs] blocked rectangles a layer"
