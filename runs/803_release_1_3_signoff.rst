==============================
Run 803: Release 1.3 Sign-off
==============================

1 Sign-off
==========

The layout of release 1.3, built with the changes of run 801 (``make r13-final`` in
``build/r13``, on the work tree of commit 60a0056 with the seven rounds given on the
command line, as ``r13/config.mk`` now sets them), was signed off with
``signoff run signoff/penkridge_cfr_13.toml --record -j 8``. It took 40 minutes::

    PASS  frozen       4 of 4 items passed, 549 s
    PASS  slack        36 of 36 items passed, 768 s
    PASS  ir           2 of 2 items passed, 2300 s
    SIGNOFF PASS penkridge_cfr_13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote its 16 figures to ``runs/signoff.csv``. The main figures are
listed below against release 1.1 (run 605).

================================ ====================== ======================
Figure                           1.1                    1.3
================================ ====================== ======================
setup, SS, func                  +44.8 ps               +51.8 ps
setup, SS, shift                 +2,470 ps              +2,474.3 ps
setup, TT / FF, func             not listed             +369.8 / +479.1 ps
hold, FF                         +6.1 ps                +9.6 ps
hold, SS                         +28.2 ps               +27.7 ps
power on the workload, TT        39.61 mW               39.68 mW
static drop, VDD / VSS           0.98% worst            0.79% / 0.98%
synthesized cells                70,478                 70,478
placed cells, spares included    not listed             77,797 (936 spares)
utilization, routed              51.6%                  52.3%
SLVT share of cells              1.02%                  1.12% (875 cells)
mean clock arrival SS / TT / FF  not listed             280.8 / 209.7 / 169.7 ps
clock skew / slew at TT          not listed             32.3 ps / 23.0 ps
================================ ====================== ======================

The worst setup path at SS runs in the loader (``u_loader.inverse_mantissa[9]`` to
``u_loader.threshold_high[24]``), and the worst hold path at FF is a scan hop in the
solver (``u_solver.operand_a[1][21]`` to ``u_solver.operand_a[1][6]``, SI). The frozen
items against release 1.1's final DEF (ports, pins, pin order, outline) have 0 changes.
Against that DEF, 4,100 cells were added, 2,334 removed, 50,794 resized and 73,641 moved,
and 84,263 nets routed anew. The sign-off's own equivalence and RTL checks passed with
the spare cells in the netlist, and so did the project's full proof of the routed
netlist against the patched RTL (``make r13-equivalence-final``, 66 s, exit 0).

2 Power and hold buffers
========================

The power by group is listed below (``scripts/power_by_unit.py``), in mW, at the
typical corner on the workload, each memory with 1.5 mW stated on top of its view.

============= ======== ========
Group         1.1      1.3
============= ======== ========
clock         5.037    5.164
sequential    10.447   10.385
combinational 3.552    3.552
macro         20.576   20.576
total         39.611   39.677
============= ======== ========

The 936 spare cells leak 1.19 uW at TT of the block's 1.148 mW, and spend no switching
or internal power: their inputs are tied and their flip-flops unclocked. For 16
instances the block takes 635 mW.

``make r13-hold-report`` counted the hold buffers at the fast corner by class. The hold
report had failed first on the tree of ``scan_en``, whose three hold buffers sat behind
inverter pairs, and now traces a source through inverters to an input port.

================================== ===== =====
Class                              1.1   1.3
================================== ===== =====
ports                              219   163
memory inputs                      10    6
scan stitch                        188   170
register to register, one unit     338   354
register to register, across units 211   430
total                              966   1,123
================================== ===== =====

Register pairs across units took 219 more buffers than in release 1.1, whose cells
kept release 1.0's places; their paths were not analysed one by one. The memory clock pins were 31.4 to 57.4 ps ahead of the
mean of their registers at the placement estimate (the tree step's report), and took the
gates of the RTL from the start, so the memory inputs need 6 buffers.

3 Spare cells and own checks
============================

``make r13-signoff-checks`` ran every own check on the layout (after the fix of the hold
report, which was run again alone). All passed::

    spare check: PASS 39 islands, 936 spare cells, 126.23 um2; worst reach 25.92 um (xnor2 from u_solver.product_qi_low\[1\]\[23\]$_DFF_P_) over 76861 cells, 25.92 um over 14508 registers, limit 30 um
    spare selftest: PASS 4 of 4 cases
    PASS scan report: 8 chains, 14508 flops, 14508 scan flops in the netlist, 78 spare flops outside the chains
    PASS register-file distance: worst 30.02 um, 0 pairs over 60 um
    PASS SLVT share 1.12% of 77797 cells, limit 25%
    PASS floorplan: 0 failed

The four-state checks of the RTL, synthesized and final netlists, the scan shift through
the eight chains (four of 1,814 and four of 1,813 flops), the M7 bands (1,104 of 3,312
tracks, empty) and the self-tests passed as well. The spare check's self-test failed on
each broken copy: an island removed (1,610 cells beyond 30 um of an AND2 spare, worst
45.6 um), a spare output joined to a functional net, and a spare input moved off its
tie. The views of release 1.3 read in at the fixture top at 860.16 MHz::

    PASS timing slow: 88 pins, worst difference -1.0 ps (m_axis_tdata[11] setup), tolerance 5.0 ps, clock tree path 196.3 to 323.0 ps against 196.0 to 322.5 ps, 0 beyond it
    PASS timing fast: 88 pins, worst difference -0.7 ps (scan_in[5] setup), tolerance 5.0 ps, clock tree path 116.0 to 191.0 ps against 115.8 to 190.6 ps, 0 beyond it

The LEF abstract equals release 1.1's line for line, and the committed pin table equals
the abstract's. The routed path classes (``make r13-path-classes PATHS_STAGE=final``)
give the kernel reads +298.8 and +380.8 ps (lanes 0 and 1), the memory pins +145.8 ps
and the pick loop +47.5 ps.

.. image:: 803_spares.png

The picture shows the 39 islands in red. ``runs/803_units.png`` shows the registers
coloured by unit.

4 DRC seeds and what was not run
================================

DRC ran again on the same GDS at seeds 2 and 3, each with its own output folder
(``signoff run signoff/penkridge_cfr_13.toml --only drc --seed N -j 3``), 36 and 35
minutes side by side. Both passed with 0 markers in the judged rules, on 66 of the
die's 330 windows each, as the sign-off's own run did at its default seed::

    PASS  drc          3 of 3 items passed, 2169 s
    PASS  drc          3 of 3 items passed, 2107 s

Global routing left 18 edges over the adjusted capacity after its seven repair rounds,
each with free tracks, and detailed routing ended with 0 violations. DRC is sampled,
so about half of the windows were not checked at any of the three seeds.
