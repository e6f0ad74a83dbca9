==================================================
Run 302: M7 Band Pitch and Static Drop of the Grid
==================================================

1 Cause
=======

The first grid had M7 bands of 48 tracks every 144 (9.216 um) and one M9 pair in each
gap, so a rail reached an M9 strap of its net every 9.2 um. A first drop estimate on
the placed block (netlist of 22:11, floorplan of commit c3dd5b8) gave 77.5 mV (11.1%)
on VDD at the core's east edge, at 564 mW. That power was wrong: the estimate had
propagated the clocks before any tree existed, and the huge clock slew drove the
flops' internal power to 0.5 W. The decision below was taken on that estimate and
checked again with ideal clocks.

2 Fix
=====

The bands were made 24 tracks every 72 (4.608 um). The reservation keeps 1,104 of
3,312 tracks (33.3%) as before, and one M9 pair stands in each of the 45 gaps, so the
rails reach a strap of their net every 4.6 um. Wider M9 straps (0.80 um instead of
0.64) were tried and lowered nothing.

``scripts/ir_estimate.tcl`` gave the figures below, with ideal clocks, every net
toggling 0.2 of the cycles, 1.5 mW for each macro, the kit's sheet and cut
resistances and each net fed over its M9 pins. Both rows are of the same netlist and
placement seed.

========================= ========= ====== =========== ============== =============================
Grid                      Power mW  Net    99th pct    Worst mV       Worst away from clock gates
                                           mV
========================= ========= ====== =========== ============== =============================
48-track bands, 9.2 um    68        VDD    1.0         17.2 (2.46%)   17.2 (2.46%), active-set RAM
                                    VSS    1.0         14.7 (2.10%)   14.7 (2.10%), pulse RAM
24-track bands, 4.6 um    68        VDD    0.3         13.1 (1.87%)   6.6 (0.95%), pulse RAM
                                    VSS    0.3         9.0 (1.29%)    8.3 (1.18%), pulse RAM
========================= ========= ====== =========== ============== =============================

The old grid failed the 2% limit at its macros, the new one passes with the largest
drop at a clock gate, which carries its whole clock load until the tree is built.

3 Not checked
=============

The activity of 0.2 is assumed, not the workload's. The sign-off's ``ir`` check on the
routed block was not run here. Each estimate took about 9 minutes.
