=============================================
Run 1103: Release 1.6 Layout and Sign-off
=============================================

1 Cause
=======

Release 1.6's RTL (run 1102) was laid out by release 1.5's flow in release 1.5's
outline, pins, bands, macro places, grid and spares, with the gating steps of
``flow/gates/`` (commit 6b42b22): each gate's clock pin takes a latency from release
1.5's routed tree at placement, and the tree step stops when a gating check or the pick
loop loses more than 30 ps against placement (the tree's 25 ps skew bound and 5 ps of
wire), when a register gate stands over 25 um from its bank, or when a memory clock pin
hangs under a register gate. The block was then signed off on the development build.
The layout took 146 s from synthesis to final on 8 threads.

2 Clock tree and timing
=======================

The gating checks and the pick loop's worst path are listed below in ps, setup at SS in
func mode and hold at FF, with release 1.5's routed database timed by the same script.

=========================================== ======= ===== ============ =========
Stage                                       Setup   Hold  Gating check Pick loop
=========================================== ======= ===== ============ =========
placement, ideal clocks, gate latencies     +96.0   -12.7 +128.7       +96.0
after the tree, release 1.6                 +64.3   +10.0 +104.3       +67.9
after the tree, release 1.5                 +76.7   +10.0 +111.9       +76.7
routed, release 1.6                         +45.3   +7.8  +74.3        +45.3
routed, release 1.5                         +45.8   +9.7  +111.0       +45.9
=========================================== ======= ===== ============ =========

After the tree the gating checks lost 24.5 ps against placement and the pick loop 28.1
ps, both within the 30 ps margin. Every register gate stands within 8.8 um of the centre
of its bank, and no memory clock pin hangs under a register gate. A control run without
the placement latencies stopped at the tree step (the gating check lost 79.0 ps), and
the step's record check fails on four broken records (``make r16-gate-check-selftest``).

The hold buffers by class are listed below (routed, FF).

===================================== ============ ============
Class                                 Release 1.6  Release 1.5
===================================== ============ ============
ports                                 158          170
memory inputs                         30           29
scan stitch                           170          126
register to register, one unit        1,201        215
register to register, across units    222          21
total                                 1,781        561
power of the hold buffers             0.83 mW      0.34 mW
===================================== ============ ============

The growth lies inside the gated units (lanes 567, loader 292, pulse adder 175, solver
108, ingress to loader 88). Its cause was read from the 1,145 padded pins at FF with the
routed parasitics. The nominal balance is good (capture minus launch +1.1 ps on
average), but successive stages now hang behind different gates whose branches part two
to four cells below the root, and the derates on the unshared part get no
reconvergence credit. Over the same 899 register pairs, release 1.5 shared 5.65 clock
cells (793 pairs behind the same gating) and release 1.6 shares 3.25 (15 pairs), and the
late capture against the early launch grew from +21.9 to +28.5 ps. Three attempts were
made on copies of the build. ``-balance_levels`` is always on in the tree builder and
changed nothing (786 buffers after the tree step against 786). Using the placement
latencies only for the record, and moving capture gates onto their launch gate's net,
both failed the tree step's margin (the pick loop lost 34.9 and 48.7 ps). Moving only
gates whose arrival stays within 3 ps reached 1,643 buffers (0.77 mW) with the same
skew, for a second copy of the post-tree steps, and was not kept. A real gain needs each
pipeline's gates at one level of the tree, or the stage-to-stage copies of a pipeline
behind one gate, and is left open.

The loader's window copy, which takes the ingress's fill outputs, hangs on leaves below
its gate, moved up to the ingress's level. At FF 0 of its 217 registers are clocked later
than their ingress launch nominally, and 212 with the derates (+20.6 ps on average),
because the two branches now part high in the tree.

3 Sign-off on the development build
===================================

``signoff run signoff/penkridge_cfr_16.toml`` on the development build gave 29 checks
passed and ``record`` failed, since no record of release 1.6 existed. Its figures are
these:

============================== ===================================================
Figure                         Release 1.6 (release 1.5, run 1004)
============================== ===================================================
power on the workload          30.74 mW (39.71): clock 2.72, sequential 3.79,
                               combinational 2.63, macros 21.59
