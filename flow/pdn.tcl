# Power grid

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Connect the supply pins of cells, taps and macros
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the block grid
# Rails on M1 and M2 follow the rows, M5 and M6 straps run over cells and macros, and the M7
# straps are the block's supply pins for the chip's M8 grid.
define_pdn_grid -name block -voltage_domains CORE -pins M7
add_pdn_stripe -grid block -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid block -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid block -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# Space the V6 cuts out: the default array breaks the V6 spacing rule of the sign-off deck.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Join the macros' M4 supply pins to the straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check that each supply is one connected grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUTPUT)
