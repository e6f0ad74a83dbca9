===============================================
Run 105: Routed Block with the Wider Grid Cuts
===============================================

1 Cause
=======

The whole sign-off of run 104 failed the deck's V6 spacing in the grid's via
stacks, and commit 32f5c6b set a cut pitch of 78 nm on the stacks from M2 and M4
to M9. ``make final NUM_CORES=8`` was run again at commit 75b5308, from the
floorplan on, to bring ``build/final`` up to that grid. It took 4 min 11 s.

Before that commit, a trial in a scratch copy with a cut pitch of 114 nm on the
same stacks was routed to the end and given to the sign-off's DRC alone, which
passed (66 of 330 windows, 25 minutes)::

    PASS  drc          3 of 3 items passed, 1474 s

2 Global route
==============

With the wider pitch the overflow against the adjusted capacity fell by a
third. The router's figures are listed below.

======================================= =================== ===================
Figure                                  Run 104 (838a35b)   Run 105 (75b5308)
======================================= =================== ===================
tracks over the adjusted capacity       126 on 126 edges    80 on 77 edges
of these, on edges of 6 tracks or less  not counted         29
edges short of tracks                   0                   0
tightest area                           105%                106%, same place
detailed route                          0 violations, 18 s  0 violations, 21 s
======================================= =================== ===================

The tightest area is still the solver's select logic at (148.2, 67.3) um, which
run 102 traced to global placement.

3 Timing
========

The routed timing on the extracted parasitics, one session for each mode and
corner, is listed below.

====== ======== ========== ========= ========= ========= ======== ========
Mode   Corner   Setup ps   Hold ps   Mean ps   Skew ps   Port ps  Slew ps
====== ======== ========== ========= ========= ========= ======== ========
func   slow     +38.9      +24.3     259.5     25.3      6.5      32.9
func   fast     +496.5     +7.2      155.5     16.4      5.1      19.5
func   typical  +360.5     +14.3     193.1     19.6      4.7      23.5
shift  slow     +2502.2    +24.3     259.5     25.3      6.5      32.9
shift  fast     +2606.9    +7.2      155.5     16.4      5.1      19.5
shift  typical  +2570.8    +14.3     193.1     19.6      4.7      23.5
====== ======== ========== ========= ========= ========= ======== ========

The 13 memory clock pins lie between -7.2 and +5.8 ps of the registers' mean
arrival at the slow corner. The tree and repairs added 4,502 hold buffers after
the tree and 1,138 at global routing. The route check found the 46 M7 bands
empty, with 30,745 um of M7 signal wire between them.

4 Sign-off
==========

The same flow, run from commit 32f5c6b in another checkout, passed the whole
sign-off (``SIGNOFF PASS``, every check passed or not applicable): setup +49.5
ps, hold +5.1 ps, clock skew 25.5 ps, port skew 6.0 ps, clock slew 22.8 ps at
the typical corner and no DRC violation. The DEF and the final netlist of this
build are byte for byte those of that run (``cmp``). The GDS files differ in
their bytes, which were not compared shape by shape.

5 Not checked
=============

Sign-off was not run on this build itself in this task. Hold keeps 5.1 ps at
sign-off, less than in run 104. The setup slack at the slow corner is 8 ps lower than in run 104
from a new floorplan of the same netlist, with no other change in this stage.
