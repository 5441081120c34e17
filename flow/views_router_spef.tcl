# Parasitics from the router's own extraction

source flow/settings.tcl

# Read the finished layout
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
source $rc_script

# Extract as release 1.5 handed off
# The views' read-back must refuse these parasitics, which put more capacitance on the nets.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
puts "views: wrote $::env(FLOW_SPEF)"
