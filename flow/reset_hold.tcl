# Hold check, leakage recovery and fill after the reset-crossing ECO

# The check reads the edited layout in a session of its own. In the edit's session the timer
# kept a view of the replaced data pins that put 4 ends 96 ps short of hold. The flow's repair on
# the detailed wires is not run: on the 1.1 isolation revision it took the start's input ends
# to 12 ps and changed 3,122 cells for that, where the edit's own ends needed nothing.
source flow/settings.tcl
source flow/reset/settings.tcl

foreach lib [lsort -unique [concat $slow_libs $fast_libs $typical_libs]] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source flow/scenes.tcl
read_scenes
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
set reports $::env(FLOW_REPORTS)

# Time the edited registers on the router's extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ends {
  u_ring.packet_live$* u_ring.ring_out_valid$* u_ring.taken$*
  u_regs.pending_level$* u_cfg_sync.u_request_sync.first_stage\[1\]$* u_cfg_sync.u_request_sync.data_out\[1\]$*
  u_cfg_sync.u_request_sync.first_stage\[2\]$* u_cfg_sync.u_request_sync.data_out\[2\]$*
  u_cfg_sync.acknowledge$* u_cfg_sync.configured$* u_cfg_sync.answered$* u_cfg_sync.restart$*
  u_cfg_live.stages\[0\]$*
}
set short {}
set channel [open $reports/reset_ends.txt w]
puts $channel "register scene setup_ps hold_ps"
foreach pattern $ends {
  set pins [get_pins -quiet $pattern/D]
  if {[llength $pins] != 1} {
    error "reset: $pattern/D matches [llength $pins] pins"
  }
  foreach {scene} {func_slow func_fast shift_slow shift_fast} {
    with_output_to_variable text [list report_checks -path_delay max -scenes $scene -to $pins -format slack_only -digits 2]
    set setup [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] end]
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -to $pins -format slack_only -digits 2]
    set hold [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] end]
    puts $channel "[get_full_name [get_cells -of_objects $pins]] $scene $setup $hold"
    if {$hold ne "" && $hold < $reset_hold_margin} {
      lappend short "$pattern $scene $hold"
    }
    if {$setup ne "" && $setup < 0} {
      lappend short "$pattern $scene setup $setup"
    }
  }
}

# Check the shift paths into the new scan flops and the flops behind them
set edit_report [open $reports/reset_edit.txt]
set scan_inputs {}
foreach line [split [read $edit_report] \n] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "scan_link"} {
    lappend scan_inputs [lindex $fields 1] [lindex $fields 2]
  }
}
close $edit_report
foreach name $scan_inputs {
  set pins [get_pins -quiet $name/SI]
  if {[llength $pins] != 1} {
    error "reset: $name/SI matches [llength $pins] pins"
  }
  foreach scene {shift_slow shift_fast} {
    with_output_to_variable text [list report_checks -path_delay max -scenes $scene -to $pins -format slack_only -digits 2]
    set setup [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] end]
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -to $pins -format slack_only -digits 2]
    set hold [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] end]
    puts $channel "$name/SI $scene $setup $hold"
    if {$hold eq "" || $hold < $reset_hold_margin} {
      lappend short "$name/SI $scene $hold"
    }
    if {$setup eq "" || $setup < 0} {
      lappend short "$name/SI $scene setup $setup"
    }
  }
}
if {[llength $scan_inputs] == 0} {
  error "reset: the edit put no register on a scan chain"
}
close $channel
if {[llength $short] > 0} {
  error "reset: edited registers below the margins: [join $short {; }]"
}
puts "reset: every edited register has $reset_hold_margin ps of hold and setup met"

# Check setup at every end, since the new nets reach readers across the block
foreach scene {func_slow shift_slow} {
  with_output_to_variable text [list report_checks -path_delay max -scenes $scene -format slack_only -digits 2]
  set worst [lindex [lsort -real [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]] 0]
  if {$worst eq "" || $worst < 0} {
    error "reset: worst setup slack of $scene is $worst ps"
  }
  puts "reset: worst setup slack of $scene $worst ps"
}

