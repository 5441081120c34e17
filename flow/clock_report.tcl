# Clock insertion delay and skew

source flow/settings.tcl

# Read both corners and the built tree
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script

# Take extracted wires where the stage has them, else estimates
if {[info exists ::env(FLOW_SPEF_SLOW)] && [info exists ::env(FLOW_SPEF_FAST)]} {
  read_spef -corner slow $::env(FLOW_SPEF_SLOW)
  read_spef -corner fast $::env(FLOW_SPEF_FAST)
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

  # Find the slowest edge at a clock pin, at the slow corner
  set slew 0.0
  set pins [dict get $registers $name]
  if {[dict exists $memories $name]} {
    lappend pins {*}[dict get $memories $name]
  }
  foreach pin $pins {
    foreach edge {slew_max_rise slew_max_fall} {
      set value [get_property $pin $edge]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
  }
  lappend figures [format "%s_clock_pin_slew_max_ps %.1f" $name $slew]
}

# Print the figures and keep them
set channel [open $::env(FLOW_REPORTS)/clock_figures.txt w]
foreach figure $figures {
  puts "FIGURE $figure"
  puts $channel $figure
}
close $channel
report_clock_skew
