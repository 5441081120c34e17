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

# Report the paths from res_tready to res_tvalid
foreach side {max min} {
  set ends [find_timing_paths -from [get_ports res_tready] -to [get_ports res_tvalid] -unconstrained \
    -path_delay $side]
  set delay none
  foreach end $ends {
    set delay [sta::format_time [$end data_arrival_time] 4]
  }
  puts $out "through\tres_tready\tres_tvalid\t$side\t$delay"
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

close $out
puts "view_timing: wrote $::env(VIEW_OUT)"
