======================================
Run 1002: Release 1.5 Layout
======================================

1 Cause
=======

Release 1.5's netlist (60,815 cells, run 1001) is laid out afresh by release 1.3's flow
(spare islands, 45 ps repair margin and SLVT recovery floor) in an outline of its own,
with two changes the issue asked to test: the congestion repair stops on progress and
puts its best round back, and the loader's clock branch is brought no later than the
ingress's. ``make r15-final`` at 8 threads, from commit 3064ef5's files.

2 Outline
=========

A trial placement at 44 periods gave 10,518 um2 of placed cells and 2,148 um2 of
macros, so 50% needs a core of 25,332 um2, 43.24 periods wide at 1.5 to 1. The die is
43 periods wide, 198.144 x 132.030 um (26,161 um2, aspect 1.501), and the placement
fills 51.1% of the core (48.7% at 44 periods). The derivation is in the floorplan
document, section 11.

3 Runs
======

Three runs were needed, and a control layout tested the clock change.

===== ================================================ =============================================
Run   Change                                           Result
===== ================================================ =============================================
1     43 periods, loader leaves                        routed with 0 router violations, but the
                                                       router's rule check found 8 M5 spacing faults:
                                                       a VDD strap across the pulse RAM's pin edge
2     no M9 strap within 0.1 um of a macro edge        41 M5 faults at window RAM 2, whose strap
                                                       stood 0.108 um inside its pin edge
3     0.3 um                                           0 faults; the final layout
ctrl  run 3's placement without the loader leaves      the cause test of section 5
===== ================================================ =============================================

4 Stages of run 3
=================

Setup is at SS and hold at FF, in func. TNS is 0 at every stage.

==================================== ========= ========= ==================================
Stage                                Setup     Hold      Congestion
==================================== ========= ========= ==================================
placement, ideal clocks              +12.6 ps  -12.8 ps  (before hold repair)
clock tree, placement estimate       +76.7 ps  +10.0 ps
global route                         +67.6 ps  +10.2 ps  35 edges over the adjusted capacity
                                                         before the repair, 11 after
detailed route, before SLVT recovery +71.4 ps            0 router violations
final, extracted                     +45.8 ps  +9.7 ps   rule check 0, M7 bands empty
==================================== ========= ========= ==================================

The congestion repair stopped on progress after 3 of its 7 rounds, with 35, 27, 11 and
11 edges, and put round 2 back, leaving 11 edges of one track each. The SLVT recovery
took 914 of 1,115 SLVT cells back to LVT (0.31% remain) down to its floor.

5 Loader and ingress clocks
===========================

On the control layout 217 loader registers take their data from one ingress register
each, mostly the candidate list's positions behind the ingress's clock gate. The
loader's leaves were later by 6.1 ps at FF (nominal, 210 of 217 later) and 9.0 ps at SS,
but the hold report showed 29.1 ps at FF, because the two branches part at the tree's
second level and the early and late derates apply to all that lies below. The cause
of release 1.3's buffers is therefore confirmed only in part. With the loader's
registers on 24 new leaves above the ingress's gate (``flow/cts_unit_leaves.tcl``, 210
registers), the difference became -7.3 ps at FF. Hold buffers at FF by class:

=============================== ============ ========= ===========
Class                           Release 1.3  Control   Release 1.5
=============================== ============ ========= ===========
ports                           163          137       170
memory inputs                   6            28        29
scan stitch                     170          108       126
register to register, one unit  354          198       215
register to register, across    430          272       21
of these, ingress to loader     350          266       0
total                           1,123        743       561
=============================== ============ ========= ===========

The leaves cost clock skew: 31.0 ps at SS against 17.1 ps in the control, and port skew
16.1 ps against 8.3 ps (limit 58.1 ps), set by loader position registers, which are
port registers.

6 Other figures
===============

====================== =====================================================
Figure                 Value
====================== =====================================================
spare cells            38 islands, 912 cells, tied, outside the chains,
                       worst reach 26.8 um (limit 30 um)
register-file distance 32.1 um worst, none over 60 um
scan                   8 chains of 1,598 or 1,599 flops
floorplan check        passes; every broken copy of the self-test fails
====================== =====================================================

The routed block is in ``runs/1002_routed_block.png`` and its registers by unit in
``runs/1002_units.png``.

7 Not checked
=============

Run 1 ended with 462 hold buffers and 1 congested edge, run 3 with 561 and 11, from
nearly the same placement, so these figures move from run to run. The leaves were
tested on this one placement.
