=================================================================
Run 301: Candidate File Against the Lanes in the First Placements
=================================================================

1 Cause
=======

The first placement of the synthesized block on the committed floorplan (netlist of
22:11 in ``build/synth``, 70,628 cells, 14,364 registers, floorplan of commit
a0b9105 with the die of section 2 of the floorplan document) passed every floorplan
and scan item of ``scripts/check_floorplan.py``, but ``scripts/check_rf_distance.py``
failed::

    1152 of 2060 file registers are read ports and feed 96 lane registers
    worst pair 71.12 um: u_candidate_rf.g_lane[0].position[37]$_DFFE_PP_ -> lane[0].u_lane.operand_position[5]$_DFF_P_
    FAIL register-file distance: worst 71.12 um, 6 pairs over 60 um

The placer had put the candidate file and the pick tree west of the lanes, partly
behind kernel RAM 0, while the lane operand registers stood between the kernel RAMs.

2 Fix
=====

Two remedies were tried from the same floorplan stage. An inclusive region for the
file and pick tree registers between the kernel RAMs kept every other cell out of
the region, so the lanes' logic moved east and the worst pair grew to 88.4 um (68
pairs over 60 um). The region was dropped. The flat netlist names only registers by
unit, so the lanes' logic cannot join a region.

``flow/rf_placement.tcl`` instead gives weight 4 to every net on a combinational path
of at most ten cells from a file register to a lane register's D pin, before global
placement. The comparison below was made on the grid of commit c30ce3a, with the same
netlist, by setting ``RF_NET_WEIGHT`` to 1 and to 4. Timing is the flow timer's, at
the slow corner in ``func``, with ideal clocks.

========================= ============ ============ ============ ============ ============
Weight                    Worst pair   Pairs over   Setup WNS    Hold WNS     HPWL after
                          um           60 um        ps           ps           detailed um
========================= ============ ============ ============ ============ ============
1                         79.6         7            +23.3        -13.8        435,783
4                         40.6         0            +36.1        -14.2        440,357
========================= ============ ============ ============ ============ ============

Wire length grew by 1.0%. Hold is not repaired before the clock tree. The registers of
each unit are drawn in ``301_weight1.png`` and ``301_weight4.png`` (green solver,
yellow lanes, cyan candidate file, magenta pick tree and pursuit controller, red
ingress and configuration, dark green loader, purple pulse adder, blue egress).

3 Not checked
=============

Weights other than 1 and 4 were not tried, nor a second placement seed. The timing
effect was read before the clock tree only.
