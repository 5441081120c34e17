# Reset assertion through the synchronizers' clear

# Read the design
suppress_msg 1010 1212
foreach lib $::env(ASSERTION_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ASSERTION_NETLIST)
link_design ime
read_spef $::env(ASSERTION_SPEF)

# Time through the asynchronous clear
# The asserting edge reaches the synchronously reset registers only through the clear, which the
# timer leaves out unless told.
set sta_preset_clear_arcs_enabled 1

# Read the mode's constraints without their driving cells
# The requirement is stated at the port, so the chip's own driver stays out of it.
set out_path $::env(ASSERTION_OUT)
set sdc_copy [file rootname $out_path]_no_driver.sdc
set source [open $::env(ASSERTION_SDC)]
set copy [open $sdc_copy w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $sdc_copy
set out [open $out_path w]
puts "reset_assertion: $::env(ASSERTION_NETLIST) with $::env(ASSERTION_SDC)"

# Name the kind of each end
proc end_kind {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return output
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    return gate
  }
  if {[string match fake* $cell]} {
    return memory
  }
  if {[get_property $pin lib_pin_name] in {RESETN SETN}} {
    return clear
  }
  return register
}

foreach {port clock} $::env(ASSERTION_PORTS) {
  puts "reset_assertion: $port on $clock"
  set period [get_property [get_clocks $clock] period]
  puts $out "clock\t$port\t$clock\t$period"

  # Time the port from the ideal clock edge at the block's clock pin
  # The constraints' bound and hold cut on the reset ports would hide the edge's own checks.
  unset_path_exceptions -from [get_ports $port]
  unset_input_delay [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]

  # Report the release at the synchronizer's clear
  set cleared {}
  foreach end [find_timing_paths -rise_from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    puts $out "release\t$port\t[get_full_name $pin]\t[end_kind $pin]\t[get_property $end slack]"
    lappend cleared [get_full_name [get_cells -of_objects $pin]]
  }

  # Report every end of the asserting edge, latest and earliest
  # A register that the port clears itself is held by its clear, so it starts no output below.
  set starts {}
  foreach side {max min} tag {late early} {
    set ends [find_timing_paths -fall_from [get_ports $port] -path_delay $side -unconstrained \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_property $end endpoint]
      set kind [end_kind $pin]
      set end_clock [get_property $end endpoint_clock]
      set clock_name [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts $out "$tag\t$port\t[get_full_name $pin]\t$kind\t$clock_name\t[get_property $end slack]\t$arrival"
      set cell [get_cells -quiet -of_objects $pin]
      if {$side eq "max" && $kind eq "register" && [get_full_name $cell] ni $cleared} {
        lappend starts $cell
      }
    }
    puts "reset_assertion: $port falling reaches [llength $ends] ends, $side"
  }

  # Report the outputs behind the registers that the edge reaches
  if {[llength $starts]} {
    foreach end [find_timing_paths -from $starts -to [all_outputs] -path_delay max -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1] {
      set first [get_property [lindex [get_property $end points] 0] pin]
      puts $out "registered\t$port\t[get_full_name [get_property $end endpoint]]\t[get_full_name $first]"
    }
  }
}

# Report each clock's reference register for the port budgets
set held [file rootname $out_path]_held.sdc
write_sdc $held
set references {}
set file [open $held]
foreach line [split [read $file] "\n"] {
  if {[regexp {set_output_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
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

puts $out "done"
close $out
puts "reset_assertion: wrote $out_path"
