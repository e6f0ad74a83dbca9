=====================================
Run 106: Hold Buffers by Their Cause
=====================================

1 Cause
=======

The block of run 105 carried 5,640 hold buffers, 4,502 from the repair after the
tree and 1,138 from the repair at global routing, against 80,809 cells. ``make
hold-report`` follows every tree of hold buffers back to its driver and forward to
its loads, and counts it to the class of that path (``flow/hold_classes.tcl``). On
the routed block of commit a3f13f3, which repeats run 105 figure for figure, five of
six buffers sat between one scan flop and the next.

The scan hook added here (section 2) measured the chains of the column stitch once
the tree was built. Of 14,500 hops, 7,045 joined flops of one leaf and 1,559 flops
of two leaves with one parent, and on the routed block none of these had a hold
buffer. The other 5,896 hops joined flops of different branches, whose clock paths
part above the leaf buffers and earn less reconvergence credit, and 4,260 of them
had one or more. The memories took the next share, 440 buffers, because they need
50 ps of hold on every input at every corner and their clock pins were balanced to
the mean arrival of their registers.

2 Fix
=====

The changes stay in the hooks of the clock-tree step. They are listed below.

=========== ===================================================================
Commit      Change
=========== ===================================================================
d192ca0     ``make hold-report`` and ``make hold-report-selftest``
b36b405     ``flow/cts_scan_order.tcl``: chains stitched again after the tree,
            before the repair, in the order of a walk through the tree
07eaeaf     the same hook with pools of flops in stripes, so that each chain
            starts and ends at its ports
f8e068a     ``flow/cts_macro_leaves.tcl``: each memory clock pin aims 50 ps ahead
            of the mean arrival of its registers, from up to two levels above
            the nearest register leaf
=========== ===================================================================

The scan hook pools the scan flops by the clock net above their leaf and cuts the
pools, by x, into the eight stripes of the first stitch, with the same chain
lengths, so that every chain keeps its length and its parity at the ports. A chain
runs north through the pools west of its stripe's middle and back south through the
others. Each pool is toured from the nearest flop, each next flop the nearest, and
shortened by 2-opt. The last pool is toured from the ``scan_out`` port backwards.
The hook rewrites ``reports/scan_chains.txt``. Its lines in ``4_1_cts.log`` of
f8e068a read::

    scan order: before, 21484 um of hops, 7045 within one leaf, 1559 between leaves of one parent, 5896 others
    scan order: after, 30137 um of hops, 11998 within one leaf, 2300 between leaves of one parent, 202 others

The walk through the tree of b36b405 cut the chains where the walk left them, so a
chain could start 140 um from its ``scan_in`` port. With the memory pins clocked
early, such a wire missed hold by 3.7 ps at SS after extraction, with no hold buffer
from the repair. The stripes of 07eaeaf replaced that walk.

The memory inputs kept over 320 ps of setup at SS and the memory outputs over 150 ps
of hold at FF on the block of b36b405, so the pins may be clocked early. After the
tree of f8e068a they lie 16 to 44 ps ahead of the mean at SS, and after routing 7 to
24 ps ahead at FF.

3 Results
=========

Each build below ran ``make final`` from the placed block of a3f13f3, with the
commit named. The hold buffers by class, from ``make hold-report`` on the routed
block, are listed below.

=================================== ========= ========= ========= =========
Class                               a3f13f3   b36b405   07eaeaf   f8e068a
=================================== ========= ========= ========= =========
scan stitch                         4,720     79        142       145
memory inputs                       440       465       483       63
register to register, one unit      173       227       226       258
register to register, across units  170       199       201       213
ports                               137       130       147       142
memory outputs                      0         0         0         0
total                               5,640     1,100     1,199     821
after the tree                      4,502     578       621       467
at global routing                   1,138     522       578       354
=================================== ========= ========= ========= =========

