Releases
========

Each release of ``ime`` is one commit. Its layout was built and judged by one
run of ``make signoff`` from a clean checkout of that commit, with ``build``
linked to an empty folder, and every figure of the README comes from the
newest release run. Up to release 1.10 the run applied the release bars
(``SIGNOFF_FLAGS=--release``); release 1.11's did not, since they leave the
reset testbench out of sign-off. From release 1.2 on, a release holds
several products, and the run judges each: release 1.1 and the 1.125 GHz grade
in 1.2, the low-power build as well from 1.3 on, and the compact build from
1.4 on. From 1.5 on the run judges the products that a slot is ordered with:
the isolation revisions of 1.1 and of the grade, the low-power build and the
compact build; 1.1 and the grade are rebuilt as the revisions' starts and
checked against run R05's layouts, and from 1.6 on the four products against
run R06's. The integration notes give each product's
figures against its targets (section Targets and results).

Release 1.11
------------

Release 1.11 is commit 2901e13, judged by run R15 in ``runs/``. Its ordered
products are the reset revisions of 1.10 with one more cell each: a second
ECO after the reset ECO's hold stage puts a buffer between the ``test_mode``
port and its loads and routes the two nets, so that the timing models' arcs
from ``rst_n`` read back within 1 ps of the netlist (:doc:`views`, section
Views of release 1.11). Outlines, pins, abstracts and the place of every
other cell stay.

Run R15 ran ``make signoff`` once from a clean clone of 2901e13, as the
requirements define sign-off, with ``build`` linked to an empty folder and an
empty HOME, in 111 minutes: SIGNOFF PASS on all four reset revisions (30
checks each), with the reset bench in sign-off's coverage and mutants checks
(lines 100%, branches 99.79%, mutants 29 of 30), and every one of the
project's own checks passed, the views and their read-back of all four
included; the make ended with exit status 0. Its starts and the 1.7 products'
layouts, netlists and SPEF equal R05's, R06's and R07's. Every figure of
the targets equals R14's but the added cell. The release bars were not
applied: they leave the reset bench out.

Changes against 1.10:

* ``flow/test_port_eco.tcl``, the stage ``6_5_test_port`` of each reset
  revision (``flow/flow.mk``): the fill out, the buffer at the centre of the
  port and its loads, legalized with every other cell locked, the two nets
  routed, setup checked on the router's extraction, the fill back. The
  products take HB1xp67, the grade revision BUFx2 (``TEST_PORT_BUFFER`` in
  ``flow/reset.mk``).
* The reset revisions' sign-off configurations name the second ECO in their
  frozen tables' reason.
* ``signoff/pending`` listed the compact build's shift model at SS from
  commit e1f172b until R15 passed.

Release 1.10
------------

Release 1.10 is commit 08a9348, judged by runs R12 and R13 in ``runs/``. Its ordered
products are still the reset revisions of the four grid revisions of 1.8,
with three changes to the reset netlist edit. A core reset of any length in
the tail of a commit handshake keeps the commit; a reset that keeps a copy
starts its picture on the active set as the answer loaded it, whatever the
ring side writes once it has ended the handshake; and every register that the
edit adds but the one-stage reset synchronizer is a scan flop on a chain
(:doc:`plan`, section Reset-crossing revisions). Outlines, pins, abstracts and
the place of every cell of the grid revisions stay.

Three release runs applied the release bars, each from a clean clone with
``build`` linked to an empty folder and an empty HOME, with nothing open in
``signoff/pending``:

* R11, ``make signoff SIGNOFF_FLAGS=--release`` from fe98a57: SIGNOFF PASS on
  the 1.1 revision; the grade, low-power and compact revisions failed
  sign-off's electrical check, where a scan link's hold delay cell drove a
  long wire, and the reset assertion reader failed all four on the crossing
  of the configuration reset into the request synchronizer.
* R12, the same from 70f780f: SIGNOFF PASS on the 1.1, grade and low-power
  revisions, with their own checks passed but for the compares with the 1.7
  products' views. The compact build stopped at the
  edit's hold stage, -9.92 ps of setup on the restart flag, whose scan link's
  wire it now drove; with it the layout build stopped before the 1.7
  products' views, so the checks against them failed.
* R13, from 08a9348, which changes the compact build's edit alone: the
  compact build's layouts from a clean clone and ``make signoff-compact-reset
  SIGNOFF_FLAGS=--release``: SIGNOFF PASS, with its own checks passed but for
  the shift model's read-back at SS (1.21 to 1.29 ps against 1 ps, as in R09
  and R10) and the compare of its abstract with its product's, whose views
  R13 did not build. Its start and product layouts equal R05's and R06's.

The 1.1, grade and low-power layouts rebuilt at 08a9348 equal R12's byte for
byte, and every reset revision's abstract equals its product's of R11. The
later commits change documents, run records, the reason texts of the frozen
tables, the reset bench (the time of a ``clk`` edge goes through a variable
before it is scaled, which Verilator needs) and CI (``make
reset-coverage``); no layout input changed. Run R14 ran ``make signoff``
without the release bars from a clean clone of 980aacc: SIGNOFF PASS on all
four with the reset bench in sign-off's coverage and mutants checks, and an
error only on the compact build's shift model at SS, as in R13.

Changes against 1.9:

* ``eco/reset/reset_long_reset.patch`` and ``eco/reset/reset_restart_copy.patch``,
  applied after the first patch by ``make reset-rtl``. The answered flag holds
  through a reset and blocks the clear; the request's synchronizer also carries
  the configuration side's synchronized reset, which clears the answered flag
  at power-up; only an answer loads the active set, and no request is answered
  in the cycle that takes a kept copy again.
