# Layout settings of the compact build
# The low-power build's RTL and settings on an outline of its own; read after flow/settings.tcl.
# Each setting here replaces the one of the low-power build. The plan's section on the compact
# build derives every figure below.
source flow/lp/settings.tcl

# Outline
# The bounding rectangle keeps the ratio of 1.5 and the notch keeps 1.0's size (88.992 x 66.420
# um), since the reference cache's SRAMs do not change. The largest rectangle on the placement
# grid (0.432 um in x, 0.54 um in y) whose L is at most 85% of 1.0's (22,902 um2) is 480 by 256
# steps: 207.360 x 138.240 um, box 28,665.1 um2, L 22,754.2 um2 (84.45% of 1.0's 26,943.4 um2).
# The low-power netlist's cells and memories (6,146.8 and 7,490.6 um2 after synthesis) fill 59.93%
# of it at the first floorplan.
set outline_width 207.360
set outline_height 138.240
set notch_width 88.992
set notch_height 66.420
set core_utilization 0.5993
set l_area_max 22902.0

# Macros
# The west leg is 118.368 um wide. The banks with their channels take 104.880 um of it from the
# notch edge westwards with a notch channel of 10 um, which leaves 13.5 um: too little for 1.0's
# pair of facing register files (8.360 + 8 + 8.360 um). Both register files therefore stand on
# the west edge, one above the other, facing east across one channel of 8 um, and the motion
# memories move east of that channel. The banks then start 16.360 um from the west edge at the
# latest, which leaves the notch channel 7 um wide.
set regfile_arrangement stacked
set notch_channel 7.0

# Placement
# The cells fill 64.7% of the rows after placement. At a target density below that, the placer
# spreads every cell evenly, which stretched each SAD column over the south leg and its gated
# clock tree with it: 592 clock buffers against 419 in the low-power build, and 18.43 mW of
# cells at full load. At 0.76 each column's cells stay together.
set place_density 0.76

# Reset netlist edit: a buffer beside each new scan flop drives its scan link out
# The restart flag feeds the copy, the compact build's most critical path. With the link's wire on
# its output the edit's hold stage read -9.92 ps of setup, and +28.80 ps with the buffer.
set reset_link_buffer 1
