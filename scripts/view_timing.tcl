# Port timing of a netlist or a timing model

# Read the design
suppress_msg 1010 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
}

# Time through the registers' asynchronous set and clear
# A model written with these arcs is read back with them, since the reset reaches the ready
# outputs through the synchronizer's clear.
if {[info exists ::env(VIEW_CLEAR_ARCS)]} {
  set sta_preset_clear_arcs_enabled 1
}

# Hold the clock gates' test enables low
# The timer passes no clock edge through a gate whose test enable is held high, so in scan shift it
# would leave every gated register unclocked, and the flow's constraints would measure the mean
# arrival without them. The gates' clock path is the same with the enable low.
set test_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
if {[llength $test_enables]} {
  set_case_analysis 0 $test_enables
}

# Read the constraints on the built tree
# The flow's own constraints measure the clock arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set out [open $::env(VIEW_OUT) w]
puts "view_timing: $::env(VIEW_TOP) with $::env(VIEW_SDC)"

# Report the worst slack and the total negative slack
foreach side {max min} {
  puts $out "worst\t$side\t[sta::format_time [sta::worst_slack_cmd $side] 4]"
  puts $out "tns\t$side\t[sta::format_time [sta::total_negative_slack_cmd $side] 4]"
  puts $out "ends\t$side\t[llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]]"
}

# Report every port's worst slack
# A port that reaches no register or port has no path, and a port held by case analysis has no
# timing, whatever the timer's vertex holds.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set constants {}
set top_pins [[sta::top_instance] pin_iterator]
while {[$top_pins has_next]} {
  set pin [$top_pins next]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set constants [get_full_name $pin] 1
  }
}
$top_pins finish
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  if {![llength $pins] || [dict exists $constants $name]} {
    puts $out "port\t$name\t$direction\tINF\tINF"
    continue
  }
  puts $out "port\t$name\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]"
}

# Report the named ports' hold slack on each edge
if {[info exists ::env(VIEW_EDGES)]} {
  foreach name $::env(VIEW_EDGES) {
    set port [get_ports $name]
    puts $out "edges\t$name\t[get_property $port slack_min_rise]\t[get_property $port slack_min_fall]"
  }
}

# Report the reference registers of the port budgets and their clock arrival
# The constraints as the timer holds them name each clock's reference register.
set held $::env(VIEW_OUT).sdc
write_sdc $held
set file [open $held]
set references {}
foreach line [split [read $file] "\n"] {
  if {[regexp {set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
    $line -> clock name]} {
    dict set references $clock $name 1
  }
}
close $file
dict for {clock names} $references {
  foreach name [dict keys $names] {
    set pin [get_pins $name]
    puts $out "reference\t$clock\t$name\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
  }
}

# Report the nets that the SPEF leaves out
if {[info exists ::env(VIEW_SPEF)]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      puts $out "annotation\t$kind\t$count"
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - 1 : 0}]
      } else {
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
      }
      puts $out "unannotated\t$name\t$loads"
    }
  }
}

# Report the delay from the inputs to each output that they reach
# Exceptions from a port bound or void its checks, not its delays, so they are taken out once
# every slack above is written. Named ports are timed one by one, and otherwise each output gets
# its worst input.
if {[info exists ::env(VIEW_THROUGH)]} {
  set starts [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [dict exists $constants $name]} {
      continue
    }
    set port
  }]
  unset_path_exceptions -from $starts
  set groups [list $starts]
  if {$::env(VIEW_THROUGH) ne "inputs"} {
    set groups [lmap name $::env(VIEW_THROUGH) { get_ports $name }]
  }
  foreach group $groups {
    foreach side {max min} {
      set ends [find_timing_paths -from $group -to [all_outputs] -unconstrained -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set points [get_property $end points]
        set first [get_property [lindex $points 0] pin]
        set last [get_property [lindex $points end] pin]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts $out "through\t[get_full_name $first]\t[get_full_name $last]\t$side\t[format %.4f $delay]"
      }
    }
  }
}

close $out
puts "view_timing: wrote $::env(VIEW_OUT)"
