# Hold check and fill after the reset-crossing ECO

# The check reads the edited layout in a session of its own. In the edit's session the timer
# kept a view of the replaced data pins that put 4 ends 96 ps short of hold. The flow's repair on
# the detailed wires is not run: on the 1.1 isolation revision it took the start's input ends
# to 12 ps and changed 3,122 cells for that, where the edit's own ends needed nothing.
source flow/settings.tcl
source flow/reset/settings.tcl

foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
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
  u_ring.packet_live$* u_ring.ring_out_valid$* u_ring.position\[0\]$* u_ring.position\[1\]$* u_ring.taken$*
  u_regs.pending_level$* u_cfg_sync.u_request_sync.first_stage\[1\]$* u_cfg_sync.u_request_sync.data_out\[1\]$*
  u_cfg_sync.acknowledge$* u_cfg_sync.configured$* u_cfg_live.stages\[0\]$*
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
close $channel
if {[llength $short] > 0} {
  error "reset: edited registers below the margins: [join $short {; }]"
}
puts "reset: every edited register has $reset_hold_margin ps of hold and setup met"

# Put the fill back
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
