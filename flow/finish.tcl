# Fill and final views

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Fill the rows
# The deck wants every row filled, and fill needs its supplies like any cell.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final database and the DEF that sign-off reads
write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