setup SS, func and shift       +53.4 ps (+53.7), +2,488.5 ps
hold FF and SS                 +9.4 ps (+9.9), +25.0 ps (+29.6)
clock skew, port skew, slew    48.9 ps (31.5), 8.6 ps (15.9), 22.6 ps (24.1)
clock latency, SS              287.0 ps
drop                           0.86% (0.86%)
cells                          61,003 synthesized (60,807), 67,235 placed
utilization                    52.6% routed (52.2%)
mutants, every module          93.3% of 30, 80.0% of 20
coverage                       99.4% lines, 95.1% branches
DRC, LVS, routing, frozen      pass; ports, pins, pin order and outline as release
                               1.5's final DEF
============================== ===================================================

The own checks (``make r16-signoff-checks``) passed once the pin table was checked
against release 1.5's table and the four-state self-test broke release 1.6's own egress:
four-state checks on the RTL and both netlists, scan shift through eight chains of
1,600, floorplan and band checks, register-file distance 36.1 um, SLVT 1.31% of 67,235
cells, spares (912 in 38 islands, reach 27.0 um), the views and the read-in at the
fixture top of 43 bands (slow -2.0 ps, fast +2.2 ps against 5.0 ps). The LEF abstract
is byte for byte release 1.5's. The full proof of the routed netlist against release
1.6's RTL ended with exit 0.

4 Power by window
=================

``make r16-power`` (the power by window with ``--enforce-limit``) gave the figures
below in mW, against release 1.5's (run 1101). Every window annotates every pin, and the
check passes.

============ ====== ===== ========== ============= ====== ====== ============
Case         Span   Clock Sequential Combinational Macro  Total  Release 1.5
============ ====== ===== ========== ============= ====== ====== ============
workload     run    2.754 3.804      2.676         9.515  30.750 39.814
workload     steady 2.862 4.056      2.908         10.156 31.981 40.901
crowded      run    2.040 2.016      0.963         5.601  22.620 32.485
crowded      steady 2.103 2.150      1.076         6.014  23.343 33.115
random       run    1.831 1.803      1.192         3.903  20.729 31.736
random       steady 1.848 1.844      1.252         3.994  20.938 31.956
============ ====== ===== ========== ============= ====== ====== ============

The workload's Liberty power by unit, whole run and steady part, is listed below in mW.
A unit's figure holds its memories' Liberty power (unchanged), and the 12.0 mW stated
for the eight macros is left out.

=================== ======== ======== ========== ==========
Unit                1.5, run 1.6, run 1.5 steady 1.6 steady
=================== ======== ======== ========== ==========
window bank         5.393    5.392    5.835      5.835
clock tree          5.057    2.662    5.090      2.767
pulse adder         3.518    2.761    3.682      2.990
solver              2.696    1.755    2.809      1.887
synthesized logic   2.473    2.089    2.671      2.271
loader              1.570    0.158    1.573      0.168
lanes (two)         3.088    1.782    3.066      1.786
ingress             0.931    0.462    0.954      0.495
repair buffers      0.714    0.586    0.772      0.636
configuration       0.694    0.095    0.715      0.083
candidate file      0.502    0.500    0.543      0.542
pick tree           0.424    0.028    0.425      0.030
egress              0.386    0.145    0.391      0.151
pursuit controller  0.192    0.152    0.193      0.153
top registers       0.175    0.181    0.179      0.186
=================== ======== ======== ========== ==========

The saving over the whole run is 9.06 mW, against 6.4 to 6.9 mW expected. The clock
tree gave 2.40 mW where 0.5 to 1.0 mW was expected, because 4.32 mW of release 1.5's
tree fed the ungated leaves (run 1101) and most of its buffers now sit below the gates.
The register duty of release 1.6 (``scripts/register_duty.py`` on its RTL and netlists)
finds 12,027 of its 12,800 flops behind gates (5,132 in release 1.5), whose gates open
in 15.3% of the workload's cycles, flop-weighted.

5 DRC seeds
===========

The two extra seeds ran on the development build's GDS with ``signoff run
signoff/penkridge_cfr_16.toml --only drc --seed N -j 3``::

    seed 2   PASS  drc  3 of 3 items passed; 56 of the die's 280 windows; 139851 markers in
             19 rules that stock blocks break too, not judged
    seed 3   PASS  drc  3 of 3 items passed; 56 of the die's 280 windows; 145898 markers in
             19 rules that stock blocks break too, not judged

With the sign-off's own draw, three seeds of 56 windows each were checked with no judged
marker. How many windows the seeds share was not counted, and no window over the
memories is drawn.

6 Pictures
==========

``runs/1103_units.png`` shows the registers by unit, ``runs/1103_routed_block.png`` the
routed block and ``runs/1103_clock_tree.png`` the clock nets.
