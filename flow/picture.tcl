# Layout picture

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins
# The grid is left out, as it hides the cells. Below about 1,200 pixels across, the viewer drops
# the cells altogether.
set width_pixels [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1200}]
set options {}
foreach layer {M1 M2 M3 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $width_pixels {*}$options $::env(FLOW_PICTURE)
