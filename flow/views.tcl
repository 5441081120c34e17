# Hand-off views of the finished block

source flow/settings.tcl

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)

# Read the corner's Liberty alone
# A timing view written with several corners loaded takes the slow clock-to-output, so each
# corner is written in a session of its own.
set corner_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend corner_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  lappend corner_libs $platform_dir/lib/NLDM/$master.lib
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Read the constraints without the driving cells
# The driving cell names the slow library and would count into every arc of the view.
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write the timing view of this corner
write_timing_model -library_name ime_$corner -cell_name ime $views/ime_$corner.lib
puts "views: wrote $views/ime_$corner.lib"

# Write the corner-free views once
if {$corner eq "SS"} {
  write_spef $views/ime.spef
  write_abstract_lef -bloat_occupied_layers $views/ime.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/ime.v
  puts "views: wrote $views/ime.spef, ime.lef and ime.v"
}