* ``flow/reset_insert.tcl``: the edit to those patches, with two more
  synchronizer stages and the active set's clock gate on the answer; every new
  register but the one-stage synchronizer is a scan flop on one of the
  shortest chains of its domain, linked through a buffer beside the tapped
  net's driver and a hold delay cell beside the new flop, and the chains are
  recorded for the scan shift check. The restart flag takes the acknowledge's
  clock leaf and place.
* ``flow/reset_eco.tcl`` places each new register at the centre of its clock
  leaf, the buffer of a scan link into it beside the tapped net's driver and
  the hold delay cell of the link out of it beside the next flop (in the
  compact build with a buffer beside the new flop, ``flow/compact/settings.tcl``);
  ``flow/reset_hold.tcl`` recovers leakage from SLVT cells first, up to
  0.026 mW (``flow/reset/settings.tcl``).
* ``scripts/reset_assertion.py`` lists a synchronizer's first stage on the
  other clock as a crossing, apart from the window, with a new negative case.
* ``flow/views_model.sdc`` leaves the configuration reset's crossing into the
  core's request synchronizer out of the timing models.
* The reset testbench has the runs ``core_reset_long_tail`` and
  ``core_reset_kept_copy``; ``make reset-bench-mend-negative`` and ``make
  reset-bench-kept-copy-negative`` run them on the RTL before each mend, where
  they must fail. CI runs both, and the sign-off configurations run both as
  part of the extra bench.
* ``runs/signoff.csv``: the reset revisions' excepted endpoints (and the 1.1
  revision's timed endpoints) renewed by ``signoff run --record --only`` on
  the edited layouts.

Release 1.9
-----------

Release 1.9 is commit cfd6baa, judged by run R10 in ``runs/``. It makes the
reset revisions of the four grid revisions of 1.8 the products that a slot is
ordered with. A reset revision mends what a reset of one clock domain does:
a core reset in the tail of a commit handshake no longer loses the commit,
and the ring node no longer takes or passes on packets while ``cfg_rst_n`` is
low, nor lets a cut packet's bytes leave after the release (:doc:`plan`,
section Reset-crossing revisions). The mend is a patch of the isolation RTL and
the low-power RTL (``eco/reset``), and a netlist edit by register name on each
grid revision's routed layout adds its 46 to 48 cells. Outlines, pins,
abstracts and the place of every cell of the grid revisions stay.

Run R10 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
cfd6baa, with nothing open in ``signoff/pending``. The command takes
``--release`` only against a record of the same configuration, and the reset
revisions had none, so R10 wrote it; no run with the release bars followed.
All four reset revisions ended in SIGNOFF PASS, the starts and the 1.7
products came out as recorded in runs R05, R06 and R07, and the own checks
and power bounds of the 1.1, grade and compact revisions passed. The
low-power revision's floorplan check failed: the edit had moved a hold cell
that fed a scan input from the ring node's taken flag behind its new gate, so
scan chain 7 broke, and its later own checks did not run. The compact
revision's shift model at SS failed the read-back of its early delays from
``rst_n``, by 1.04 to 1.07 ps against 1 ps, as its grid revision's did in
R09. Commit 1cb34b1
keeps scan inputs on the old signal; its layout passes the check in a build
of its own, but is not signed off. The later commits change documents, run
records and that rule of the edit.

Changes against 1.8:

* ``eco/reset/reset_crossing.patch``, applied by ``make reset-rtl`` to copies of
  the isolation RTL and the low-power RTL. The ring node counts a byte only
  while a one-stage reset synchronizer of ``cfg_rst_n`` is high and every earlier
  byte of its packet counted; the register file registers its pending flag,
  which the core synchronizes beside the request; a core reset clears the
  acknowledge and the configured flag only while the core sees neither, and a
  copy kept through a reset is taken again after it.
* ``flow/reset_insert.tcl``, the netlist edit, which ``flow/reset_netlist.tcl``
  applies to each grid revision's synthesized netlist and ``flow/reset_eco.tcl``
  to its final layout, followed by ``flow/reset_hold.tcl``: a fresh session that
  times the edited registers and every end's setup, pays the new registers'
  power back in leakage and puts the fill back (``flow/reset.mk``).
* Each reset revision has its own sign-off configuration with its product's
  limits and goals, a frozen table that keeps ports, pins, pin order and
  outline against the grid revision's final DEF, the crossings of
  ``signoff/ime_reset.crossings.toml`` and the reset testbench as an extra
  bench. The crossings of every earlier configuration moved unchanged into
  ``signoff/ime.crossings.toml``.
* ``tb/reset``, the reset testbench, which ``make reset-bench`` runs on both
  patched RTLs and ``make reset-bench-negative`` on 1.8's RTL, where each of its
  runs must fail; ``make reset-xcheck`` runs the four-state simulation on both.
  CI runs all three.
* ``make signoff`` builds the reset revisions after the grid revisions and
  signs them off two at a time, each with its own checks, views and their
  negative cases, and its abstract compared byte for byte with its product's.
* The interface description and the specification state the mended resets
  and the figures at the ports that a reader had to guess (run U01).

Release 1.8
-----------

Release 1.8 is commit 50b6d3d, judged by run R09 in ``runs/``. It makes the grid
revisions of the four products of 1.7 the products that a slot is ordered
with. A grid revision adds M5 and M6 supply straps over the two current-block
register files of its product's final layout by a metal-only ECO, and the
router reroutes the signal wires in their way. The block's own IR drop falls
from 2.34 to 2.54% to 1.37 to 1.48% on ``VDD`` and is held to 2.0% on each rail,
which leaves 1.0% to the chip (:doc:`plan`, section Grid revisions). Netlists,
abstracts, pins, outlines, clock trees and the place of every cell stay their
products'.

