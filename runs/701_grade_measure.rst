====================================================
Run 701: Release 1.1 at 983.04 MHz, First Placement
====================================================

1 Cause
=======

Release 1.2 is the block of release 1.1 laid out afresh at 983.04 MHz (1,017.3 ps,
14.3% faster than 860.16 MHz) in the same outline, pins and power budget. Before any
change, this run places release 1.1's patched RTL at the new clock with release 1.1's
settings, so that every later change has a measured reason.

The run was made at commit 8a592bb: ``make grade-place`` (synthesis with the grade's
functional constraints, then the block's floorplan, pins, macro places, scan and
placement, unchanged), then ``make grade-path-classes PATHS_STAGE=place``. Clocks are
ideal and wires estimated from placement. The grade's constraints differ from 1.1's
only in the period; the port budgets stay 523 ps and 465 ps.

2 Synthesis
===========

The table compares the synthesis of release 1.1's patched RTL at both clocks.

==============================  ============  ============
Figure                          1,162.6 ps    1,017.3 ps
==============================  ============  ============
cells                           70,486        72,415
registers                       14,508        14,508
area (um2)                      12,772.3      12,974.8
standard cell area (um2)        10,679.0      10,881.5
synthesis slack estimate (ps)   +15.0         +2.0
==============================  ============  ============

3 Setup at placement
====================

At the slow corner in func, 29,889 endpoints were timed. The worst slack is -4.8 ps,
two endpoints fail and the total negative slack is -6.6 ps. Placement used 51.2% of
the core (1.0: 50.5%). The placement's repair already took 8,054 SLVT cells, 10.5% of
the logic cells by ``scripts/check_vt_mix.py`` (release 1.1 ended at 1.02%).

The endpoint slacks fall as follows.

============  =========
slack ps      endpoints
============  =========
-25 to 0      2
0 to 25       21
25 to 50      145
50 to 100     913
100 to 200    2,512
200 to 400    2,288
>= 400        24,008
============  =========

The worst 50 endpoints, by the unit that holds the endpoint and by path class, are
listed below. The pick loop, the kernel reads, the memory pins and the ports have no
path among them.

==================  =====  ========  =======
class               paths  worst ps  failing
==================  =====  ========  =======
update lanes        15     -1.8      1
solver              16     +4.7      0
pulse adder         1      +24.7     0
ingress and egress  8      +1.7      0
other (loader)      10     -4.8      1
==================  =====  ========  =======

The worst path of each class over all endpoints follows. The first four classes are
found by their start or end set, the rest by the unit of the endpoint.

====================================  ========  ==================================================
class                                 slack ps  endpoint
====================================  ========  ==================================================
kernel read to lane                   +84.0     lane[0].u_lane.kernel_q[12] (from rd_out[16])
memory pins                           +228.2    lane[1] kernel RAM addr_in[7]
ports, from inputs                    +370.0    port_data[31]
ports, to outputs                     +296.9    m_axis_tdata[9]
pick loop (file, pick tree, control)  +46.0     u_candidate_rf.g_lane[0].magnitude[143]
update lanes                          -1.8      lane[1].u_lane.update_c_q[6]
solver                                +4.7      u_solver.u_rsqrt.newton_high_5[24]
pulse adder                           +24.7     u_pulse_adder.product_i_4[32]
ingress and egress                    +1.7      u_ingress.magnitude[31]
====================================  ========  ==================================================

The worst paths are arithmetic inside one unit: the loader's excess rounding, the
lanes' complex multiply and rounding, the ingress magnitude squared, the square root's Newton step
and the solver's multipliers. They are adder chains of full adders from one register
bank to the next, not wires between units.

4 Cells by unit
===============

A cell of the flat netlist takes the unit of the nearest register, memory or output
port that it drives.

==============  ======  ======  =====  ======
unit            cells   LVT     SLVT   SLVT %
==============  ======  ======  =====  ======
u_solver        24,461  21,027  3,433  14.0
update lanes    11,195   9,955  1,238  11.1
u_candidate_rf   8,481   7,410  1,071  12.6
u_ingress        7,574   7,104    470   6.2
u_loader         6,971   6,508    463   6.6
u_pulse_adder    6,259   5,626    632  10.1
u_pick_tree      6,216   5,970    246   4.0
u_config         3,124   2,871    253   8.1
u_egress         1,130   1,061     69   6.1
u_pursuit_ctrl     655     609     46   7.0
u_window_bank      367     265     98  27.0
ports               78      43     35  44.9
taps             3,985  -       -      -
all             80,496  68,449  8,054  10.5
==============  ======  ======  =====  ======

5 What follows
==============

The clock is within reach of the placement without a change of RTL, macro places or
unit placement. The changes that the later runs take up are the clock tree with the
RTL's memory gates in it, and an SLVT share that timing repair sets by itself: a step
that takes every SLVT cell back to LVT where its paths keep their slack.

The grouping script fails on a line that it cannot parse: a copy of the endpoint list
with one ``(MET)`` changed to ``(MAYBE)`` stopped it with exit 1 and
``path classes: ...endpoints.txt:8: line does not parse``.
