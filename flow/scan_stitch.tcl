# Scan chain stitching by location

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]

# Trace a net back to the clock port that feeds it
# Buffers, inverters and clock gates are passed through to their clock input.
proc clock_source {net} {
  global clock_source_of
  set start $net
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists clock_source_of($net)]} {
      set found $clock_source_of($net)
      break
    }
    lappend seen $net
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set found [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set found ""
      break
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
    }]
    set clock_pins [lsearch -all -inline -regexp [lmap iterm $inputs { [$iterm getMTerm] getName }] {^CLK$}]
    if {[llength $clock_pins]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      set found ""
      break
    }
  }
  foreach visited $seen {
    set clock_source_of($visited) $found
  }
  return $found
}

# Trace a data net back through buffers and inverters to the cell that drives it
proc data_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $inputs] != 1 || [$master isSequential]} { return $inst }
    set net [[lindex $inputs 0] getNet]
  }
  return "NULL"
}

# Collect the scan flops by clock domain
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_prefix}* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  dict lappend flops_of $source $inst
}
dict for {source flops} $flops_of {
  puts "Domain $source: [llength $flops] scan flops"
}

# Share the chains out between the domains
# Each domain's chains are listed in settings; within a domain the lengths differ by one at most.
set chains_of [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  dict lappend chains_of [lindex $scan_chain_clocks $chain] $chain
}
dict for {source flops} $flops_of {
  if {![dict exists $chains_of $source]} {
    error "no scan chain is planned for the $source domain"
  }
}

# Order a group of flops in a serpentine by rows
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Keep a chain from ending on a synchronizer's first stage
# A first stage samples a register of the other domain; the chain's last flop feeds the scan output.
proc first_stage {inst source} {
  set driver [data_driver [[$inst findITerm D] getNet]]
  if {$driver eq "NULL" || ![[$driver getMaster] isSequential]} { return 0 }
  set driver_clock [$driver findITerm CLK]
  if {$driver_clock eq "NULL"} { return 0 }
  expr {[clock_source [$driver_clock getNet]] ne $source}
}

# Locate a port's pin
proc pin_location {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Remove the buffers and ties that no longer drive anything
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} { return }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} { return }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
  }
}

# Find or make the net of a flop's output
proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# Stitch each domain's chains
# The domain is cut into horizontal stripes of equal count, one chain each, and each stripe is
# run in a serpentine that starts at its west end. The flop nearest the scan output ends the
# chain, as its output also drives the port. The flops invert, as SDFH has only QN, so a chain's
# length sets its polarity.
set band [expr {[[[lindex [$block getRows] 0] getBBox] dy] * 10}]
set record [open $::env(FLOW_REPORTS)/scan_chains.txt w]
dict for {source chains} $chains_of {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} [dict get $flops_of $source]]
  set count [llength $chains]
  set total [llength $flops]
  set start 0
  foreach chain $chains index [lsearch -all $chains *] {
    set end [expr {($index + 1) * $total / $count}]
    set members [serpentine [lrange $flops $start [expr {$end - 1}]] $band]
    set start $end

    # End the chain at the flop nearest its scan output
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    lassign [pin_location $output_port] pin_x pin_y
    set nearest -1
    foreach inst $members position [lsearch -all $members *] {
      if {[first_stage $inst $source]} continue
      if {$nearest < 0 || [distance $inst $pin_x $pin_y] < [distance [lindex $members $nearest] $pin_x $pin_y]} {
        set nearest $position
      }
    }
    set last [lindex $members $nearest]
    set members [lreplace $members $nearest $nearest]
    lappend members $last

    # Connect the scan input to the first flop
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$input_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }

    # Feed the scan output from the last flop through a buffer beside it
    # The buffer keeps the wire to the port off the flop's functional output. The port leaves its
    # tie; the port buffers come after stitching.
    set old_net [$output_port getNet]
    if {$old_net ne "NULL"} {
      $output_port disconnect
      remove_unloaded $old_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_output_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    $output_port connect $port_net
    puts $record "chain $chain $source [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "Chain $chain on $source: [llength $members] flops"
  }
}
close $record

write_db $::env(FLOW_OUTPUT)
