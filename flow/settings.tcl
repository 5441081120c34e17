# Layout settings by stage

# Design and run
set design ime
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $thread_count

# Views
# Timing at placement is at the slow corner. The macros have a typical view only.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/ $master .lef }]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Floorplan
# The core fills the L, so utilization counts cells and macros over the L alone. The outline was
# set by 52% utilization at the first floorplan and is frozen since the RTL freeze, so later RTL
# changes only move the utilization.
set core_utilization 0.52
set outline_width 222.048
set outline_height 147.960
set outline_ratio 1.5
set notch_x_fraction 0.6
set notch_y_fraction 0.55
set site asap7sc7p5t
set row_height 0.27
set x_step 0.432
set y_step 0.54

# Macros
# Facing pin edges share a channel; backs stand a halo apart. Row pieces under 14 um get no tap.
set macro_halo 2.0
set bank_channel 12.0
set notch_channel 10.0
set regfile_channel 8.0
set motion_channel 10.0
set regfile_bottom_fraction 0.40
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0
set clock_buffer_rows 4

# Pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_spacing_tracks 2
set pin_corner_avoidance 2.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set m7_offset 2.0
set v6_cut_pitch {0.08 0.08}

# Scan
# Each plain flop becomes the SDFH cell of the same drive and Vt.
set scan_chain_count 8
set scan_chain_clocks {clk clk clk clk clk clk clk cfg_clk}
set scan_plain_prefix DFFHQN
set scan_flop_prefix SDFH
set scan_output_buffer BUFx2_ASAP7_75t_R

# Routing layers
# M1 carries rails only. M8 and M9 belong to the chip's grid.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set layer_adjustment 0.25

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDFL* ICG*}

# Corners and modes after placement
# Hold is repaired at the fast corner too. The memories' typical view serves both corners. The
# kit has two fast views of the RVT simple cells, and the first is the one that matches the rest.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend fast_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
foreach master $macro_masters {
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  lappend typical_libs $platform_dir/lib/NLDM/$master.lib
}

# Clock tree
# The platform estimates clock wires at 51 ohm/um, while the tree's upper levels run on M5 at
# 19. The slew aim holds at the slow corner, where edges are about a quarter slower than at the
# typical one, whose limit at clock pins is 60 ps. The clock report holds the memories' clock
# pins to that limit as well. Each memory gets a clock buffer of its own.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 75
set macro_clock_pins {clk wclk rclk}
set clock_pin_max_slew 60

# Timing repair after the tree
# The memories ask for about 50 ps of hold at their pins, which the repair meets with buffers.
set setup_margin 10
set hold_margin 5
set test_controls {scan_en test_mode}

# Fill
# The filler placer matches each gap's Vt implant, so every Vt has its fillers.
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Hold repair after detailed routing
# A margin above zero repairs hold once more on the router's extraction of the detailed wires
# and routes the changed nets again. Release 1.0 repairs hold on global routes only.
set route_hold_margin 0
set route_hold_setup_guard 10

# Settings of a speed grade
# A grade built from the same RTL keeps its differences from the settings above in a file of
# its own, which make names and which is read last.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
