==============================================
Run 1201: Release 1.7 Measure, Trials and Plan
==============================================

1 Cause
=======

Release 1.7 is release 1.6's RTL at 983.04 MHz (1,017.3 ps) in release 1.6's outline,
pins and 35.0 mW. Before the plan of Penkridge-CFR Block Specification, section 12.9,
was written, this run timed release 1.6's routed block at the grade's clock, measured
its power there, and laid out the grade with release 1.6's flow and with six forms of
the clock tree, each judged at the tree step or routed. The layouts ran from synthesis
to the routed block on 8 threads in 2 to 3 minutes each, in copies of the build; the
trial settings are those of ``r17/config.mk`` and ``flow/gates/tree_plan.tcl`` as
committed with this record, given on the command line.

2 Release 1.6 at the grade's clock
==================================

Release 1.6's routed database (run 1103), timed with the grade's constraints at the slow
corner, misses setup by 100.0 ps at 973 of 26,522 endpoints (total -42.7 ns). The worst
path of each class is listed below in ps.

==================================== ======== =================================================
Class                                Slack    Worst endpoint
==================================== ======== =================================================
pick loop                            -100.0   ``u_pick_tree.first_key[259]`` from the file's
                                              ``pending[10]``
update lanes                         -96.2    ``lane[1].u_lane.product_qi_low[25]``
pulse adder                          -95.8    ``u_pulse_adder.product_qi_high_3[23]``
solver                               -93.9    ``u_solver.result_i_high[26]``
loader (other)                       -97.3    ``u_loader.load_magnitude[34]``
ingress                              -87.9    ``u_ingress.magnitude[31]``
memory pins                          -63.5    ``u_solver.u_active_ram.u_macro/ren_in``
inputs, outputs                      +234.6,  ``scan_in[7]``, ``m_axis_tdata[26]``
                                     +280.8
==================================== ======== =================================================

Release 1.6's routed block simulated and timed at the grade's clock (``make
power-window`` with release 1.7's design file on release 1.6's netlist and parasitics)
draws the figures below in mW, against the scaled estimate of 33.3 and 34.7 mW.

============ ====== ===== ========== ============= ====== ======
Case         Span   Clock Sequential Combinational Macro  Total
============ ====== ===== ========== ============= ====== ======
workload     run    3.145 4.338      3.047         10.715 33.245
workload     steady 3.268 4.625      3.312         11.446 34.651
crowded      run    2.330 2.297      1.091         6.247  23.965
crowded      steady 2.401 2.450      1.220         6.719  24.791
random       run    2.091 2.054      1.353         4.309  21.807
random       steady 2.111 2.100      1.421         4.413  22.045
============ ====== ===== ========== ============= ====== ======

By unit over the workload's whole run, with the units' memories, the window bank draws
6.08 mW, the pulse adder 3.13, the clock tree 3.04, the solver 1.98, each lane 1.00, the
candidate file 0.57, the ingress 0.53, the loader 0.18, the pursuit controller 0.17, the
egress 0.17, the configuration 0.11 and the pick tree 0.03 mW. The total includes 12.0
mW stated for the eight macros.

Release 1.2 took release 1.1 from 1,162.6 to 1,017.3 ps with 2.39% SLVT cells against
1.02% and 1,036 hold buffers against 966 (run 702), 49 of them at memory inputs against
10.

The kit's SLVT cells leak about ten times as much as their LVT twins: over the 202
cells that the kit has in both, 22.7 nW against 2.2 nW on average at the typical corner
(``scripts/vt_leakage.py``), so 3,000 SLVT cells leak about 0.06 mW more.

3 Trials
========

Each trial below is the grade's layout with one form of the tree. Setup is the worst at
SS in func from the flow's path report, hold buffers are counted at FF in func on the
routed block, and the power is the workload's steady part: routed (``make power-window``)
or simulated on the tree step's netlist with wires estimated from placement (estimate).

======= ============================================ ======= ======= ======== ============= =========
Trial   Tree                                         Setup   Hold    Ingress  Steady part   Clock
                                                     (ps)    buffers to       (mW)          group
                                                                     loader                 (mW)
======= ============================================ ======= ======= ======== ============= =========
A       release 1.6's flow unchanged                 +45.2   2,288   917      34.54 routed, 3.08 routed,
                                                                              34.75 est.    3.24 est.
