# Rate-term isolation of the synthesized netlist

source flow/settings.tcl
source flow/iso_insert.tcl

# Read the netlist and its views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Add the gates and copies
set added [isolate_columns $::env(FLOW_REPORTS)/iso_netlist_counts.txt]
puts "isolation: [llength $added] cells added"

write_verilog $::env(FLOW_NETLIST_OUT)
