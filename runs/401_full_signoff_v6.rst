===================================================
Run 401: First Full Sign-off and the V6 Cut Spacing
===================================================

1 Cause
=======

The first whole sign-off run (every group, both modes, slow, typical and fast
corners, power on the workload, static drop, DRC and LVS) was made on a copy of the
routed block of run 104 (commit 838a35b, routed with the grid of commit c30ce3a)
and its synthesized netlist, with ``-j 4``. It took 64 minutes.

2 Results
=========

Every check passed but two. The verdict lines were::

    FAIL  drc          3 of 4 items passed, 3689 s
            fail rule/V6.S.1-2-3: 37339 of 'Min. spacing between V6 : 45nm' at (151.35, 89.37) ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for penkridge_cfr
    SIGNOFF FAIL penkridge_cfr (not signed off): 27 passed; failed: drc, record

The main figures of that run are listed below.

=========================== ==============
Figure                      Value
=========================== ==============
setup slack                 +56.3 ps
hold slack                  +7.5 ps
cells synthesized           70,325
cell area                   12,781 um2
die area                    29,932 um2
power on the workload       62.6 mW
wire length                 550,380 um
=========================== ==============

3 Diagnosis and fix
===================

The markers lie in the grid's via stacks from the M2 rails to the M9 straps. The
grid generator built the V6 arrays of each stack at its minimum cut spacing of 34 nm
(``via6_7_640_54_1_9_66_66``, nine cuts at a 66 nm pitch), and the deck asks for
45 nm. The stacks of the core grid and of the macro grid now carry a cut pitch of
78 nm. On a floorplan built with the change, the V6 arrays have a spacing of 46 nm,
and the other cut layers keep their own minimum (V8 stays at 58 nm). The fix is in
commit 32f5c6b. The record error is answered by the next whole run, made with
``--record``.

4 Not checked
=============

The deck ran on 66 of the die's 330 windows, as the sign-off samples a large die.
The memories have no layout and are taken as their LEF pins in DRC and LVS.
