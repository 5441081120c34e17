# Register file grid settings

# Straps over the register files
# The files' M4 supply strips meet the block's M5 straps only every 5.4 um. Straps of each net
# every 2.16 um on M5 and every 2.7 um on M6, over each file's outline, take its current up at
# four times as many points. The first M5 strap keeps 0.4 um from the pin edge.
set regfile_master fakeregfile_64x64
set regfile_m5_width 0.12
set regfile_m5_spacing 0.96
set regfile_m5_pitch 2.16
set regfile_m5_offset 0.3
set regfile_m6_width 0.288
set regfile_m6_spacing 1.062
set regfile_m6_pitch 2.7
set regfile_m6_offset 0.513

# Clearance of signal wires counted as in the way
set regfile_clearance 0.1

# Growth of a net's wire that the stage counts as a detour, um
set regfile_detour 10.0
