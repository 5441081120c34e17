# Routed parasitics for the hand-off

source flow/settings.tcl

set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)

# Read the finished layout
# The corner's libraries set the units that the kit's wire and via values are given in.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $corner] {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)

# Extract with the kit's rules and via resistances
# The rules hold no via resistance, so the kit's wire and via values are set first. The extraction
# keeps its defaults, a merge limit of 50 ohm and a coupling threshold of 0.1 fF.
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/ime_$corner.spef
puts "views: wrote $views/ime_$corner.spef"
