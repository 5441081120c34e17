# Scan shift mode constraints

# Shift clocks
# The tester drives both clock ports at 100 MHz; chains never mix the two domains. Times are in
# ps and capacitances in fF, the units of the kit's Liberty.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift held on
# The scan enable selects the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets past their synchronizers, straight from the ports.
set_case_analysis 1 [get_ports test_mode]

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

# Port delays from the mean clock arrival, half the shift period
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# Scan chains
# Chains 0 to 6 hold core flops; chain 7 holds the configuration flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 5000 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 5000 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$cfg_arrival -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_arrival -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[7]}]

# Test controls
set_input_delay {*}$core_arrival -max 5000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en test_mode}]

# Core streams
set core_inputs [get_ports -filter "direction == input" {ref_* cur_* col_* fin_* res_*}]
set_input_delay {*}$core_arrival -max 5000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {ref_* cur_* col_* fin_* res_*}]
set_output_delay {*}$core_arrival -max 5000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Register ring
set_input_delay {*}$cfg_arrival -max 5000 [get_ports -filter "direction == input" ring_*]
set_input_delay {*}$cfg_arrival -min 0 [get_ports -filter "direction == input" ring_*]
set_output_delay {*}$cfg_arrival -max 5000 [get_ports -filter "direction == output" ring_*]
set_output_delay {*}$cfg_arrival -min 0 [get_ports -filter "direction == output" ring_*]

# Resets, timed from the port
# The bound below counts from the port itself, so no outside delay is added to it.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$cfg_arrival 0 [get_ports cfg_rst_n]

# Resets
# The resets assert asynchronously at the ready outputs and, through the test bypass, reach the
# registers straight from the ports. The tester changes them at most once a shift cycle, so they
# are bounded by the shift period; one core period would leave the ready outputs, which carry
# half a shift period of output delay, a negative budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Commit request into the core
set request_sync [get_cells {u_cfg_sync.u_request_sync.first_stage*}]
# The request enters a two-flop synchronizer; the two clocks stay unrelated in test.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
# The synchronizer's first stage has no hold relation to the configuration clock.
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# Shadow to active copy
set active_set [get_cells {u_cfg_sync.merge_only* u_cfg_sync.target_ref* u_cfg_sync.reference_count*
  u_cfg_sync.merge_count* u_cfg_sync.lambda* u_cfg_sync.skip_threshold* u_cfg_sync.width*
  u_cfg_sync.height* u_cfg_sync.spatial_scale* u_cfg_sync.col_target* u_cfg_sync.col_ref0*}]
# The shadow set is held still around the copy, which the synchronized request loads.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to $active_set
# The shadow set is steady around the copy, so it has no hold relation to the core clock.
set_false_path -hold -from [get_clocks cfg_clk] -to $active_set

# Commit acknowledge towards the ring
set acknowledge_sync [get_cells {u_cfg_sync.u_acknowledge_sync.first_stage*}]
# The acknowledge is level-held and enters a two-flop synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# The synchronizer's first stage has no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Status flags towards the ring
set flags_sync [get_cells {u_cfg_sync.u_flags_sync.first_stage*}]
# Each status flag is a single-bit level read through a two-flop synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $flags_sync
# The synchronizer's first stage has no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to $flags_sync

# Block counter towards the ring
set counter_sync [get_cells {u_cfg_sync.u_blocks_sync.first_stage*}]
# The counter crosses in Gray code, one bit changing at a time.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $counter_sync
# The synchronizer's first stage has no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to $counter_sync
