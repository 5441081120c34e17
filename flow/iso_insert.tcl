# Rate-term isolation by netlist edit

# Term registers in the order of the isolation wrapper's bits, high bit first
# Each entry: register name, its bits, the wrapper and its first bit (the register's top bit).
set iso_terms {
  column0_mvd0_x   17 u_rate.u_isolation       49
  column0_mvd1_x   17 u_rate.u_isolation       32
  vertical_bins0_q 6  u_rate.u_isolation       15
  vertical_bins1_q 6  u_rate.u_isolation       9
  merge_late       1  u_rate.u_isolation       3
  merge_rate_late  3  u_rate.u_isolation       2
  first_delay      1  u_sad.u_first_isolation  0
}
set iso_gate_master AND2x2_ASAP7_75t_R
set iso_sequential {^(DFF|SDF|ICG|DHL|DLL|ASYNC)}
set iso_buffer {^(BUF|HB)}
set iso_column_pattern {^u_sad_array\.g_column\\?\[([0-9]+)\\?\]\.}

# Escape the brackets of a new name as the database does for names from the netlist
proc iso_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Take the RVT twin of a master, which leaks least; repair speeds up the copies that need it
proc iso_rvt_master {master} {
  regsub {_ASAP7_75t_(L|SL)$} [$master getName] {_ASAP7_75t_R} name
  set twin [[ord::get_db] findMaster $name]
  return [expr {$twin eq "NULL" ? $master : $twin}]
}

proc iso_is_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp $::iso_sequential [$master getName]]}]
}

proc iso_column_of {name} {
  if {[regexp $::iso_column_pattern $name -> column]} {
    return $column
  }
  return ""
}

proc iso_output_iterms {inst} {
  return [lsearch -all -inline -exact -index 1 [lmap iterm [$inst getITerms] {
    list $iterm [$iterm getIoType]
  }] OUTPUT]
}

# Columns and other ends that a net reaches through logic
# A scan input counts as outside the columns, so that no chain passes an isolation gate: a cell
# that feeds one keeps the shared terms, and each column gets a copy.
proc iso_net_reach {net} {
  set reach {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[iso_is_end $inst]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SE CLK}} continue
      if {$pin eq "SI"} {
        lappend reach other
        continue
      }
      set column [iso_column_of [$inst getName]]
      if {$column ne "" && ![string match *u_gate.u_cell [$inst getName]]} {
        lappend reach $column
      } else {
        lappend reach other
      }
    } else {
      lappend reach {*}[iso_inst_reach $inst]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend reach other
  }
  return [lsort -unique $reach]
}

proc iso_inst_reach {inst} {
  global iso_reach
  set name [$inst getName]
  if {[dict exists $iso_reach $name]} {
    return [dict get $iso_reach $name]
  }
  dict set iso_reach $name {}
  set reach {}
  foreach entry [iso_output_iterms $inst] {
    set net [[lindex $entry 0] getNet]
    if {$net ne "NULL"} {
      lappend reach {*}[iso_net_reach $net]
    }
  }
  set reach [lsort -unique $reach]
  dict set iso_reach $name $reach
  return $reach
}