Run R09 applied the release bars, with nothing open in ``signoff/pending``.
All four grid revisions ended in SIGNOFF PASS with the 2.0% goal met, the
starts and the 1.7 products came out as recorded in runs R05, R06 and R07,
the grid revisions' netlists and abstracts equal their products', and their
own checks and power bounds passed. One check of the views failed: the
compact build's shift model at SS gives three early delays from ``rst_n`` to
ready outputs up to 1.12 ps above the netlist's, where the read-back allows
1 ps, so ``make signoff`` ended in an error. The failure stays listed. The run
took 136 minutes from a clean clone of 50b6d3d with an empty HOME. The later
commits change documents and run records only.

Changes against 1.7:

* ``flow/grid_eco.tcl`` adds the register files' straps (M5 every 2.16 um and
  M6 every 2.7 um of each net, over each file's outline) and lets the router,
  with both modes' timing loaded, repair the wires in their way. Each grid
  revision has its own sign-off configuration with the product's limits and
  goals, a goal of at most 2.0% on the IR check's worst drop (the locked
  limits set the 3% bar, and sign-off refuses a second value in
  ``[limits]``), and a frozen table that keeps netlist, base layers, ports,
  pins, pin order, outline and clock tree against the product's final DEF.
* ``make signoff`` builds the 1.7 products as the starts, checks their
  layouts against run R06 and their netlists and SPEF against run R07, and
  signs off the four grid revisions, each with its own checks, views and
  their negative cases, and with its netlist and abstract compared byte for
  byte with its product's.
* The feed file's twice-pitch set is now a subset of the assumed straps, and
  ``make ir-feeds`` runs the IR check with the chip's straps shifted or
  thinned. The integration notes state the feed rule.
* ``views-reset-assertion`` gives each product's window for the falling edge
  of ``rst_n`` after the ``clk`` edge at the block's clock pin. The models
  carry the asserting edge's hold check and the release's removal check
  besides the setup checks, and the read-back compares them with the netlist.
  The interface description and the integration notes state what the block
  does under an asynchronous assertion.
* The abstract's openings are derived from access along the pin's own layer
  (0.072 um on ``M4``, ``M5`` and ``M7``). The routing test places the
  stand-ins at the channel's edge with their own blockages, checks that every
  ``ref_`` net runs through the channel, and refuses wires that crowd the
  obstruction, which the 1.6 abstract fails (run A02).
* The hold allowance of each product is its grid revision's hold slack at FF,
  without the 4 to 6 ps that no run had measured.

Release 1.7
-----------

Release 1.7 is commit db3fe71, judged by run R08 in ``runs/``. It
re-spins the hand-off views of the four products that a slot is ordered with,
as a chip team needs them to place and route the block (run A01). The
layouts, netlists and SPEF do not change: the four products' layouts rebuild
byte for byte as in run R06, and their netlists and SPEF equal R07's.

Run R08 applied the release bars, with nothing open in ``signoff/pending``.
All four products ended in SIGNOFF PASS, the starts and the products' layouts
came out as recorded, and the project's own checks, the 8-cycle bound on each
final netlist, the views' read-back and the routing test of each abstract
passed. The run took 116 minutes from a clean clone of db3fe71
with an empty HOME. CI passed alone in 591 s on the same commit (run C02).
The later commits change documents and run records only.

Changes against 1.6:

* The abstract is written in a session of its own. On each pin's layer the
  obstruction is cut back around every pin shape by the layer's spacing to
  wide metal plus half the longest via landing (0.095 um on ``M4``, 0.099 um
  on ``M5`` and ``M7``), and the LEF check expects exactly that.
* ``ime_outline.def`` gives the L as a polygonal die area with the pins, and
  the views notes say how each kind of tool places memories in the notch. The
  integration notes give a channel of 7.56 um in front of the ``ref_`` pins.
* ``make views`` routes each abstract in a test top level with the kit's
  memories against that channel and an M8 and M9 grid at the IR check's
  pitch, and routes the rebuilt abstract of 1.6 for comparison. Its negative
  cases run in each product's sign-off target.
* Scan shift models at SS and FF stand beside the functional ones. Both
  modes' models are written through the reset synchronizers' clear, so they
  hold the arcs from ``rst_n`` to the four ready outputs, and the read-back
  compares every such arc with the netlist. ``views-reset-arcs`` gives the
  netlist's delays from the reset ports to the outputs.
* The integration notes give each product's hold allowance for a flat run in
  place of release 1.1's 11.7 ps, and each product's IR share on each rail
  with what is left to the chip and the block's drop at twice the strap pitch
  (``make ir-wide-pitch``).
* ``make signoff`` compares the four products' netlists and SPEF with R07's
  (``make views-digest-check``, with its negative case).

Release 1.6
-----------

Release 1.6 is commit c19a901, judged by run R07 in ``runs/``. It
writes new hand-off views of the four products that a slot is ordered with:
each product's SPEF is written with the extraction that sign-off times, in
place of the router's own (:doc:`views`). The layouts do not change, and the
four products' layouts rebuild byte for byte as in run R06.

Run R07 applied the release bars, with nothing open in ``signoff/pending``.
All four products ended in SIGNOFF PASS with every figure equal to R06's, the
starts and the products' layouts came out as recorded, and the project's own
checks, the 8-cycle bound on each final netlist and the views' read-back
passed. The views give sign-off's worst setup slack at SS and hold slack at FF
in both modes within 0.001 ps. The run took 103 minutes from a clean clone
of c19a901 with an empty HOME. CI passed alone in 594 s at commit 3a5d367
(run C01), which differs from c19a901 in documents only.

Changes against 1.5:

* Each product's SPEF is extracted from its final DEF with the extractor,
  rules and settings of the extraction that sign-off times, and the Liberty
  models are written on it (run V01). The router's own extraction, which 1.5
  handed off, put 8.5 to 8.7% more capacitance on the nets.
* The standalone constraints name, for each clock, the reference register
  nearest the project's own choice where setup and hold bind. The functional
  file may name a gated register.