C       every gate split into 16-register leaves     +45.8   2,244   -        -             -
        (ICGx4)
E       C with one root a pipeline                   +45.2   1,103   8        35.39 whole   5.25 whole
                                                                              run, routed   run
F       roots, every gate split, not leaves          -       -       -        37.79 est.    6.23 est.
G       roots, gates unsplit                         +45.5   1,799   374      34.87 routed, 3.43 routed,
                                                                              35.09 est.    3.59 est.
G3      G, repairs and SLVT floor at 25 ps           -       -       -        34.92 est.    3.42 est.
H       G, pick loop gates split as leaves           -       -       -        35.73 est.    4.26 est.
P2      G3, window gate split, gate latency table    -       -       -        35.15 est.    3.61 est.
P5      P2, power recovery, leaf clusters of 32      -       -       -        35.07 est.    3.56 est.
P6      P2, roots for the pick loop and stream only  -       -       -        35.07 est.    3.51 est.
A2      P2 without roots                             +25.5   2,060   115      34.87 est.    3.39 est.
======= ============================================ ======= ======= ======== ============= =========

A dash is a figure not taken: the trial stopped at the tree step, on the power stop (F,
H, P2, P5, P6) or was not routed for power. Trial G was routed past its stop to measure
the estimate's offset, and G3 was rebuilt by a changed hook before it routed. Trial P4
(P2 with power recovery alone) failed the per-gate judgement of the tree step, since the
recovery cost the candidate file's two gating checks 38.0 and 57.9 ps, leaving 59.1 and
59.9 ps.

Release 1.6's flow met the grade at once (trial A): the repairs close every path with
SLVT and sizing, so the grade's setup is no longer the problem that the plan's review
feared (finding 24 expected about -100 ps on the loop). Its weak points were the
loader's window copy, whose gate the unit leaf step hung on a leaf net of the top tree
(917 hold buffers from the ingress to the loader, 53.5 ps mean difference), and the
steady part, 34.54 mW against 35.0.

Splitting the gates into leaf copies cut the hold buffers (trial E, 1,103) but put the
tree above the copies into every cycle: the clock drew 5.25 mW against 2.96 over the
whole run, and the block 35.39 mW. Split copies that are not leaves (trial F) were worse
still at the tree step. One root per pipeline with the gates left at the heads of their
banks (trial G) cost about 0.35 mW of clock at the tree step against trial A and saved
0.42 mW of hold buffers when routed, most of it between the ingress and the loader.
Splitting the pick loop's gates as well (trial H) cost 0.64 mW more at the tree step.

The estimate after the tree read 0.21 mW above the routed block on trial A (34.75
against 34.54 mW) and 0.22 mW above on trial G (35.09 against 34.87 mW). Trial G would
therefore have met 35.0 mW routed by 0.13 mW, and the stop, which judges the estimate as
it stands, turned it down. Against trial A the roots cost 0.31 mW in the ungated
registers' leaves (187 leaf buffers and 0.90 mW, against 73 and 0.59 mW, at the tree step
of P2), since the 773 ungated registers are spread over six subtrees.

Trial A2 became release 1.7's tree (run 1202): release 1.6's tree, the window gate split
into leaf copies, each gate's latency from a latency table, the 25 ps repair margin.

4 Latencies of the planned tree
===============================

On the tree step of trial G3 (roots, unsplit gates), each gate's clock pin against the
registers' mean arrival of 348.8 ps at SS (``make r17-gate-latency-report``) fell as
below, in ps. Trials P2 to P6 and A2 took their placement latencies gate by gate from
it. Trial A2's tree, which release 1.7 keeps, gave the table ``r17/gate_latency.tsv``
(section 12.9 of the specification lists its classes).

===================== ===== ====== ====== ======
Class                 Gates Mean   Least  Most
===================== ===== ====== ====== ======
memory gates          13    -131.6 -170.8 -74.0
up to 24 registers    15    -54.9  -62.5  -46.9
25 to 256 registers   130   -89.6  -171.5 -75.3
over 256 registers    8     -134.3 -148.0 -109.9
===================== ===== ====== ====== ======

5 Not done
==========

The trials ran one placement each, and trial to trial placement moved the post-tree
estimate by about 0.2 mW (trials G and G3). Hold was counted at FF only. The gating
checks of every gate with their leads were recorded for trial G alone.