# Isolate the shared rate terms and the group start in every column
# Writes its counts to the report file and returns the list of cells that it added.
proc isolate_columns {report} {
  global iso_terms iso_gate_master iso_reach iso_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate_master [$db findMaster $iso_gate_master]
  set added {}

  # Find the columns and their clock gates' enables
  set enables [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_sad_array\.g_column\\?\[([0-9]+)\\?\]\.u_gate\.u_cell$} $name -> column]} {
      dict set enables $column [[$inst findITerm ENA] getNet]
    }
  }
  set columns [lsort -integer [dict keys $enables]]
  if {[llength $columns] != 16} {
    error "found [llength $columns] column clock gates, not 16"
  }

  # Find the term registers, clones included
  # A source is keyed by its wrapper and bit; its nets are the outputs of every register that holds it.
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {![iso_is_end $inst]} continue
    set name [$inst getName]
    foreach {register width wrapper top} $iso_terms {
      if {![regexp "^u_sad_array\\.${register}(\\\\?\\\[(\[0-9\]+)\\\\?\\\])?\\$" $name -> - bit]} continue
      if {$bit eq ""} {
        set bit 0
      }
      if {$register eq "first_delay" && $bit != 1} continue
      set index [expr {$register eq "first_delay" ? 0 : $top - ($width - 1) + $bit}]
      foreach entry [iso_output_iterms $inst] {
        set net [[lindex $entry 0] getNet]
        if {$net ne "NULL"} {
          dict lappend sources [list $wrapper $index] $net
        }
      }
    }
  }
  if {[dict size $sources] != 51} {
    error "found [dict size $sources] term bits, not 51"
  }
  set term_of [dict create]
  dict for {key nets} $sources {
    foreach net $nets {
      dict set term_of [$net getName] $key
    }
  }

  # Trace the terms to the columns
  # A cell that reaches one column alone belongs to it; every other cell on the way is shared.
  set iso_reach [dict create]
  dict for {key nets} $sources {
    foreach net $nets {
      iso_net_reach $net
    }
  }
  set shared [dict create]
  dict for {name reach} $iso_reach {
    set reached_columns [lsearch -all -inline -not -exact $reach other]
    if {[llength $reached_columns] == 0} continue
    if {[llength $reach] > 1} {
      dict set shared $name [list [lsort -integer $reached_columns] [expr {"other" in $reach}]]
    }
  }

  # Record every connection that the edit may change
  set pins_of [dict create]
  set driver_of [dict create]
  foreach name [dict keys $shared] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set pins_of $name [[$iterm getMTerm] getName] [list [$iterm getIoType] $net]
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set driver_of [$net getName] [list $name [[$iterm getMTerm] getName]]
      }
    }
  }

  # Find where a column's load of a net goes
  # Loads are the data pins of the column's registers and the cells that serve the column alone.
  proc load_column {iterm} {
    set inst [$iterm getInst]
    if {[iso_is_end $inst]} {
      if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
        return ""
      }
      if {[string match *u_gate.u_cell [$inst getName]]} {
        return ""
      }
      return [iso_column_of [$inst getName]]
    }
    set reach [iso_inst_reach $inst]
    if {[llength $reach] == 1 && $reach ne "other"} {
      return $reach
    }
    return ""
  }

  # Decide which term bits each column reads
  set needed [dict create]
  dict for {key nets} $sources {
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $shared $name]} {
          foreach column [lindex [dict get $shared $name] 0] {
            dict set needed $key $column 1
          }
        } else {
          set column [load_column $iterm]
          if {$column ne ""} {
            dict set needed $key $column 1
          }
        }
      }
    }
  }

  # Find the logic behind each column's clock gate enable, back to the registers
  # A cell in the cone of several columns' enables is shared; the row_valid tree is.
  set enable_cones [dict create]
  foreach column $columns {
    set stack [list [dict get $enables $column]]
    set seen [dict create]
    while {[llength $stack] > 0} {
      set stack [lassign $stack net]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[iso_is_end $inst] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      dict lappend enable_cones [$inst getName] $column
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
          lappend stack [$iterm getNet]
        }
      }
    }
  }

  # Copy each column's own part of that logic, fed straight from the registers
  # Buffers are passed over, and a shared cell's output is taken as it is. The enable's
  # last gate is copied once for each group of isolation gates, so that no copy drives more than
  # a quarter of the column's gates.
  set enable_groups 4
  set enable_nets [dict create]
  set enable_count 0
  proc enable_source {net column} {
    upvar enable_cones enable_cones enable_nets enable_nets block block added added enable_count enable_count
    global iso_buffer
    set key "$column [$net getName]"
    if {[dict exists $enable_nets $key]} {
      return [dict get $enable_nets $key]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [iso_is_end [$driver getInst]]} {
      return $net
    }
    set inst [$driver getInst]
    if {[regexp $iso_buffer [[$inst getMaster] getName]]} {
      set input [lindex [lsearch -all -inline -exact -index 1 [lmap iterm [$inst getITerms] {
        list $iterm [$iterm getIoType]
      }] INPUT] 0 0]
      return [enable_source [$input getNet] $column]
    }
    if {[llength [dict get $enable_cones [$inst getName]]] > 1} {
      return $net
    }
    set name "[iso_escape "u_sad_array.g_column\[$column\].iso_enable."][$inst getName]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    lappend added $copy
    incr enable_count
    set output ""
    foreach iterm [$inst getITerms] {
      set original [$iterm getNet]
      if {$original eq "NULL" || [$original getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set output [odb::dbNet_create $block "$name.$pin"]
        [$copy findITerm $pin] connect $output
      } else {
        [$copy findITerm $pin] connect [enable_source $original $column]
      }
    }
    dict set enable_nets $key $output
    return $output
  }

  set column_enable [dict create]
  foreach column $columns {
    set net [dict get $enables $column]
    while {[regexp $iso_buffer [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      set buffer [[$net getFirstOutput] getInst]
      set net [[lindex [lsearch -all -inline -exact -index 1 [lmap iterm [$buffer getITerms] {
        list $iterm [$iterm getIoType]
      }] INPUT] 0 0] getNet]
    }
    set last [[$net getFirstOutput] getInst]
    for {set group 0} {$group < $enable_groups} {incr group} {
      set name [iso_escape "u_sad_array.g_column\[$column\].iso_enable\[$group\]"]
      set copy [odb::dbInst_create $block [$last getMaster] "$name.u_cell"]
      lappend added $copy
      incr enable_count
      set output [odb::dbNet_create $block $name]
      foreach iterm [$last getITerms] {
        set original [$iterm getNet]
        if {$original eq "NULL" || [$original getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "OUTPUT"} {
          [$copy findITerm $pin] connect $output
        } else {
          [$copy findITerm $pin] connect [enable_source $original $column]
        }
      }
      dict set column_enable $column $group $output
    }
  }

  # Add the isolation gates
  set isolated [dict create]
  set gate_count 0
  dict for {key by_column} $needed {
    lassign $key wrapper index
    set nets [dict get $sources $key]
    foreach column [lsort -integer [dict keys $by_column]] {
      set name [iso_escape "u_sad_array.g_column\[$column\].$wrapper.g_bit\[$index\].u_cell"]
      set gate [odb::dbInst_create $block $gate_master $name]
      lappend added $gate
      set output [odb::dbNet_create $block [iso_escape "u_sad_array.g_column\[$column\].$wrapper.isolated\[$index\]"]]
      [$gate findITerm A] connect [lindex [lsort -command iso_by_driver_name $nets] 0]
      [$gate findITerm B] connect [dict get $column_enable $column [expr {$index * $enable_groups / 51}]]
      [$gate findITerm Y] connect $output
      dict set isolated $key $column $output
      incr gate_count
    }
  }

  # Give each column its own copy of the shared cells
  # The original serves the lowest column, unless it also feeds something outside the columns.
  set copy_of [dict create]
  set copy_count 0
  dict for {name entry} $shared {
    lassign $entry reached_columns outside
    set inst [$block findInst $name]
    set unit u_rate
    foreach key [iso_sources_of $name $pins_of $driver_of $term_of] {
      if {[string match u_sad.* [lindex $key 0]]} {
        set unit u_sad
      }
    }
    foreach column $reached_columns {
      if {!$outside && $column == [lindex $reached_columns 0]} {
        dict set copy_of $name $column $inst
        continue
      }
      set copy_name "[iso_escape "u_sad_array.g_column\[$column\].$unit.iso_copy."]$name"
      set copy [odb::dbInst_create $block [iso_rvt_master [$inst getMaster]] $copy_name]
      lappend added $copy
      dict set copy_of $name $column $copy
      incr copy_count
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$copy findITerm $pin] connect [odb::dbNet_create $block "$copy_name.$pin"]
      }
    }
  }

  # Find the net that a column's copy of a load reads in place of a shared net
  proc column_net {net column isolated term_of driver_of copy_of} {
    set name [$net getName]
    if {[dict exists $term_of $name]} {
      return [dict get $isolated [dict get $term_of $name] $column]
    }
    if {[dict exists $driver_of $name]} {
      lassign [dict get $driver_of $name] driver pin
      return [[[dict get $copy_of $driver $column] findITerm $pin] getNet]
    }
    return $net
  }

  # Connect the copies' inputs
  dict for {name by_column} $copy_of {
    dict for {column inst} $by_column {
      dict for {pin entry} [dict get $pins_of $name] {
        lassign $entry direction net
        if {$direction ne "INPUT"} continue
        set target [column_net $net $column $isolated $term_of $driver_of $copy_of]
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $target} {
          $iterm disconnect
          $iterm connect $target
        }
      }
    }
  }

  # Move each column's own loads of the shared nets to its gates and copies
  # FLOW_ISO_SKIP_MOVES leaves loads behind, for the negative test of the check below.
  set new_cells [dict create]
  foreach inst $added {
    dict set new_cells [$inst getName] 1
  }
  set moved 0
  set skip [expr {[info exists ::env(FLOW_ISO_SKIP_MOVES)] ? $::env(FLOW_ISO_SKIP_MOVES) : 0}]
  set shared_nets {}
  dict for {key nets} $sources {
    lappend shared_nets {*}$nets
  }
  dict for {net_name entry} $driver_of {
    lappend shared_nets [$block findNet $net_name]
  }
  foreach net $shared_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $shared $name] || [dict exists $new_cells $name]} continue
      set column [load_column $iterm]
      if {$column eq ""} continue
      set target [column_net $net $column $isolated $term_of $driver_of $copy_of]
      if {$target ne $net && $skip > 0} {
        incr skip -1
        continue
      }
      if {$target ne $net} {
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
    }
  }

  # Check that no column's logic still reads a shared net
  # A term net may feed only gates, scan inputs and what lies outside the columns; a shared
  # cell's output may feed only the column that its original serves.
  set left 0
  foreach net $shared_nets {
    set owner ""
    if {[dict exists $driver_of [$net getName]]} {
      set driver [lindex [dict get $driver_of [$net getName]] 0]
      lassign [dict get $shared $driver] reached_columns outside
      if {!$outside} {
        set owner [lindex $reached_columns 0]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $new_cells $name]} continue
      if {[dict exists $shared $name]} {
        lassign [dict get $shared $name] reached_columns outside
        set column [expr {$outside ? "" : [lindex $reached_columns 0]}]
      } else {
        set column [load_column $iterm]
      }
      if {$column ne "" && $column ne $owner} {
        puts "isolation: column $column still reads [$net getName] at $name/[[$iterm getMTerm] getName]"
        incr left
      }
    }
  }
  if {$left > 0} {
    error "$left column loads still read a shared net"
  }

  # Check that no scan input lies behind an isolation gate
  set stack {}
  foreach inst $added {
    if {[[$inst getMaster] getName] eq $iso_gate_master} {
      lappend stack [[$inst findITerm Y] getNet]
    }
  }
  set seen [dict create]
  set scan_inputs 0
  while {[llength $stack] > 0} {
    set stack [lassign $stack net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[iso_is_end $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          puts "isolation: scan input [$inst getName]/SI lies behind an isolation gate"
          incr scan_inputs
        }
        continue
      }
      foreach entry [iso_output_iterms $inst] {
        set output [[lindex $entry 0] getNet]
        if {$output ne "NULL"} {
          lappend stack $output
        }
      }
    }
  }
  if {$scan_inputs > 0} {
    error "$scan_inputs scan inputs lie behind isolation gates"
  }

  set channel [open $report w]
  puts $channel "columns [llength $columns]"
  puts $channel "term_bits [dict size $sources]"
  puts $channel "term_registers [llength [lsort -unique [lmap net [dict keys $term_of] { set net }]]]"
  puts $channel "isolation_gates $gate_count"
  puts $channel "shared_cells [dict size $shared]"
  puts $channel "shared_cells_outside [llength [lsearch -all -index 1 [dict values $shared] 1]]"
  puts $channel "copies $copy_count"
  puts $channel "enable_copies $enable_count"
  puts $channel "loads_moved $moved"
  close $channel
  return $added
}

# Term registers behind a shared cell
proc iso_sources_of {name pins_of driver_of term_of} {
  set found {}
  set stack [list $name]
  set seen [dict create]
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    dict for {pin entry} [dict get $pins_of $current] {
      lassign $entry direction net
      if {$direction ne "INPUT"} continue
      set net_name [$net getName]
      if {[dict exists $term_of $net_name]} {
        lappend found [dict get $term_of $net_name]
      } elseif {[dict exists $driver_of $net_name]} {
        lappend stack [lindex [dict get $driver_of $net_name] 0]
      }
    }
  }
  return $found
}

# Order nets by their drivers' names, so that a register comes before its clones
proc iso_by_driver_name {first second} {
  set first_name [[[$first getFirstOutput] getInst] getName]
  set second_name [[[$second getFirstOutput] getInst] getName]
  return [expr {[string length $first_name] - [string length $second_name]}]
}