* The views are read back against the release run's worst setup slack at SS
  and hold at FF in both modes, within 0.5 ps, with a negative case on the
  router's SPEF. The abstract and the netlists are unchanged.
* The 8-cycle bound on the first window read is checked on each product's
  final netlist for searched, skipped and merge-only blocks, with a negative
  case (run N01).
* ``make starts-check`` also compares the four products' final DEFs with
  run R06's sums and their GDS with R06's digests, taken without the dates
  that each stream-out writes, and ``make signoff`` runs its negative case.
* CI runs its groups side by side (run C01).
* The README's layout picture shows the 1.1 revision in run R07, with the
  cells that the isolation ECO added marked (``make iso-layout-picture``; the
  release run writes it to ``build/iso/layout.png``). Up to 1.5 it showed
  release 1.1 in run R02.
* The full table of targets and results, the products' notes and the known
  weaknesses moved from the README into the integration notes, and the
  description of ``make ci`` and ``make signoff`` into section Rebuilding.

Release 1.5
-----------

Release 1.5 is commit 9b5b80e, judged by run R06 in ``runs/``. It adds the
isolation revisions of release 1.1 (``ime_iso``, 941 ps) and of the 1.125 GHz
grade (``ime_fast_iso``, 889 ps): a logic ECO on each start's signed-off
routed database that isolates every column's 50 shared rate terms and its
group start behind 51 AND gates enabled by the column's clock enable, so that
no logic cell of an idle SAD column or rate unit switches. Outline, pins,
abstract, clock tree and the place of every cell of the start stay (runs I01
to I10, S12 to S15). Release 1.1 and the grade are no longer ordered, because
their idle columns move; they stay buildable as the revisions' starts, and
``make signoff-1.1`` and ``make signoff-fast`` judge them on demand, as ``make
signoff-1.0`` judges release 1.0. The RTL of 1.0, 1.1 and the grade is frozen
at commit 09e57a1.

Run R06 applied the release bars, with nothing open in ``signoff/pending``.
All four products ended in SIGNOFF PASS, and the project's own checks of the
targets that the command does not measure passed on all four layouts. The run
took 104 minutes: 22 to build every layout, 40 for the two revisions and 42
for the low-power and compact builds. CI took 24.7 minutes (1,479 s) on eight
threads, from a clean clone of 9b5b80e with an empty HOME, while R06 shared
the machine.

