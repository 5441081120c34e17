Power report
============

The block's power was computed by sign-off's power check on the routed,
extracted layout of release 1.1 in run R02, at the TT corner (0.7 V, 25 C), with the switching
activity of the workload run of the testbench. The workload run holds three
windows, and each window got a power run of its own
(``signoff run signoff/ime_eco.toml --only power -D window=NAME``, made by
``make hold-eco-checks``):

=============  ========================================================  =====================  ==========
window         activity                                                  span (ns)              length
=============  ========================================================  =====================  ==========
full load      sustained full search, skip threshold 0, the first row    4,625.5 to 18,664.3    14,038.8 ns
               of tree blocks of the 4x3 picture
idle           clocks running, no block queued, no stream active         27,646.3 to 30,468.6   2,822.3 ns
merge-only     merge-only mode, one column busy, a block every 2,176     30,468.6 to 38,659.1   8,190.5 ns
               cycles
=============  ========================================================  =====================  ==========

Every figure below rests on the memories' typical-only Liberty views and is an
estimate. Standard-cell power is total power less macro power; the clock tree
is the power of the clock network's cells and wires, part of the
standard-cell power.

=====================================  ===========  ===========  ===========
figure (mW)                            full load    idle         merge-only
=====================================  ===========  ===========  ===========
total                                  79.42        55.52        55.82
macros (eight memories)                53.83        53.62        53.63
standard cells                         25.58        1.905        2.195
of which clock tree                    5.12         1.27         1.32
of which registers                     13.10        0.56         0.69
of which logic                         7.37         0.07         0.18
leakage, included above                1.09         1.13         1.13
standard cells, share of full load     100%         7.45%        8.58%
limit of the requirements              -            15%          35%
=====================================  ===========  ===========  ===========

The two ratios come from ``scripts/power_ratio.py`` on the three sign-off
reports, and both are within their limits. The idle window's cell power is
mostly the clock tree up to the gates and the free-running control registers,
which the requirement counts in.

The macro figure is what the memories' typical Liberty views give for the
workload's accesses, and it hardly changes between the windows, because those
views hold mostly access-independent power. For the static IR analysis the
requirements give each memory a fixed power instead: 4 mW for each of the four
``fakeram_256x128``, 2.5 mW for each of the two ``fakeram_256x64`` and 1.5 mW
for each of the two ``fakeregfile_64x64``, 24 mW in all. Sign-off's IR check
used those figures, with the standard cells' full-load power, and found
2.43% of drop on ``VDD`` and 2.11% on ``VSS`` at the block's own supply pins
(run R02).

For the chip's supply budget, full load draws 113 mA at 0.7 V with the power
runs' macro figure, or 71 mA with the requirements' 24 mW for the memories.

The hold ECO of release 1.1 added 0.05 mW at full load against release 1.0
(run R01: 79.37 mW in all, 25.53 mW in the standard cells), most of it in
the logic, where its delay cells switch with the scan inputs and port
registers that they feed.
