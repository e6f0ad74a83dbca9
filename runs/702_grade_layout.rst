================================================
Run 702: Layout of the Grade, Clock Gates and Vt
================================================

1 Change
========

Run 701 placed the grade within 5 ps of its clock, so the grade keeps the block's
floorplan, macro places, unit placement and settings, and the layout flow runs through
to GDS (``make grade-final``). Three things change against release 1.1's flow.

- The memory clock gates are in the RTL now, so the tree is built with them. Before the
  tree, each gate's clock input leaves the clock net in place of the memory pin
  (``flow/cts_macro_clocks.tcl``). After it, the gate moves beside the memory pin, a
  leaf buffer goes between the gate and the pin, and the gate takes its clock from the
  net above the nearest peer register's leaf or from a net up to three levels higher
  (``flow/cts_macro_leaves.tcl``). This is the form that run 603 kept for the ECO.
- ``flow/vt_recovery.tcl`` runs on the routed database and takes SLVT cells back to LVT
  where setup allows (section 4).
- ``flow/route_congestion_repair.tcl`` no longer pads an empty list of cells, which
  stopped global routing in round 9 of the first run.

The runs were made on 4 threads in ``build/g983``. The final commit of this run is
6b0ae78 plus the per-lane kernel read reports of ``flow/path_classes.tcl``. The flow
takes about 7 minutes from synthesis to GDS.

2 Memory clock pins
===================

The first tree kept the gates where placement put them, beside their enable logic, up to
42 um from the pin, with the leaf buffer driving the gate. The pins came 50 to 192 ps
late against their registers at the placement estimate. The smallest gate (ICGx1) drove
the 25 fF pin with a slew of 313 ps and a delay of 133 ps at the slow corner.

With the gate beside the pin and the leaf buffer between gate and pin, every pin came
19 to 50 ps ahead of the mean of its registers at the placement estimate, and 22 to 54
ps ahead in the routed timing at the slow corner. Each took the highest net it was
allowed and a BUFx12f, so there is no more lead to gain without moving a gate higher.

=========================================  ======  ========  ===========
memory pin                                 peers   mean ps   pin to mean
=========================================  ======  ========  ===========
lane[0] kernel RAM, clk                    89      279.6     -30.9
lane[1] kernel RAM, clk                    89      279.6     -48.6
pulse RAM, clk                             72      279.6     -53.9
active-set RAM, rclk                       358     279.6     -22.2
active-set RAM, wclk                       71      279.6     -37.4
window RAM 0, rclk / wclk                  204/86  279.6     -43.5 / -51.6
window RAM 1, rclk / wclk                  204/86  279.6     -42.6 / -53.0
window RAM 2, rclk / wclk                  204/86  279.6     -51.9 / -32.1
window RAM 3, rclk / wclk                  204/86  279.6     -51.0 / -31.5
=========================================  ======  ========  ===========

The last column is from the routed timing report at the slow corner against the mean
arrival at all registers (279.6 ps).

3 Routing
=========

Global routing with the congestion repair left 5 edges over the adjusted capacity and
none over the real one, with a setup estimate of +25.7 ps and hold +10.1 ps. Detailed
routing took 24 s and ended with 0 violations. The M7 bands are empty (46 bands, 28,906
um of M7 signal wire outside them). Utilization is 52.3% of the core.

4 SLVT recovery
===============

Timing repair had left 6,969 SLVT cells in the routed block. The recovery step times
the routed block at the slow corner alone, on its own extraction read back as SPEF and
the committed functional constraints, as the routed timing reports do. It swaps SLVT
cells to their LVT twins in tranches, from the most slack down, and takes a cell back
to SLVT when a path through it falls under the floor (the routed slack, or 25 ps if that
is lower). The twins have the same footprint and pins, so no wire changes.

The first form of the step timed the block with both corners loaded and the extraction
not read back. It saw +71.6 ps before the swaps and +26.4 ps after, while the routed
timing report of the same database read -88.4 ps at the slow corner. The step was
changed to read its extraction back, and then agreed with the report to 0.1 ps.

=======  =======  =======  ================
tranche  swapped  back     worst setup ps
=======  =======  =======  ================
400 ps   1,026    0        +31.1
250 ps   84       0        +31.1
160 ps   333      0        +31.1
110 ps   721      0        +31.1
80 ps    1,221    0        +31.1
60 ps    1,019    0        +31.3
45 ps    662      27       +25.4
35 ps    358      301      +25.0
=======  =======  =======  ================

5,096 of the 6,969 SLVT cells are now LVT. 1,873 SLVT cells remain, 2.39% of the logic
cells by ``scripts/check_vt_mix.py`` (limit 25%).

5 Result
========

The routed timing reports (one corner a session, extracted parasitics) give the
figures below, against release 1.1 at 1,162.6 ps.

============================  ============  ============
Figure                        1.1           grade
============================  ============  ============
setup, func, slow (ps)        +33.8         +25.0
hold, func, fast (ps)         +6.7          +9.5
hold, func, slow (ps)         +26.3         +25.9
setup, shift, slow (ps)       +2,469.4      +2,463.7
clock mean, slow (ps)         280.8         279.6
register skew, slow (ps)      36.8          30.2
hold buffers                  966           1,036
SLVT cells                    1.02%         2.39%
============================  ============  ============

Hold buffers by class, at the fast corner in the flow's constraints:

==================================  ====  =====
class                               1.1   grade
==================================  ====  =====
ports                               219   206
memory inputs                       10    49
scan stitch                         188   187
register to register, one unit      338   262
register to register, across units  211   332
total                               966   1,036
==================================  ====  =====

The pick loop's kernel read path (kernel RAM output to ``kernel_q``) has +238.0 ps on
lane 0 and +170.5 ps on lane 1 at the slow corner, against +84.0 and +127.1 ps at the
placement of run 701 with ideal clocks. The memories are clocked 31 and 49 ps ahead of
the registers, which the read path gains.

The worst ten setup paths at the slow corner, before (placement, run 701) and after
(routed):

======  ==============================  ======  ==============================
before  endpoint                        after   endpoint
======  ==============================  ======  ==============================
-4.8    u_loader.excess_rounded_q[17]   +25.0   u_loader.excess_q_low[25]
-1.8    lane[1] update_c_q[6]           +25.1   u_loader.excess_q_low[24]
+1.7    u_ingress.magnitude[31]         +25.1   u_loader.square_i_cross[17]
+4.6    u_loader.excess_rounded_i[17]   +25.1   u_loader.square_i_cross[18]
+4.7    rsqrt newton_high_5[24]         +25.1   lane[1] product_ii_high[24]
+5.8    u_ingress.magnitude[30]         +25.2   u_solver.product_iq_low[0][26]
+8.2    u_loader.excess_rounded_i[16]   +25.2   u_pulse_adder.result_6[30]
+11.0   u_solver.product_ii_low[1][26]  +25.3   u_solver.product_qq_low[0][26]
+17.2   lane[1] square_q_cross[18]      +25.4   lane[1] product_qq_low[26]
+17.2   lane[1] square_q_cross[17]      +25.4   lane[1] product_qq_low[25]
======  ==============================  ======  ==============================

The SLVT recovery leaves 872 endpoints between 25 and 50 ps, where the floor stopped it.
Nothing failed in this run after the two fixes above. The sign-off of this layout is
run 703.
