# Functional mode constraints

# Core clock
# Times are in ps and capacitances in fF, the units of the kit's Liberty.
create_clock -name clk -period 941 [get_ports clk]

# Configuration clock, asynchronous to the core clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls held off
# In functional mode the scan enable and the reset bypass are static and low.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass only serves scan, where the tester drives the resets directly.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only macros
# The memories have no slow or fast view, so their delays carry twice the cells' derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# Reference fill, notch edge
set_input_delay {*}$core_arrival -max 330 [get_ports -filter "direction == input" ref_*]
set_input_delay {*}$core_arrival -min 0 [get_ports -filter "direction == input" ref_*]
set_output_delay {*}$core_arrival -max 330 [get_ports -filter "direction == output" ref_*]
set_output_delay {*}$core_arrival -min 0 [get_ports -filter "direction == output" ref_*]

# Current block, west edge
set_input_delay {*}$core_arrival -max 470 [get_ports -filter "direction == input" cur_*]
set_input_delay {*}$core_arrival -min 0 [get_ports -filter "direction == input" cur_*]
set_output_delay {*}$core_arrival -max 470 [get_ports -filter "direction == output" cur_*]
set_output_delay {*}$core_arrival -min 0 [get_ports -filter "direction == output" cur_*]

# Collocated motion, west edge
set_input_delay {*}$core_arrival -max 470 [get_ports -filter "direction == input" col_*]
set_input_delay {*}$core_arrival -min 0 [get_ports -filter "direction == input" col_*]
set_output_delay {*}$core_arrival -max 470 [get_ports -filter "direction == output" col_*]
set_output_delay {*}$core_arrival -min 0 [get_ports -filter "direction == output" col_*]

# Final motion write-back, south edge
set_input_delay {*}$core_arrival -max 518 [get_ports -filter "direction == input" fin_*]
set_input_delay {*}$core_arrival -min 0 [get_ports -filter "direction == input" fin_*]
set_output_delay {*}$core_arrival -max 518 [get_ports -filter "direction == output" fin_*]
set_output_delay {*}$core_arrival -min 0 [get_ports -filter "direction == output" fin_*]

# Result, south edge
set_input_delay {*}$core_arrival -max 376 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$core_arrival -min 0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core_arrival -max 376 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core_arrival -min 0 [get_ports -filter "direction == output" res_*]

# Register ring, west edge
set_input_delay {*}$cfg_arrival -max 2500 [get_ports -filter "direction == input" ring_*]
set_input_delay {*}$cfg_arrival -min 0 [get_ports -filter "direction == input" ring_*]
set_output_delay {*}$cfg_arrival -max 2500 [get_ports -filter "direction == output" ring_*]
set_output_delay {*}$cfg_arrival -min 0 [get_ports -filter "direction == output" ring_*]

# Test ports, half a core period
# Scan chains 0 to 6 hold core flops; chain 7 holds the configuration flops.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 470.5 $core_test_inputs
set_input_delay {*}$core_arrival -min 0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 470.5 $core_test_outputs
set_output_delay {*}$core_arrival -min 0 $core_test_outputs

# Scan chain 7, half a configuration period
set_input_delay {*}$cfg_arrival -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_arrival -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[7]}]

# Resets, timed from the port
# The bound below counts from the port itself, so no outside delay is added to it.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$cfg_arrival 0 [get_ports cfg_rst_n]

# Resets
# Both resets assert asynchronously at the reset synchronizers and at the ready outputs, which they
# force low at once. Bound them to one core period from the port, as the release is synchronized.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Commit request into the core
set request_sync [get_cells {u_cfg_sync.u_request_sync.first_stage*}]
# The request is level-held until acknowledged and enters a two-flop synchronizer; one core
# period keeps its wire short against the shadow set that it qualifies.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
# The synchronizer's first stage has no hold relation to the configuration clock.
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# Shadow to active copy
set active_set [get_cells {u_cfg_sync.merge_only* u_cfg_sync.target_ref* u_cfg_sync.reference_count*
  u_cfg_sync.merge_count* u_cfg_sync.lambda* u_cfg_sync.skip_threshold* u_cfg_sync.width*
  u_cfg_sync.height* u_cfg_sync.spatial_scale* u_cfg_sync.col_target* u_cfg_sync.col_ref0*}]
# The shadow set is held still from the request until the acknowledge has fallen, and the copy is
# loaded only under the synchronized request, at least two core cycles later. One core period
# bounds the data against that.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to $active_set
# The shadow set is steady around the copy, so it has no hold relation to the core clock.
set_false_path -hold -from [get_clocks cfg_clk] -to $active_set

# Commit acknowledge towards the ring
set acknowledge_sync [get_cells {u_cfg_sync.u_acknowledge_sync.first_stage*}]
# The acknowledge is level-held until the request falls and enters a two-flop synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# The synchronizer's first stage has no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Status flags towards the ring
set flags_sync [get_cells {u_cfg_sync.u_flags_sync.first_stage*}]
# Busy, configured and the sticky error flags are single-bit levels, each read through a two-flop
# synchronizer and each meaningful alone.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $flags_sync
# The synchronizer's first stage has no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to $flags_sync

# Block counter towards the ring
set counter_sync [get_cells {u_cfg_sync.u_blocks_sync.first_stage*}]
# The counter crosses in Gray code, one bit changing at a time; one core period keeps the skew
# between its bits well under a configuration period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $counter_sync
# The synchronizer's first stage has no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to $counter_sync
