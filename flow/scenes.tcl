# Timing scenes of both modes

# Read both modes' constraints and time each at the slow and the fast corner
# Sign-off times scan shift too, where test_mode takes the resets straight from their ports to
# the registers. Once the tree is built, each mode's clocks are propagated.
proc read_scenes {} {
  global slow_libs fast_libs
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  if {![info exists ::scenes_defined]} {
    foreach mode {func shift} {
      define_scene ${mode}_slow -mode $mode -liberty $slow_libs
      define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
    set ::scenes_defined 1
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

# Lift or restore the case analysis on the test controls in both modes
# Both modes hold scan_en and test_mode still, which keeps slew repair off their nets, though the
# tester drives them.
proc free_test_controls {} {
  global test_controls
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $test_controls]
  }
  set_mode func
}
proc hold_test_controls {} {
  global test_controls
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports $test_controls]
  }
  set_mode func
}