The main figures before and after are listed below. Timing is that of the routed
timing summary on extracted parasitics, and power that of the flow's final report
(``6_finish.rpt``, the flow's default activity).

=========================================== ================ ================
Figure                                      a3f13f3          f8e068a
=========================================== ================ ================
hold buffers                                5,640            821
hold buffer area                            445.0 um2        66.5 um2
hold buffer power, FF                       2.50 mW          0.56 mW
cell area, standard cells                   12,784.3 um2     12,423.0 um2
cells, without taps and ties                80,809           75,942
total power, SS                             179 mW           182 mW
total power, FF                             265.2 mW         269.1 mW
setup, SS, func                             +38.9 ps         +50.7 ps
hold, FF, func                              +7.2 ps          +8.7 ps
hold, FF, shift                             +7.2 ps          +10.3 ps
hold, SS, func and shift                    +24.3 ps         +27.9, +31.0 ps
clock skew at SS, port registers at SS      25.3, 6.5 ps     19.7, 7.5 ps
scan hop length, placement centres          21,484 um        30,137 um
routed wire                                 548,336 um       556,542 um
global route, over adjusted capacity        80 on 77 edges   94 on 93 edges
detailed route violations                   0                0
=========================================== ================ ================

The intermediate builds had hold at FF of +9.6 ps (b36b405) and +10.1 ps (07eaeaf),
setup at SS of +43.9 ps and +37.4 ps, and total power at SS of 183 and 181 mW.

The sign-off checks slack, electrical and clocks, run alone on the block of
f8e068a (29 minutes), passed::

    PASS  electrical   13 of 13 items passed, 1042 s
    PASS  slack        36 of 36 items passed, 1045 s
    PASS  clocks       10 of 10 items passed, 1736 s
    figures: period_ns=1.1626 setup_slack_ns=0.0635 hold_slack_ns=0.010169

Hold at FF is +10.2 ps in both modes there, against +5.1 ps in run 402, and setup
+63.5 ps against +49.5 ps. Clock skew is 20.6 ps and port skew 8.1 ps. The sign-off's
power check, run alone on the same block (16 minutes), gave 62.69 mW on the workload
against 62.64 mW in run 402::

    PASS  power        3 of 3 items passed, 936 s
    figures: power_mw=62.693

4 Worst hold paths at FF
========================

Both modes gave the same ten paths before the change. They are listed below, with
the clock arrivals at the launching and capturing clock pins in ps.

====== ====== ======= =============== ==================================================
Slack  Launch Capture Class           Startpoint to endpoint
====== ====== ======= =============== ==================================================
7.2    141.4  160.5   memory input    ``u_config.kernel_write_data[25]`` to
                                      ``lane[0]`` kernel RAM ``wd_in[25]``
8.1    143.4  165.7   scan stitch     ``lane[1].u_lane.kernel_i[15]`` to ``kernel_i[3]``
8.5    143.9  166.0   scan stitch     ``u_pick_tree.first_key[106]`` to
                                      ``u_candidate_rf.g_lane[0].magnitude[153]``
8.6    port   166.9   ports           ``scan_in[4]`` to ``u_ingress.window_number[11]``
9.0    143.2  167.8   scan stitch     ``u_pick_tree.first_key[112]`` to
                                      ``u_candidate_rf.g_lane[0].magnitude[163]``
9.1    port   166.8   ports           ``scan_in[3]`` to ``u_config.threshold[7]``
9.3    142.1  167.9   scan stitch     ``u_candidate_rf.g_lane[0].pick[31]`` to ``pick[28]``
9.3    141.6  166.6   scan stitch     ``u_loader.square_i_low[10]`` to ``load_c_i[3]``
9.4    147.1  169.7   scan stitch     ``u_solver.operand_b[0][1]`` to ``operand_b[0][2]``
9.5    141.3  163.0   scan stitch     ``u_loader.stage_index[10]`` to ``stage_index[24]``
====== ====== ======= =============== ==================================================

After the change the ten paths in func mode are listed below. Every scan path here
is a hop within one pool, with no hold buffer.

====== ====== ======= =============== ==================================================
Slack  Launch Capture Class           Startpoint to endpoint
====== ====== ======= =============== ==================================================
8.7    146.8  169.4   register, unit  ``u_ingress.square_q_low[1]`` to ``magnitude[1]`` D
9.3    142.7  163.4   register, unit  ``u_loader.square_i_low[1]`` to ``load_magnitude[1]``
                                      D
10.3   142.9  167.2   scan stitch     ``lane[1].u_lane.product_qq_high[22]`` to ``[23]``
10.3   150.2  173.8   scan stitch     ``u_loader.stage_sample[383]`` to ``[256]``
10.6   141.5  165.9   scan stitch     ``u_loader.stage_index[0]`` to ``[9]``
10.9   142.3  165.8   scan stitch     ``lane[0].u_lane.product_qi_low[4]`` to ``[3]``
11.1   144.3  168.2   scan stitch     ``lane[1].u_lane.kernel_q[9]`` to ``[10]``
11.1   145.2  172.6   scan stitch     ``u_solver.g_context[2].stored[66]`` to ``[65]``
11.1   145.5  168.9   scan stitch     ``u_loader.excess_i[6]`` to ``[7]``
11.2   140.8  164.3   scan stitch     ``lane[1].u_lane.product_c_q[4]`` to
                                      ``rounded_c_q[16]``
====== ====== ======= =============== ==================================================

In shift mode the scan input selects, so the two register paths drop out. The list
is the eight scan hops above, followed by ``u_solver.operand_b[1][20]`` to
``product_qq_low[1][6]`` (+11.2 ps, 149.8 and 174.1 ps) and
``lane[1].u_lane.product_ii_high[4]`` to ``product_qq_high[2]`` (+11.2 ps, 143.6 and
167.3 ps).

5 What stays with its cause
===========================

The 471 buffers between registers sit on short functional paths between flops on
different branches of the tree, all but 8 of them with a single gate between the
two flops. They follow from the RTL and the tree, and neither may change here.

The 142 port buffers follow from the interface budgets. Every input has a minimum
delay of 0 from the mean clock arrival, and a port path earns no reconvergence
credit against the capturing register, so each of the 44 trees takes about three
buffers. Of these buffers, 41 serve the ``scan_in`` ports.

The 145 scan buffers sit on 125 of the 202 hops between pools and on 3 of the 14,280
hops within pools. Of the 63 buffers at memory inputs, 46 sit on the write data of
the pulse RAM, whose clock pin lies 23 ps ahead at FF, less than its shortest
write-data paths need. No memory pin reached the 50 ps aimed at, since every leaf
took the largest buffer from the highest net allowed.

6 Tried and not kept
====================

Each trial below ran ``make final`` on top of f8e068a, the memory lead alone with
the scan hook switched off. The results are listed below.

========================================== ======== ========= ======== ===========
Trial                                      Buffers  Hold FF   Setup SS Power SS
========================================== ======== ========= ======== ===========
delay cells HB1 to HB4 allowed in the      763      +10.6 ps  +33.9 ps 181 mW
repair after the tree
memory lead alone, no second stitch        5,444    +8.5 ps   +44.4 ps 179 mW
repair after the tree without remapping    818      +8.9 ps   +39.0 ps 181 mW
memory leaves from up to three levels      896      +9.8 ps   +49.4 ps 181 mW
above the register leaf
========================================== ======== ========= ======== ===========

The platform's ``*xp*`` bar covers the delay cells ``HB1xp67`` to ``HB4xp67``. With
the bar lifted just before the repair after the tree, the repair took 285 HB1, 50
HB2, 34 HB3 and 8 HB4 cells, and hold buffer area fell to 52.6 um2. Setup at SS fell
below that of run 105, so the bar stays. The same lift in the pre-route hook left
the repair at global routing on BUFx2. With one more level allowed, the memory pins
came within 7 ps of the 50 ps aimed at and their inputs kept 4 buffers, but the
heavier upper nets of the register tree cost about 130 buffers between registers and
at ports. A column tour inside each pool, taken where shorter than the nearest-next
tour, shortened the scan hops by 237 um only.

7 Not checked
=============

No whole sign-off was run on this block, and DRC, LVS and the drop were not
checked. The record check compares a run with ``runs/signoff.csv``, which holds run
402, so it will fail on this block until a whole sign-off records it.

The flow's total power rose by about 1.5% at both corners, while the hold buffers'
own power fell by 1.9 mW at FF and the sign-off's power on the workload stayed
within 0.1%. Summed by cell type at SS with the func constraints, the flops took
0.7 mW more than with the memory lead alone, with longer scan wires on their
outputs, and the adders, XOR gates and inverters about 2.6 mW more, after a setup
repair at the tree that resized 11,998 cells against 9,000 in run 105. The memory
lead alone left the total at 179 mW. The rise was not traced further.

The scan hops are 8,650 um longer at placement and the routed wire 8,206 um longer,
and global routing ends 14 tracks further over the adjusted capacity. The strips of
hold-buffer room in front of the memory pins, set in the floorplan for five buffers
an input, were left as they are. The memory leaves are aimed on placement parasitics
at SS only.

The shift simulation of the eight chains (``make scan-check``, 96 of 96 bits each),
the floorplan check of the routed DEF (every scan item passes) and the equivalence
of the routed netlist with the RTL (``make equivalence-final``, 51 s) passed on the block
of f8e068a.

8 Commits
=========

The commits named in this record were made on the branch ``hold-classes`` from
a3f13f3, and their builds hold none of the global-route changes of run 107. They
entered main as a635a36 (d192ca0), b0b0bc7 (b36b405), 3b224a7 (07eaeaf) and bf5dde0
(f8e068a). A later guard on the branch (55e53c3), which stops the second stitch when
the pools fill fewer than eight stripes, is not in main. The layout of bf5dde0 with
both runs is that of the closing run 501.
