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

# Restore the hold checks of the reset ports
# Both modes cut hold from rst_n and cfg_rst_n. The model would then hold neither the earliest
# arrival of their asserting edge, which the registers behind the synchronizers take as data, nor
# the removal of their release.
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]

# Write the timing model of this corner
# A mode other than the functional one has a model of its own and nothing else in its session.
set model ime_$corner
if {[info exists ::env(FLOW_MODEL_MODE)]} {
  set model ime_$::env(FLOW_MODEL_MODE)_$corner
}
write_timing_model -library_name $model -cell_name ime $views/$model.lib
puts "views: wrote $views/$model.lib on ime_$corner.spef"
if {$model ne "ime_$corner"} {
  exit
}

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