# Pay the new registers' power back in leakage
# The two synchronizer stages of the pending flag run on the core clock, and the five registers
# added 0.0045 mW to the 1.1 isolation revision's idle and merge-only windows, above the start's.
# Cells with ample setup slack take a slower threshold voltage, with the same footprint, place and
# wires, until the leakage at the typical corner has fallen by the settings' amount; a cell on a
# path that then loses the setup margin goes back.
define_scene func_typical -mode func -liberty $typical_libs

proc cell_leakage {} {
  with_output_to_variable text {report_power -corner func_typical -digits 6}
  foreach line [split $text \n] {
    if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
      set value($group) $leakage
    }
  }
  if {![info exists value(Total)] || ![info exists value(Macro)]} {
    error "no leakage was reported"
  }
  return [expr {$value(Total) - $value(Macro)}]
}

proc slower_master {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc cell_slack {sta_inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc take_back {recovered_name kept_name margin} {
  upvar $recovered_name recovered $kept_name kept
  set back 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set reverted 0
    foreach end [find_timing_paths -path_delay max -scenes func_slow -group_path_count 2000 \
                   -endpoint_path_count 4 -slack_max $margin -path_group clk] {
      foreach point [get_property $end points] {
        set sta_inst [get_property [get_property $point pin] instance]
        if {$sta_inst eq ""} continue
        set db_inst [sta::sta_to_db_inst $sta_inst]
        if {$db_inst eq "NULL"} continue
        set name [$db_inst getName]
        if {![dict exists $recovered $name]} continue
        replace_cell $sta_inst [lindex [get_lib_cells */[dict get $recovered $name]] 0]
        dict unset recovered $name
        dict set kept $name 1
        incr reverted
      }
    }
    incr back $reverted
    if {$reverted == 0} break
  }
  return $back
}

proc recover_leakage {cells target guard margin batch} {
  set recovered [dict create]
  set kept [dict create]
  set previous [cell_leakage]
  while {$previous > $target} {
    set ranked {}
    foreach inst $cells {
      set name [$inst getName]
      if {[dict exists $kept $name]} continue
      set master [[$inst getMaster] getName]
      set slower [slower_master $master]
      if {$slower eq ""} continue
      set sta_inst [sta::db_inst_to_sta $inst]
      set slack [cell_slack $sta_inst]
      if {$slack > $guard} {
        lappend ranked [list $slack $sta_inst $name $master $slower [string match *_SL $master]]
      }
    }
    if {[llength $ranked] == 0} {
      puts "leakage recovery: no cell keeps $guard ps of slack"
      break
    }
    # SLVT cells first, each by its slack: one leaks about eight times what an LVT cell does, so
    # it saves the most for the slack it spends
    set chosen [lrange [lsort -integer -decreasing -index 5 [lsort -real -decreasing -index 0 $ranked]] \
      0 [expr {$batch - 1}]]
    foreach entry $chosen {
      lassign $entry slack sta_inst name master slower
      replace_cell $sta_inst [lindex [get_lib_cells */$slower] 0]
      if {![dict exists $recovered $name]} {
        dict set recovered $name $master
      }
    }
    set back [take_back recovered kept $margin]
    puts [format "leakage recovery: %d cells one step slower, %d taken back, leakage %.5f mW" \
      [llength $chosen] $back [expr {[cell_leakage] * 1e3}]]
    # Stop once a round takes back as much as it gained
    if {[cell_leakage] >= $previous} {
      puts "leakage recovery: the last round gained nothing"
      break
    }
    set previous [cell_leakage]
  }
  set back [take_back recovered kept $margin]
  return [dict size $recovered]
}

set logic_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set outputs [lsearch -all -inline -exact -index 1 [lmap iterm [$inst getITerms] {
    list $iterm [$iterm getIoType]
  }] OUTPUT]
  if {[llength $outputs] == 0} continue
  set net [[lindex $outputs 0 0] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  lappend logic_cells $inst
}
set start_leakage [cell_leakage]
set leakage_target [expr {$start_leakage - $reset_leakage_recovery * 1e-3}]
set leakage_swaps [recover_leakage $logic_cells $leakage_target $reset_recovery_guard $setup_margin $reset_recovery_batch]
puts [format "reset: %d cells one step slower; leakage %.5f mW against %.5f mW before" \
  $leakage_swaps [expr {[cell_leakage] * 1e3}] [expr {$start_leakage * 1e3}]]

# Put the fill back
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