Synthesis had shared logic between the columns behind the term registers
(463 cells in 1.1's routed netlist), so the ECO puts the gates on the
registers' outputs and gives each column its own copy of that logic. The
review of the plan before the first layout (design review, section Review of
the isolation revisions) found that the clock gate's enable arrives too late
for the rate units' adders, that scan chains would pass the gates, and that
the added cells' leakage would raise idle power, which the isolation cannot
lower because idle columns' terms do not move at idle. The stage therefore
rebuilds each column's enable from its registers, keeps scan inputs out of
the gated cones, takes cells on failing paths to a faster threshold voltage
and pays the leakage back by slower thresholds where setup slack is ample.
The revisions' records are runs I01 to I10 and S12 to S15, the low-power
build's L01 to L04 and S10, the compact build's C01 to C03 and S11, and the
grade's G01 to G03.

Changes against 1.4:

* ``eco/iso/rate_term_isolation.patch``, the RTL of the revisions, which make
  applies to a copy of ``rtl/`` in ``build/iso/rtl`` (``make iso-rtl``), with
  ``design_iso.json`` and ``design_fast_iso.json`` written by
  ``scripts/grade_files.py``. ``make iso-rtl-equiv`` proves the patched RTL
  equal to the frozen RTL with clock gates taken as enables, through
  netlists of synthesis, with a negative case; ``make iso-bench-probe`` runs
  the probed bench with a monitor of idle columns' terms, group start and
  clock (``tb/iso/``), with three negative cases.
* ``flow/iso_insert.tcl``, the netlist edit by query, which
  ``flow/iso_netlist.tcl`` applies to the starts' synthesized netlists
  (``make iso-isolation-netlist``, proved equal to the start's by ``make
  iso-isolation-netlist-equiv``, refusing a load left behind in ``make
  iso-isolation-netlist-negative``) and ``flow/iso_eco.tcl`` to their routed
  databases, with placement, routing, repair, threshold swaps and leakage
  recovery; release 1.1's hold ECO and the flow's final stages follow
  (``flow/iso.mk``).
* ``signoff/ime_iso.toml`` and ``signoff/ime_fast_iso.toml``, with the locked
  limits of 1.1 and the grade, a frozen table against each start before fill
  (ports, pins, pin order, outline, clock tree, placement) and goals on setup
  and hold.
* The power script bounds idle and merge-only power by a figure of their own
  (``--idle-below-mw``, ``--merge-below-mw``, with a negative case).
* ``make signoff`` builds every layout one after the other, checks that 1.0,
  1.1, the grade, the low-power build and the compact build rebuild as in R05
  (``make starts-check``, with ``runs/r05_layouts.sha256`` and a negative
  case), and then signs off the two revisions side by side and the
  low-power and compact builds side by side, each at a pinned thread count.
  A stage's input record is now written through a draft of each make's own.
* The low-power build's full-load breakdown stands beside the 1.1 revision's.
* CI also proves the isolation patch and the netlist edit.

The RTL, patches, constraints, settings and configurations of 1.0, 1.1, the
grade, the low-power build and the compact build are unchanged, and their
layouts rebuild as they were: the routed DEF of 1.0, the ECO DEF of 1.1 and
the final DEFs of the grade, the low-power build and the compact build are
byte for byte those of R05 (run R06).

Release 1.4
-----------

Release 1.4 is commit d2691cc, judged by run R05 in ``runs/``. It adds a
fourth product, the compact build (``ime_compact``): the low-power build's RTL
and core clock on an L of its own, 207.360 x 138.240 um with 1.0's notch, whose
L is 15.5% smaller than 1.0's (22,754.6 against 26,943.4 um2) and whose
bounding box is 12.7% smaller. Its pins are 1.0's, on the same edges and in the
same order, at other places. It meets every target of the requirements at the
low-power build's power: 17.83 mW of standard-cell power at full load, against
a target of 18.25 mW (runs C01 to C03, S11).

The low-power build's layout is new in 1.4: placement now keeps all 4,912
isolation gates as synthesized, where timing repair had rebuilt 108 of them
into the logic behind them (run S10). Its setup slack fell from +38.5 to
+21.4 ps and its full-load cell power rose from 17.72 to 17.87 mW; its
function, pins and outline are unchanged. Releases 1.1 and the grade are part
of 1.4 unchanged.

Changes against 1.3:

* The compact build: ``flow/compact/settings.tcl`` (outline, notch size,
  stacked register files, a 7 um notch channel, a placement density of 0.76),
  ``flow/compact.mk``, ``design_compact.json`` (written by
  ``scripts/grade_files.py``), ``signoff/ime_compact.toml`` with the locked
  limits, a goal on the bounding area and hold goals of +10 ps at FF, and
  ``signoff/ime_compact.sources.toml``, the IR feed points on its M7 straps
  (``make compact-sources``, checked by ``make compact-sources-check``).
* The floorplan, macro and pin scripts take a notch size, a stacked
  arrangement of the register files and a DEF whose pin order they keep from
  the build's settings; 1.0's, 1.1's, the grade's and the low-power build's
  settings give none of these, and their layouts are unchanged.
* The floorplan check reads each settings file of a build and fails an L
  above the build's limit (``make compact-check-layout-area-negative``) and a
  notch smaller than 1.0's.
* ``make signoff`` runs ``make signoff-compact`` after the other three.
  ``make signoff-compact`` builds the compact build, checks its feed points,
  signs it off, runs its own checks with a power target of 18.25 mW, its
  isolation check, its path classes, its power breakdowns, the probed bench
  with the idle-clock monitor, writes and reads back its views, and checks
  that its abstract keeps the edges and order of 1.1's pins
  (``scripts/compare_lef.py --order-only``, with a negative case).
* The low-power build keeps its isolation gates (``keep_instances`` in
  ``flow/lp/settings.tcl``), and ``make lp-isolation-check`` compares them
  with synthesis, with a negative case.
* ``make path-classes-final`` sorts the worst setup paths of a final layout
  on sign-off's slow parasitics by class, with the SLVT share of each class.
* CI also runs the compact build's flow through placement, its equivalence
  proof, early check, floorplan check with both negative cases, and the check
  of its feed points.

The RTL, constraints and settings of 1.0, 1.1 and the grade are unchanged,
and their layouts rebuild as they were: the routed DEF of 1.0, the ECO's DEF
of 1.1 and the grade's final DEF are byte for byte those of R04 (run R05).

Release 1.3
-----------

Release 1.3 is commit 68a7dcf, judged by run R04 in ``runs/``. It adds a
third product, the low-power build of the 1.0625 GHz block (``ime_lp``): the
function, cycle counts and core clock of release 1.0, with 31% less
standard-cell power at full load (17.72 against 25.58 mW of 1.1, run R04).
It drops into the place of 1.0 and 1.1: its ``frozen`` check holds ports,
pins, pin order and outline to the routed layout of 1.0, and its abstract
equals 1.1's. Releases 1.1 and the grade are part of 1.3 unchanged.

The build is the frozen RTL with one patch, ``eco/lp/operand_sharing.patch``,
which make applies to a copy in ``build/lp/rtl``. The SAD columns no longer
register their own operands: the array registers the reference and current
rows once, and each column reads them through isolation gates, kit AND gates
that hold an idle column's differences, accumulator start and rate terms at
zero. Run L01 found 44% of 1.1's cell power in the 4,096 operand registers,
their clock buffers and the logic that loads them; runs L02 to L04 record the
change and its review (design review, section Review of the low-power build).
The build has its own design file (``design_lp.json``, written by
``scripts/grade_files.py``), settings (``flow/lp/settings.tcl``, which repair
hold after detailed routing as the grade's do), build folder (``build/lp``)
and sign-off configuration (``signoff/ime_lp.toml``, with the locked limits
of the build and hold goals of +10 ps at FF).

Changes against 1.2:

* ``make signoff`` runs ``make signoff-lp`` after ``make signoff-1.1`` and
  ``make signoff-fast``, and fails if any failed. ``make signoff-lp`` builds the
  low-power build, signs it off, runs its own checks with a power target of
  23.0 mW at full load, breaks the power of its three windows down by unit and
  class beside 1.1's full load, runs the probed bench with the idle-clock
  monitor, writes and reads back its views, and compares its abstract with
  1.1's.
* ``make power-breakdown`` breaks a sign-off power run down by unit and class
  (``scripts/power_breakdown.py``, ``flow/power_clock_pins.tcl``).
* The probed bench takes a build's RTL folder, design file and monitor
  modules; ``tb/lp/ime_tb_idle_clocks.sv`` and ``tb/cells/AND2x2_ASAP7_75t_R.sv``
  are new beside the locked bench.
* CI also runs the low-power build's bench and mutants, its flow through
  placement with its patch applied, its equivalence proof, early check and
  floorplan check.
* The comments of the hold repairs say which cells they are offered, and the
  views document says which slack to expect on the handed-off parasitics
  (runs T01 and T02).
* Run L01 of an earlier job was renamed F01.

The RTL, constraints and settings of 1.0, 1.1 and the grade are unchanged,
and their layouts rebuild as they were: the routed DEF of 1.0, the ECO's DEF
of 1.1 and the grade's final DEF are byte for byte those of R03 (run R04).

Release 1.2
-----------

Release 1.2 is commit 8ca491a, judged by run R03 in ``runs/``. It adds a
second product, the 1.125 GHz grade of the block (``ime_fast``): the frozen
RTL built at a core clock of 889 ps, with its own constraints
(``constraints/fast``, written from those of 1.0 by
``scripts/grade_files.py``), its own settings (``flow/fast/settings.tcl``),
its own build folder (``build/fast``) and its own sign-off configuration
(``signoff/ime_fast.toml``, with the locked limits of the grade). The grade
has the outline, pins and pin order of 1.0, which its ``frozen`` check holds
to the routed layout of 1.0, and a hold goal of +10 ps at FF in both modes.
Release 1.1 is part of 1.2 unchanged: ``make signoff`` judges both products.

Changes against 1.1:

* The routing stage can repair hold once more after detailed routing, on the
  router's extraction of the detailed wires (``flow/route_hold.tcl``). The
  grade does so, aimed at +14 ps; 1.0 sets no margin for it and routes as
  before.
* The pin stage can copy the signal pins of another floorplan; the grade takes
  those of 1.0.
* ``make signoff`` runs ``make signoff-1.1`` (the former ``make signoff``) and
  ``make signoff-fast``, and fails if either failed. ``make signoff-fast``
  builds the grade, signs it off, runs its own checks, writes and reads back
  its views, and compares its abstract with 1.1's
  (``scripts/compare_lef.py``).
* CI also checks that the grade's constraints are current and runs the grade
  through placement, with its equivalence proof, sign-off's early check and
  the floorplan check.
* ``make fast-path-classes`` sorts the worst placed setup paths by class.
* The modes and the build folder of 1.0 and 1.1 moved from
  ``signoff/ime.common.toml`` into ``signoff/ime.modes.toml``, which both
  include. The standalone constraints' check bounds the reference registers
  by a hundredth of the grade's own period.

The RTL, constraints and settings of 1.0 are unchanged, and the changed flow
scripts leave its layout as it was: with them, the routed DEF of 1.0 and the
ECO's DEF of 1.1 rebuild byte for byte equal to those of R02.

Release 1.1
-----------

Release 1.1 is commit 94d31d2, judged by run R02 in ``runs/``. It is the
layout of release 1.0 with a hold ECO: 640 delay cells and buffers in free
sites and 1,283 nets routed again, which raise the worst hold slack at FF
from +3.1 to +11.7 ps in both modes and leave setup at +33.9 ps. Sign-off
judges it with its own configuration, ``signoff/ime_eco.toml``, whose frozen
check holds ports, pins, pin order, outline, clock tree, logic and placement
to the routed layout of 1.0 and whose goals ask for +10 ps of hold at FF and
+20 ps of setup at SS.

Changes against 1.0:

* The hold ECO stage (``flow/hold_eco.tcl``) and the sign-off configuration
  of 1.1. ``make signoff`` judges 1.1 and ``make signoff-1.0`` judges 1.0.
  The modes, memories, crossings, allowances and power windows that both
  configurations share moved, unchanged, from ``signoff/ime.toml`` into
  ``signoff/ime.common.toml``.
* The views are written from the ECO's database into ``build/eco/views/``,
  and ``make views`` also prints the models' setup and hold checks bus by
  bus.
* The testbench dates each searched block's first window read from
  ``res_tvalid``, so the netlist runs check the 8-cycle bound too, and the
  run of the quadrants and temporal cases holds back current rows and
  collocated entries so that each becomes the latest start event. Each case
  gains a file of its blocks' scored merge candidates.
* The three power windows run side by side.

The RTL, the constraints, the flow scripts and their settings are those of
1.0, so ``make`` still rebuilds the routed database of 1.0, which is the
ECO's start. The rebuild in runs E01 to E04 gave sign-off's timing figures of
R01 exactly, and ``make signoff-1.0`` on it ended in SIGNOFF PASS with every
recorded figure of R01 (run S06).

Release 1.0
-----------

Release 1.0 is commit 2ef0ccc, judged by run R01. It introduced the z-order
of 32x32 coding tree blocks and the hand-off views. Later commits up to
e957a82 changed documents and run records only.

Rebuilding
----------

Every result is rebuilt from the committed files and the installed tools. Give
``build`` as a link to a folder with room for about 25 GB, or let ``make`` create
it.

==================================  =====================================================
result                              command
==================================  =====================================================
test cases from the model           ``make cases`` (``make cases-check`` compares)
layout of 1.0 to GDS                ``make gds`` (each stage redone only when its inputs'
                                    content changes)
hold ECO of 1.1, to GDS             ``make hold-eco-gds``, which builds the routed layout
                                    of 1.0 first
sign-off of every product           ``make signoff``; ``make signoff SIGNOFF_FLAGS=--release``
                                    for a release run
patched RTL of the reset revisions  ``make reset-rtl``; its bench ``make reset-bench``
                                    and ``make reset-bench-negative``, its four-state runs
                                    ``make reset-xcheck``, its synthesis ``make
                                    reset-synth``
reset revisions to GDS              ``make reset-final`` once the grid revisions are
                                    built; one: ``make iso-reset-final`` (any product's
                                    prefix); the edited synthesized netlists ``make
                                    reset-netlists``
sign-off of a reset revision        ``make signoff-iso-reset`` (any product's prefix),
                                    with its own checks, views, their negative cases and
                                    the abstract compare; any target of the revision:
                                    ``make iso-reset-TARGET``
grid revisions to GDS               ``make grid-final`` once ``make signoff-builds`` has
                                    built the products; one: ``make iso-grid-final``,
                                    ``make fast-iso-grid-final``, ``make
                                    lp-grid-final``, ``make compact-grid-final``
sign-off of a grid revision         ``make signoff-iso-grid`` (any product's prefix), with
                                    its own checks, views and their negative cases, and
                                    the netlist and abstract compares
grid revisions' drop split          ``make drop-split`` after their sign-off
IR drop with moved or thinned       ``make ir-feeds`` (``make ir-feeds-table`` prints
feeds                               the table of the runs made)
reset assertion window              ``make iso-views-reset-assertion`` (any product's
                                    prefix, ``iso-grid-`` too)
sign-off of the 1.1 revision        ``make signoff-iso``, with its own checks and power
                                    bounds, power breakdowns, probed bench, views and
                                    abstract comparison
sign-off of the grade's revision    ``make signoff-fast-iso``, with the same
layouts of every product            ``make signoff-builds``, then ``make starts-check``
                                    against run R05's and R06's layouts
isolation revisions to GDS          ``make iso-final``, ``make fast-iso-final`` (any
                                    target: ``make iso-TARGET``, ``make
                                    fast-iso-TARGET``)
patched RTL of the revisions        ``make iso-rtl``; ``make iso-rtl-equiv`` proves it
sign-off of 1.1, own checks, views  ``make signoff-1.1``
sign-off of the grade, own checks   ``make signoff-fast``, with its views and the abstract
                                    comparison
sign-off of the low-power build     ``make signoff-lp``, with its own checks, isolation
                                    check, path classes, power breakdowns, probed bench,
                                    views and abstract comparison
sign-off of the compact build       ``make signoff-compact``, with the same and the
                                    check of its abstract's pin order
sign-off of 1.0, own checks, views  ``make signoff-1.0``
layout of the grade to GDS          ``make fast-gds`` (any target: ``make fast-TARGET``)
constraints of the grade            ``make grade-files`` (``make grade-files-check`` compares)
patched RTL of the low-power build  ``make lp-rtl``
layout of the low-power build       ``make lp-gds`` (any target: ``make lp-TARGET``)
layout of the compact build         ``make compact-gds`` (any target: ``make
                                    compact-TARGET``)
IR feed points, compact build       ``make compact-sources`` (``make
                                    compact-sources-check`` compares)
power by unit and class             ``make power-breakdown`` for 1.0 or 1.1,
                                    ``make iso-power-breakdowns`` and ``make
                                    fast-iso-power-breakdowns`` for the revisions,
                                    ``make lp-power-breakdowns`` for the low-power build,
                                    ``make compact-power-breakdowns`` for the compact build
own checks of 1.1                   ``make hold-eco-checks``
own checks of the grade             ``make fast-checks``
own checks of the low-power build   ``make lp-checks``, ``make lp-bench-probe``,
                                    ``make lp-isolation-check``
own checks of the compact build     ``make compact-checks``, ``make
                                    compact-bench-probe``, ``make
                                    compact-isolation-check``
hand-off views of 1.1, read back    ``make hold-eco-views``
hand-off views of the grade         ``make fast-views``
hand-off views of the revisions     ``make iso-views``, ``make fast-iso-views``
hand-off views, low-power build     ``make lp-views``
hand-off views, compact build       ``make compact-views``
hand-off views of 1.0, read back    ``make views``
each view check on a bad input      ``make views-negative``; ``make
                                    grid-netlist-check-negative``, ``make
                                    drop-split-negative``, ``make
                                    ir-feeds-table-negative``
routing test of an abstract         ``make iso-views-route`` (any product's prefix);
                                    ``make iso-views-route-covered`` for the abstract of
                                    1.6, ``make iso-views-route-negative`` on bad inputs
reset ports' delays to the outputs  ``make iso-views-reset-arcs`` (any product's prefix)
IR drop at twice the strap pitch    ``make ir-wide-pitch``
netlists and SPEF against R07       ``make views-digest-check`` (``make views-digests``
                                    writes the sums)
own checks on a bad input           ``make checks-negative``, ``make
                                    lp-bench-probe-negative``, ``make
                                    power-breakdown-negative``, ``make
                                    compact-check-layout-area-negative``, ``make
                                    lp-isolation-check-negative``, ``make
                                    compact-lef-check-negative``
layout picture of 1.1               ``make hold-eco-picture``
layout picture, compact build       ``make compact-layout-picture``
layout picture of the 1.1 revision  ``make iso-layout-picture``
continuous integration              ``make ci``
==================================  =====================================================

The views of the isolation revisions land in ``build/iso/views/`` and
``build/fast_iso/views/``, those of 1.1 in ``build/eco/views/``, those of the
grade in ``build/fast/views/``, those of the low-power build in
``build/lp/views/``, those of the compact build in ``build/compact/views/``
and those of 1.0 in ``build/views/``:

==================================  =====================================================
view                                file
==================================  =====================================================
GDS                                 ``ime.gds``
LEF abstract                        ``ime.lef``
netlist, with scan                  ``ime.v``
netlist with supply pins            ``ime_pg.v``
Liberty timing models               ``ime_SS.lib``, ``ime_FF.lib``
parasitics                          ``ime_SS.spef``, ``ime_FF.spef``
constraints, standing alone         ``ime_func.sdc``, ``ime_shift.sdc``
==================================  =====================================================

``make signoff`` signs off every product that a slot is ordered with, from a
clean checkout. It first builds every layout one after the other: release
1.0, its hold ECO (release 1.1), the 1.125 GHz grade, the isolation revisions
of both, the low-power build, the compact build, and the grid revisions of the
last four, with the netlists, SPEF and abstracts of the four products of 1.7.
It checks that 1.0, 1.1, the grade, the low-power and the compact build come
out byte for byte as in run R05, the four products' final DEFs and GDS as in
run R06, and their netlists and SPEF as in run R07 (``make starts-check`` and
``make views-digest-check``, with their negative cases). It then signs off the
grid revisions of the two isolation revisions side by side (``make
signoff-iso-grid``, ``make signoff-fast-iso-grid``) and then those of the
low-power and compact builds (``make signoff-lp-grid``, ``make
signoff-compact-grid``), each at seven threads. For each it runs every
sign-off check and the project's own checks on its layout with the power
bounds of its product, compares its netlist and abstract with its product's,
and writes and reads back its hand-off views with their routing test, reset
assertion window and negative cases, and breaks the power of the three
windows down by unit and class. It fails if any of them fails. The checks that
read only the netlist (the probed bench and the 8-cycle bound) ran on the
products in run R08 and are not run again, since the netlists are equal. ``make signoff-iso``, ``make signoff-fast-iso``, ``make signoff-lp``,
``make signoff-compact``, ``make signoff-1.1``, ``make signoff-fast`` and
``make signoff-1.0`` judge the starts on demand.

``make ci``, the test command that CI runs through ``.ci/run``, runs the
model's unit tests, checks that the committed cases match the model, refuses
a bad input with each of the project's own checks (the drop split and the
feed table among them), and runs the testbench and
the mutation check through sign-off, coverage, the probed testbench and the
four-state check after reset. It runs the flow from synthesis to a legal
placement with the equivalence proof of the placed netlist, sign-off's early
check on the placed design, and the floorplan check with its negative test.
It then checks that the grade's constraints and the builds' design files are
current, and runs the 1.125 GHz grade through placement with its equivalence
proof, early check and floorplan check. It applies the low-power build's
patch, runs its bench and mutation check through sign-off, and runs it
through placement with its equivalence proof, early check and floorplan
check. It checks the compact build's IR feed points against its floorplan and
runs the compact build through placement with its equivalence proof, early
check and floorplan check, and the check's refusal of a larger L. Last it
applies the isolation patch and proves it equal to the frozen RTL with its
negative case, and runs the isolation revisions' netlist edit on 1.0's
synthesized netlist with its proof and its refusal of a load left behind.

From release 1.6 these steps run in a shared phase and three groups
(``flow/ci.mk``). The shared phase runs the quick checks, writes the patched
copies of the RTL and builds 1.0's synthesis and floorplan, whose pins the
other builds copy. Then three makes run side by side, each in folders of its
own and with its own log under ``build/ci/``: the sign-off checks of the
sources, the RTL simulations and the isolation patch's proof (7 threads),
release 1.0, the grade and the isolation edit (4 threads), and the low-power
and compact builds (4 threads). Each group stops at its first failure, and
``make ci`` fails if any group failed and prints the end of its log.

The repository holds:

====================  ===================================================================
folder                content
====================  ===================================================================
``doc/``              the specification (``plan.rst``), the interface, the
                      microarchitecture, verification, the design review, the
                      integration notes, the views, the power report and these notes
``rtl/``              the SystemVerilog RTL, one module per file, and the project's own
                      models of the three memories
``eco/lp/``           the patch of the low-power build, which make applies to a copy of
                      ``rtl/`` in ``build/lp/rtl``; the compact build reads the same copy
``eco/iso/``          the patch of the isolation revisions, which make applies to a copy
                      of ``rtl/`` in ``build/iso/rtl``
``model/``            the bit-exact Python model and the case generator
``tests/cases/``      generated test cases and the inputs of the project's own checks
``tb/``               the self-checking testbench, the four-state and scan-shift benches,
                      unit benches, the low-power build's idle-clock monitor
                      (``tb/lp/``) and the revisions' idle-column monitor (``tb/iso/``)
``constraints/``      functional and shift-mode constraints, and in ``constraints/fast/``
                      those of the 1.125 GHz grade, written by ``scripts/grade_files.py``
``flow/``             the layout flow, one Tcl script per stage, with its settings, the
                      views, the power breakdown, and the settings and make targets of
                      the grade (``flow/fast/``, ``flow/fast.mk``), the low-power build
                      (``flow/lp/``, ``flow/lp.mk``), the compact build
                      (``flow/compact/``, ``flow/compact.mk``) and the isolation
                      revisions (``flow/iso_*.tcl``, ``flow/iso.mk``,
                      ``flow/iso_rtl.mk``)
``tools/``            the make include, synthesis script and notes for the installed
                      tools
``signoff/``          the sign-off configurations (1.0, 1.1, the grade, the two isolation
                      revisions, the low-power build and the compact build), the locked
                      limits, the IR feed points and the list of open items
``scripts/``          the project's own checks for targets that sign-off does not
                      measure, the power breakdown, and the views' read-back checks
``runs/``             the table of runs, a record of each run that decided something,
                      the sign-off rows of each product, the sums of run R05's
                      and R06's layouts and R06's worst slacks
====================  ===================================================================

Tools
-----

The versions of the team's synthesis, layout, simulation and equivalence tools,
and which of them runs each step, are in ``tools/README.rst``. The open tools
were OpenROAD 26Q2 with OpenSTA 3.1.0, Yosys 0.69, KLayout 0.30.8 and Verilator
5.046, and the sign-off command is ``signoff`` 1.6d, on the ASAP7 kit of the
installed flow. OpenROAD extracts the handed-off SPEF, which the layout
tool's extraction was seen not to match (run V01). OpenROAD and OpenSTA draw
the pictures and check the views,
Verilator runs sign-off's bench, and KLayout with its Python module merges the
GDS, draws the layout picture and checks the abstract. Python 3 with NumPy
runs the model and the power breakdown. The build also needs GNU make, GNU
patch and the ASAP7 platform of OpenROAD-flow-scripts under ``$FLOW_HOME``.
Only the verdict SIGNOFF PASS of ``signoff`` counts as signed off, and the
project never wraps or copies its checks.
