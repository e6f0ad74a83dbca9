==============================================================
Run 204: Own Checks and Hand-off Views of the Committed Layout
==============================================================

1 Cause
=======

Run 203 proved the hand-off steps on a routed block of the routing stage's working
build. Once that stage was committed (layout of commit 838a35b, run 103), it wrote
``build/final/`` in the repository's build folder, and ``make -k signoff-checks`` of
commit 9d2f5f4 was run there: the reset X check on the RTL, the synthesized and the
final netlist, the scan shift on the final netlist, the three layout checks, the
hand-off views with their checks, and the self-test of every own check. The sign-off
command itself was not run in this run.

2 Figures
=========

The checks and their results are listed below.

======================== ====================================================== ==========
Check                    Result                                                 Verdict
======================== ====================================================== ==========
``xcheck-rtl``           3,652 cycles, 4 windows drained, 4 corrected, no       pass
                         unknown control output
``xcheck-synth``         the same                                               pass
``xcheck-final``         the same                                               pass
``scan-check``           chains 0 to 3 of 1,814 flops as shifted, 4 to 7 of     pass
                         1,813 inverted, 96 of 96 bits each
``layout-floorplan``     crashed in its layer check on the routed DEF           fail
``layout-rf-distance``   worst 37.15 um, none over 60 um                        pass
``layout-slvt``          1.07% of 80,770 cells, limit 25%                       pass
``lef-check``            46 bands open, 47 strips closed, 1,280 of 1,280 M7     pass
                         wire columns under the strips
``views-check``          16 items, worst fast to slow clock-to-output           pass
                         202.6 against 332.2 ps (``scan_out[3]``)
``checks-selftest``      each broken input failed and named its fault           pass
======================== ====================================================== ==========

The floorplan check stopped as in run 203::

    PASS routing layers: MAX_ROUTING_LAYER M7 (plan M7)
    AttributeError: 'dbWire' object has no attribute 'getShapes'. Did you mean: 'getShape'?

Its layer, M7 reservation and scan items were therefore not judged on the routed
block. They passed on the placed database (run 202's layout), where no net has wires.

Each view session's own timing, with ``scan_en`` free and without the driving cell,
is listed below next to the routing stage's ``func`` figures of the same layout.

======== ====================== ====================== ==========================
Corner   View session, setup    View session, hold     func, setup and hold
======== ====================== ====================== ==========================
slow     +45.4 ps               +22.5 ps               +47.1 and +23.4 ps
fast     +342.3 ps              +1.8 ps                +498.5 and +8.0 ps
======== ====================== ====================== ==========================

The fast hold of the view session is 6.2 ps lower than the ``func`` figure. The
session leaves ``scan_en`` free and the inputs without a driver, so that the inputs
switch with zero slew, and neither is a mode of the block. These are the flow timer's
figures, with the parasitics of the hand-off extraction.

The whole target took 2 min 55 s.

3 Not checked
=============

The sign-off command was not run with these checks, so ``make signoff`` as a whole
was not run from a clean checkout here. The floorplan check remains a listed miss on
the routed block until its layer check reads routed wires. The views were not read by
a tool of the top.
