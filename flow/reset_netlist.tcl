# Reset-crossing edit of the synthesized netlist

source flow/settings.tcl
source flow/reset_insert.tcl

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
set db [ord::get_db]
set block [ord::get_db_block]

# Edit it as the layout is edited
reset_edit $::env(FLOW_REPORTS)/reset_netlist_edit.txt

write_verilog $::env(FLOW_NETLIST_OUT)
