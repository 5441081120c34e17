Release 1.0
===========

Release 1.0 of ``ime`` is the commit tagged ``v1.0``. Its layout was built and
judged by one run of ``make signoff`` from a clean checkout of that commit, run
R01 in ``runs/``, and every figure of the README comes from that run.

Rebuilding
----------

Every result is rebuilt from the committed files and the installed tools. Give
``build`` as a link to a folder with room for about 25 GB, or let ``make`` create
it.

==================================  =====================================================
result                              command
==================================  =====================================================
test cases from the model           ``make cases`` (``make cases-check`` compares)
layout to GDS                       ``make gds`` (each stage redone only when its inputs'
                                    content changes)
sign-off and the own checks         ``make signoff``; ``make signoff SIGNOFF_FLAGS=--release``
                                    for a release run
hand-off views, read back           ``make views``
each view check on a bad input      ``make views-negative``
own checks on a bad input           ``make checks-negative``
layout picture                      ``make layout-picture``
continuous integration              ``make ci``
==================================  =====================================================

The views land in ``build/views/``:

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

Tools
-----

The versions of the team's synthesis, layout, simulation and equivalence tools,
and which of them runs each step, are in ``tools/README.rst``. The open tools
were OpenROAD 26Q2 with OpenSTA 3.1.0, Yosys 0.69, KLayout 0.30.8 and Verilator
5.046, and the sign-off command is ``signoff`` 1.6d, on the ASAP7 kit of the
installed flow.
