# Clock insertion delay and skew

source flow/settings.tcl

# Read the three corners and the built tree
# The clock-pin slew limit holds at the typical corner.
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
file delete $::env(FLOW_REPORTS)/clock_figures.txt
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script

# Take sign-off's or the router's extracted wires where the stage has them, else estimates
if {[info exists ::env(FLOW_SPEF_SLOW)] && [info exists ::env(FLOW_SPEF_FAST)]
    && [info exists ::env(FLOW_SPEF_TYPICAL)]} {
  read_spef -corner slow $::env(FLOW_SPEF_SLOW)
  read_spef -corner fast $::env(FLOW_SPEF_FAST)
  read_spef -corner typical $::env(FLOW_SPEF_TYPICAL)
  set wires "sign-off's"
} elseif {[info exists ::env(FLOW_EXTRACT)]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set wires extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set wires estimated
}
puts "Clock report on $wires wires of $::env(FLOW_INPUT)"

# Read the rising-edge arrival at a clock pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  list $early $late
}

# Read the slowest edge at a pin at the typical corner
proc typical_slew {pin} {
  with_output_to_variable text [list report_slews -scenes typical -digits 1 $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text]] 1 end]]
  if {[llength $values] != 4} {
    error "unreadable slew report for [get_full_name $pin]: $text"
  }
  tcl::mathfunc::max {*}$values
}

# Sort the clock pins into registers and memories
# Clock gates drive clocks themselves and are no sinks of the tree.
set registers [dict create]
set memories [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  foreach clock [get_property $pin clocks] {
    if {$master in $macro_masters} {
      dict lappend memories [get_name $clock] $pin
    } elseif {![string match ICG* $master]} {
      dict lappend registers [get_name $clock] $pin
    }
  }
}

# Measure each clock at each corner
set figures {}
set over {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $registers $name]} continue
  foreach corner {slow fast} {
    set middles {}
    set lows {}
    set highs {}
    foreach pin [dict get $registers $name] {
      set arrival [clock_arrival $pin $name $corner]
      if {$arrival eq ""} continue
      lassign $arrival early late
      lappend lows $early
      lappend highs $late
      lappend middles [expr {($early + $late) / 2.0}]
    }
    if {![llength $middles]} continue
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set spread 0.0
    foreach middle $middles {
      set spread [expr {max($spread, abs($middle - $mean))}]
    }
    set prefix "${name}_${corner}"
    lappend figures [format "%s_registers %d" $prefix [llength $middles]]
    lappend figures [format "%s_insertion_min_ps %.1f" $prefix [tcl::mathfunc::min {*}$lows]]
    lappend figures [format "%s_insertion_max_ps %.1f" $prefix [tcl::mathfunc::max {*}$highs]]
    lappend figures [format "%s_insertion_mean_ps %.1f" $prefix $mean]
    lappend figures [format "%s_skew_ps %.1f" $prefix [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
    lappend figures [format "%s_farthest_from_mean_ps %.1f" $prefix $spread]

    # Place each memory against the registers' mean
    if {![dict exists $memories $name]} continue
    foreach pin [dict get $memories $name] {
      set arrival [clock_arrival $pin $name $corner]
      if {$arrival eq ""} continue
      lassign $arrival early late
      lappend figures [format "%s_memory_offset_ps %+.1f %s" $prefix [expr {($early + $late) / 2.0 - $mean}] \
        [get_full_name $pin]]
    }
  }

  # Hold every clock pin, the memories' too, to the slew limit at the typical corner
  set worst 0.0
  set worst_pin ""
  foreach pin [dict get $registers $name] {
    set slew [typical_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend figures [format "%s_typical_register_clock_pin_slew_max_ps %.1f %s" $name $worst $worst_pin]
  if {$worst > $clock_pin_max_slew} {
    lappend over [format "%s %.1f ps" $worst_pin $worst]
  }
  if {[dict exists $memories $name]} {
    foreach pin [dict get $memories $name] {
      set slew [typical_slew $pin]
      lappend figures [format "%s_typical_memory_clock_pin_slew_ps %.1f %s" $name $slew [get_full_name $pin]]
      if {$slew > $clock_pin_max_slew} {
        lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
      }
    }
  }
}

# Print the figures
foreach figure $figures {
  puts "FIGURE $figure"
}
report_clock_skew

# Fail on a clock pin over the slew limit
# The figures are kept only for a tree that passes, so that make runs the report again.
if {[llength $over]} {
  error "clock pins over the [format %.0f $clock_pin_max_slew] ps slew limit at the typical corner:\n  [join $over "\n  "]"
}
puts "Every clock pin is within the [format %.0f $clock_pin_max_slew] ps slew limit at the typical corner"
set channel [open $::env(FLOW_REPORTS)/clock_figures.txt w]
puts $channel [join $figures \n]
close $channel
