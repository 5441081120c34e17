D02: the grid revisions of the four products
============================================

The grid ECO of run D01's chosen grid, with both modes' timing loaded in the
stage, ran on the final databases of release 1.7's four products (layouts of
run R06) in the development build, at four threads each. Each result was
signed off with ``--record`` at seven threads, which wrote its rows into
``runs/signoff.csv``. All four ended in SIGNOFF PASS, with 29 checks passed
and ``record`` not applicable while recording.

Stage
-----

========================  ============  ============  ============  ============
figure                    1.1 rev.      grade rev.    low-power     compact
========================  ============  ============  ============  ============
supply shapes added       2,527         2,527         2,527         2,548
M5, M6 shapes added       460, 290      460, 290      460, 290      454, 284
V4, V5, V6 cuts added     444, 452,     444, 452,     444, 452,     444, 440,
                          627           627           627           672
signal nets in the way    161           160           156           76
router calls to 0 marks   1             1             1             1
longest growth of a net   2.0 um        2.4 um        2.7 um        1.2 um
========================  ============  ============  ============  ============

Every file gets three new M5 straps of each net and five ``VDD`` and eleven
``VSS`` M6 straps, counted from the DEF. The new straps block about 30 of the
174 vertical M5 tracks and about 110 of the 437 horizontal M6 tracks over
each file. No M7 strap was added: the 32 M7 shapes are the top plates of the
new V6 arrays, inside the block's M7 pins. Each revision's netlist equals its
product's byte for byte (``make iso-grid-netlist-check`` and the other
prefixes), and so does the 1.1 revision's abstract (``make
iso-grid-lef-check``).

Sign-off, before and after
--------------------------

"Before" is the 1.7 product in run R08.

=============================  =================  =================  =================  =================
figure                         1.1 revision       grade revision     low-power build    compact build
=============================  =================  =================  =================  =================
worst drop, ``VDD``            17.0 / 9.94 mV     17.8 / 10.39 mV    17.0 / 9.95 mV     16.4 / 9.62 mV
                               (2.43 / 1.42%)     (2.54 / 1.48%)     (2.43 / 1.42%)     (2.34 / 1.37%)
place, after                   right file         right file         right file         lower file
worst drop, ``VSS``            14.7 / 7.15 mV     15.5 / 7.49 mV     14.8 / 7.16 mV     15.3 / 8.38 mV
                               (2.11 / 1.02%)     (2.21 / 1.07%)     (2.11 / 1.02%)     (2.18 / 1.20%)
place, after                   right file         left file          right file         upper file
margin to 14.0 mV, after       4.06, 6.85 mV      3.61, 6.51 mV      4.05, 6.84 mV      4.38, 5.62 mV
setup at SS, func              +18.1 / +18.1 ps   +15.9 / +15.9 ps   +21.4 / +21.2 ps   +35.7 / +35.7 ps
setup at SS, shift             +489 / +484 ps     +491 / +496 ps     +519 / +519 ps     +521 / +521 ps
hold at FF, both modes         +10.71 / +10.71    +12.62 / +12.62    +13.75 / +13.75    +12.23 / +12.23
                               ps                 ps                 ps                 ps
nets rerouted (``frozen``)     - / 141            - / 148            - / 143            - / 70
cells added, removed, moved    - / 0, 0, 0        - / 0, 0, 0        - / 0, 0, 0        - / 0, 0, 0
wire length                    400,011 /          408,093 /          347,478 /          345,207 /
                               400,040 um         408,124 um         347,492 um         345,204 um
DRC, router violations         0, 0 / 0, 0        0, 0 / 0, 0        0, 0 / 0, 0        0, 0 / 0, 0
power at full load (estimate)  79.147 / 79.153    82.670 / 82.673    71.694 / 71.696    71.646 / 71.646
                               mW                 mW                 mW                 mW
=============================  =================  =================  =================  =================

The split of each worst point (``make drop-split``)::

    1.1 rev.  VDD  u_cur_store.u_right.u_macro   9.94   6.16     3.79
              VSS  u_cur_store.u_right.u_macro   7.15   5.18     1.97
    grade     VDD  u_cur_store.u_right.u_macro  10.39   6.43     3.97
              VSS  u_cur_store.u_left.u_macro    7.49   5.89     1.60
    low-power VDD  u_cur_store.u_right.u_macro   9.95   6.16     3.79
              VSS  u_cur_store.u_right.u_macro   7.16   5.19     1.98
    compact   VDD  u_cur_store.u_left.u_macro    9.62   7.35     2.26
              VSS  u_cur_store.u_right.u_macro   8.38   6.53     1.85

The columns are total, M7 share and the rest, in mV. The files' own
connection fell from 6.8 to 8.9 mV to 1.6 to 4.0 mV, and the M7 share from 7.9
to 8.9 mV to 5.2 to 7.4 mV, since the files' current now reaches their M7
straps at more nodes. The worst cells read 5.8 to 8.1 mV; the compact build's
worst ``VSS`` cell (8.14 mV, a row end in the bank channel) lies 0.24 mV
below its file.

The 1.1 revision's own checks and power bounds passed on the grid revision:
full-load cell power 25.316 mW (bound 25.84), idle 1.9031 mW (below 1.9050),
merge-only 2.1920 mW (below 2.1954). Its views were written and read back,
and its routing test passed. The compact build's views failed one read-back:
the shift model at SS gives the early delays from ``rst_n`` to
``col_tready``, ``cur_tready`` and ``fin_tready`` 1.118, 1.029 and 1.107 ps
above the netlist's, where 1 ps is allowed. Release 1.7 recorded the same
1.1 ps but did not bound early reset delays (run A01).

The first version of the grid compares' negative case edited the abstract at
the word ``DIRECTION`` instead of the first pin shape, so the abstract stayed
unchanged and the compare passed. The negative case reported that, and the
edit was fixed; it then refused both the changed netlist and the changed
abstract.
