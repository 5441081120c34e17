V01: hand-off views on sign-off's extraction
============================================

Release 1.5 handed off each product's SPEF from the router's own extraction,
and wrote the Liberty models on it. Sign-off extracts the same final DEF with
OpenROAD's extractor, and the two disagreed: on the 1.5 views the timer read
the 1.1 revision's worst hold at FF as +13.1 ps where sign-off reads +10.7
ps. These runs rewrote the views of the four products from their final
layouts, which equal those of run R06 (``make starts-check``), and read them
back against R06's sign-off figures.

Cause
-----

Both extractions read the kit's rules file with a merge limit of 50 ohm and
a coupling threshold of 0.1 fF. On the 1.1 revision the router's put 66.50 pF
on the nets and OpenROAD's 61.22 pF. The router's engine kept 17.6 pF as
couplings and put 48.9 pF to ground, against 29.3 and 31.9 pF, and the median
net came out 14.9% heavier. Its documented options were tried one at a time
on the same database:

================================================  ==========
router's extraction                               total (pF)
================================================  ==========
as handed off in 1.5                              66.50
coupling reach 2 or 30 tracks                     65.21, 66.50
context depth 0, 1, 2 layers                      54.19, 62.34, 65.46
context depth 5 and coupling reach 10             66.50
merge limit 50 ohm, coupling threshold 0.1 fF     66.50
resistance from the LEF                           66.50
couplings listed by pairs of nets                 66.50
older engine versions (two of them)               65.04
one Liberty file loaded instead of all            79.31
================================================  ==========

None brings the router's extraction to OpenROAD's net by net, so OpenROAD's
extractor now writes the handed-off SPEF (``flow/views_spef.tcl``). With the
kit's RC script sourced first, which sets the via resistances that the rules
file lacks, its SPEF of the 1.1 revision equals sign-off's own file of run
R06 except for the header. Without the script it has the same capacitance but
328,048 resistor segments against sign-off's 446,263::

    [INFO RCX-0436] RC segment generation ime (max_merge_res 50.0) ...
    [INFO RCX-0040] Final 446263 rc segments
    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    [INFO RCX-0045] Extract 61945 nets, 507763 rsegs, 507763 caps, 661865 ccs

The first views on the new SPEF gave sign-off's worst slacks on three
products. The low-power build's ``ime_func.sdc`` read worst setup at SS 1.094
ps above sign-off's, because its reference register for ``clk`` lay 1.094 ps
early in late arrival against the register that the project's constraints
choose. Among registers without a clock gate none lay nearer than 4.4 ps at
both corners. The functional file may name a gated register, as scan is off
there, and its reference is now chosen by the late arrival at SS and the early
arrival at FF, where setup and hold bind. The shift file keeps registers
without a clock gate.

Results
-------

Each product's views were written and read back in full (``make iso-views``,
``fast-iso-views``, ``lp-views`` and ``compact-views``, three threads each).
Total capacitance is the sum of the SPEF's nets. Slacks are the worst at SS
for setup and at FF for hold, by the timer on the handed-off netlist, SPEF and
standalone constraints, against sign-off's in R06.

==============================  ==============  ==============  ==============  ==============
figure                          1.1 revision    grade revision  low-power       compact
==============================  ==============  ==============  ==============  ==============
total capacitance, 1.5 SPEF     66.50 pF        68.68 pF        56.17 pF        58.00 pF
total capacitance, 1.6 SPEF     61.22 pF        63.20 pF        51.77 pF        53.36 pF
setup, func, 1.5 views          +11.642 ps      +10.975 ps      +21.728 ps      +30.190 ps
setup, func, 1.6 views          +18.103 ps      +15.859 ps      +21.375 ps      +35.717 ps
setup, func, sign-off           +18.103 ps      +15.859 ps      +21.376 ps      +35.717 ps
setup, shift, 1.5 views         +482.519 ps     +482.280 ps     +508.560 ps     +499.953 ps
setup, shift, 1.6 views         +488.683 ps     +491.308 ps     +519.417 ps     +521.496 ps
setup, shift, sign-off          +488.683 ps     +491.308 ps     +519.417 ps     +521.496 ps
hold, both modes, 1.5 views     +13.059 ps      +14.029 ps      +14.078 ps      +13.822 ps
hold, both modes, 1.6 views     +10.711 ps      +12.616 ps      +13.746 ps      +12.225 ps
hold, both modes, sign-off      +10.711 ps      +12.616 ps      +13.746 ps      +12.225 ps
model faster / slower, SS       0.19 / 7.91 ps  0.16 / 8.90 ps  0.08 / 16.70    0.30 / 14.43
model faster / slower, FF       0.11 / 3.90 ps  0.10 / 7.78 ps  0.07 / 8.63     0.08 / 7.08
==============================  ==============  ==============  ==============  ==============

The last two rows are the Liberty check's largest gaps between model and
netlist, within the bounds of 1 ps faster and 28 ps slower. The LEF abstract,
``ime.v`` and ``ime_pg.v`` of every product are byte for byte those of R06.
The SPEF leaves out 148 to 182 drivers without load or wire, against 92 to
125 before, as OpenROAD writes no entry for them.

``make iso-views-negative``, ``fast-iso-views-negative``, ``lp-views-negative``
and ``compact-views-negative`` ran every negative case of the views again on
the final code, and each refused the router's SPEF as it must, at -6.461,
-4.884, -1.577 and -5.527 ps of worst setup at SS::

    check_views: worst setup slack on the handed-off views 11.642 ps, sign-off 18.103 ps, -6.461 ps
    check_views: FAIL worst setup slack of mode func at SS on the handed-off views differs from sign-off's by -6.461 ps, more than 0.5 ps

The release run does not run the views' negative cases.

Not run
-------

Typical-corner views are not written, and setup at FF and hold at SS were
compared with the project's constraints only, within the reference
registers' distance.
