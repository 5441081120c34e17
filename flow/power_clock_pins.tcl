# Clock-pin power of every flop

set power_dir [file normalize $::env(FLOW_POWER_DIR)]
set output $::env(FLOW_OUTPUT)

# Read the settings that a sign-off power run recorded
# Each setting is one Tcl line of the run's script. The lines are run in a safe interpreter, and
# paths under the run's own folder are moved to where that folder is now.
proc power_run_settings {script names} {
  global power_dir
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::(\w+) } $line -> name] && ($name in $names || $name eq "here")} {
      $reader eval $line
    }
  }
  close $channel
  set recorded [file dirname [$reader eval {set ::so::here}]]
  set settings {}
  foreach name $names {
    dict set settings $name [string map [list $recorded $power_dir] [$reader eval [list set ::so::$name]]]
  }
  interp delete $reader
  return $settings
}

set power_settings [power_run_settings $power_dir/power/power.tcl {libs spef annotate}]
set layout_settings [power_run_settings $power_dir/layout/export.tcl {lefs}]

# Read the layout and the libraries of the power run
# The run read its database, which this tool cannot open, so the DEF written from that
# database beside it is read instead. The netlist and the placement are the same.
puts "power clock pins: reading the layout of $power_dir"
foreach lef [dict get $layout_settings lefs] {
  read_lef $lef
}
foreach lib [dict get $power_settings libs] {
  read_liberty $lib
}
read_def $power_dir/layout/final.def

# Read the parasitics with the divider that they were written with
set spef [dict get $power_settings spef]
set channel [open $spef]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
puts "power clock pins: reading $spef"
if {$divider ne "/"} {
  sta::set_path_divider $divider
}
read_spef $spef
if {$divider ne "/"} {
  sta::set_path_divider /
}

# Give the activity file the setters that it calls
# The file calls the timer's own setters, in transitions per second. Where the tool offers only
# the user command, that takes the same figures in transitions per ns.
if {![llength [info commands sta::set_power_pin_activity]]} {
  proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}

# Set the port loads and every pin's activity as the power run did
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/power/ports.sdc
namespace eval ::so {}
puts "power clock pins: setting the workload's activity"
source [dict get $power_settings annotate]

# Find the flops
set flops {}
foreach inst [all_registers -cells -edge_triggered] {
  if {![get_property $inst is_memory]} {
    lappend flops $inst
  }
}
puts "power clock pins: [llength $flops] flops"
if {![llength $flops]} {
  error "no flops found in $power_dir/layout/final.def"
}

# Record each flop's power with the workload's activity
set scene [sta::cmd_scene]
set full {}
foreach inst $flops {
  lappend full [sta::instance_power $inst $scene]
}

# Quiet every flop pin but the clock
# Only the transition density goes to zero. Each pin keeps its duty, which weighs the clock
# pin's state-dependent internal power tables, so the clock pin's own power is unchanged.
set quieted 0
foreach inst $flops {
  set clocks 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      incr clocks
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      set duty [lindex $::so::activity($name) 1]
    } else {
      set duty [lindex [get_property $pin activity] 1]
    }
    sta::set_power_pin_activity $pin 0 $duty
    incr quieted
  }
  if {$clocks != 1} {
    error "[get_full_name $inst] has $clocks clock pins"
  }
}
puts "power clock pins: $quieted data and output pins set to no transitions"

# Write each flop's power with its clock alone toggling
set table [open $output w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tworkload_internal_w\tworkload_switching_w\tworkload_leakage_w\tworkload_total_w"
foreach inst $flops workload $full {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst $scene]
  puts $table [join [list $name [get_property $inst ref_name] {*}$power {*}$workload] \t]
}
close $table
puts "power clock pins: wrote $output"
