# Synthesis of the motion estimator

# Arguments from the make rule
lassign $argv netlist sdc_file file_list threads
set output_dir [file dirname $netlist]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $threads

# Read the slow corner of every Vt, cells first so that they set the units
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar the cells that the layout avoids
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins. Scan flops come in at the
# floorplan, and clock gates only where the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep every register of the RTL, in its own polarity
# The sign-off structure check follows registers by name, so none may be merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_channel
read_rtl -top ime {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Count the port budgets from the registers' clock
# The budgets count from the mean clock arrival at the registers, so the tree's depth must not
# shift the ports against the registers. A zero latency makes synthesis see it that way.
set_clock_latency 0 [all_clocks]

# Build for the real clock
# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort high -stages $output_dir/stages

# Write the netlist and the reports
file mkdir $output_dir
write_netlist $netlist
report_results > $output_dir/synth_results.txt
report_cell_usage -flat > $output_dir/synth_cells.txt
report_design_area > $output_dir/synth_area.txt
report_estimate > $output_dir/synth_estimate.txt
report_checks -path_count 20 > $output_dir/synth_paths.txt
