========================================
Run 002: Cell Bars in the Floorplan Step
========================================

1 Cause
=======

The first placements of the full netlist showed cells of the barred ``*xp*`` sizes
(``INVxp33``, ``NOR2xp67``) on the worst paths, although synthesis never uses them.
The stock floorplan step repairs timing before any stage has applied
``DONT_USE_CELLS``, so its repair was free to use every cell of the libraries.

2 Fix
=====

``flow/pre_floorplan.tcl`` applies ``set_dont_use $DONT_USE_CELLS`` in the
``PRE_FLOORPLAN_TCL`` hook, ahead of that repair (commit ab982a6).

3 Figures
=========

Counts of the database after the floorplan step (``2_1_floorplan.odb``) are listed
below. The first row was run on the working tree at commit 6315fe0 with the
floorplan scripts not yet committed and a larger die of the run's own, the second is
the flow at commit 8151f3d.

============ ============ ============ ============== ===============================
Run          ``*xp*``     SLVT cells   Cells resized  Repair line
============ ============ ============ ============== ===============================
before fix   13,869       536          14,305         RSZ-0051, 14,021 up, 284 VT
after fix    0            49           1,525          RSZ-0051, 326 up, 1,199 VT
============ ============ ============ ============== ===============================

4 Not checked
=============

The two rows differ in RTL and floorplan as well, so only the cell counts, not the
slacks, are compared.
