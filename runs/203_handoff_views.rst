===========================================
Run 203: Hand-off Views of the Routed Block
===========================================

1 Cause
=======

The ASIC's top needs an abstract, timing views, parasitics, constraints, the netlist
and the GDS of the block. ``make handoff`` writes them with ``flow/handoff.tcl``, one
session a step, and checks them with ``scripts/check_lef_bands.py`` and
``scripts/check_views.py``.

The stock abstract closes every layer in use over the whole die, M7 with it, so the
bands that the top needs for its buses would be obstructed. The step therefore writes
M7 again as strips between the bands, each stopping short of its bands by the spacing
of wide M7 metal (0.072 um). The band check reads the bands afresh from the routed
DEF's M7 tracks and the flow's band settings, not from the script that wrote them.

The run was made on the routed block that the routing stage had built in a working
build of its own on 24 December, from the committed RTL and floorplan with its clock
tree and routing settings not yet committed. Its DEF, GDS and netlist were copied into
a scratch build folder, and the hand-off and check targets of commit 3f147dc were run
there. An earlier trial on a routed block of this folder's own, which still had 670
routing violations, stopped as it should: the extraction refused the layout (RCX-0577,
98 faults) and ``make handoff`` failed at the slow session.

2 Figures
=========

The abstract before and after the M7 strips are listed below, as the band check read
them.

=============================== ======================= =======================
Item                            closed abstract         written abstract
=============================== ======================= =======================
bands open                      FAIL, 46 of 46 closed   PASS, 0 of 46 closed
M7 strips between bands         47 of 47 closed         47 of 47 closed
M7 wire columns under the       1,279 of 1,279          1,279 of 1,279
obstruction
=============================== ======================= =======================

The abstract with its M7 obstruction removed failed on the wires, as it should::

    FAIL wires covered: 0 of 1279 M7 wire columns of the routed block under the obstruction

Each session's own timing, with ``scan_en`` free and without the driving cell, is
listed below.

======== ============ =========== ===========================================
Corner   Setup ps     Hold ps     View
======== ============ =========== ===========================================
slow     +47.8        +18.3       clock tree path 217.9 to 263.2 ps
fast     +320.2       +3.5        clock tree path 132.8 to 163.8 ps
======== ============ =========== ===========================================

The views check passed on all 16 items. Its fast clock-to-output was at most 0.6 of
the slow one on every output (worst ``scan_out[3]``, 192.1 against 321.5 ps). A fast
view copied from the slow one failed, as it should::

    FAIL corners: fast clock-to-output at most 0.9 of slow on 0 of 43 outputs

On the same final netlist ``make xcheck-final`` passed (3,652 cycles, 4 windows, no
unknown control output) and ``make scan-check`` passed on all eight chains, with
chains 0 to 3 of 1,814 flops as shifted and 4 to 7 of 1,813 inverted. The cut chain
failed as in run 202. The whole hand-off took 70 s on 4 threads.

The layout checks of the floorplan stage were run on the routed DEF. The register
file distance (worst 35.48 um) and the SLVT share (1.08%) passed.
``scripts/check_floorplan.py`` stopped with a crash in its layer check
(``'dbWire' object has no attribute 'getShapes'``) after its die, utilization and
macro items had passed, so the floorplan and scan targets were not judged on the
routed block.

3 Not checked
=============

The layout was not the committed flow's, and the sign-off command was not run on it.
The timing figures are the flow timer's, not sign-off's. No top was built, so the
views were not read by a tool of the top, and the abstract's strips were not routed
against. The fast view's correctness rests on the one-corner session and the ratio
check, not on a comparison with flat timing. The SPEF files hold the same
parasitics, because the kit's rules have one corner.
