# Netlist of a layout database

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Leave out the taps and the fill, which have no logic
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(FLOW_NETLIST_OUT)
