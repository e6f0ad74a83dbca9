================================
Run 1004: Release 1.5, Clean Run
================================

1 Build
=======

Commit 758e01a (7bfb5a0's design, flow and checks, with ``make r15-changed`` and run
1003's record added) was cloned into an empty folder with an empty build folder, and
on that one build ran, in this order or side by side:

- ``make signoff SIGNOFF_JOBS=6``, its four lanes side by side: 1.0 and its ECO, the
  grade, release 1.3 with release 1.4's fix, and release 1.5;
- ``signoff run signoff/penkridge_cfr_15.toml --release -j 6`` and ``--record -j 6``,
  each with an output folder of its own, once release 1.4's and 1.5's final DEF were
  made;
- ``signoff run signoff/penkridge_cfr_15.toml --only drc --seed N -j 3`` at seeds 2
  and 3, each with an output folder of its own;
- ``make handoff RELEASE=1.5`` once ``make signoff`` had ended.

Every sign-off run went through ``scripts/run_slot.sh`` with two slots. A first
attempt of the same steps at commit 7bfb5a0 was stopped by hand after 37 minutes: with
CI and the verification runs of run 1003 started beside it on the same machine, the
memory ran out and the kernel ended the grade's sign-off run (exit 137). The runs
below had the machine to themselves, and the memory in use peaked at 39.2 GB
of 47.

2 make signoff
==============

``make signoff`` ran 146 minutes (2:25:56 wall clock) and ended with exit 0. Each of
the six sign-off runs gave ``SIGNOFF PASS`` in this one run, with its ``record``
check passing against ``runs/signoff.csv`` as committed, and none was repeated.

============= ================================================================== ==========
Release       Verdict                                                            Record
============= ================================================================== ==========
1.0           SIGNOFF PASS penkridge_cfr: 29 passed                              equal
1.1           SIGNOFF PASS penkridge_cfr_eco1: 30 passed                         equal
1.2           SIGNOFF PASS penkridge_cfr_983: 30 passed                          equal
1.3           SIGNOFF PASS penkridge_cfr_13: 30 passed                           equal
1.4           SIGNOFF PASS penkridge_cfr_14: 30 passed                           equal
1.5           SIGNOFF PASS penkridge_cfr_15: 30 passed                           equal
============= ================================================================== ==========

In its lanes every own check of the six releases passed: the four-state checks of the
RTL, synthesis and final netlist, the scan shift of every chain, the floorplan and
layout checks, the views with their checks and read-in at the fixture top, and the
self-test of each check, which failed on each broken input as it should. The full
equivalence proof of the routed netlist against the release's RTL ended with exit 0
for 1.0, 1.1, the grade, 1.3, 1.4 and 1.5. Release 1.4's cone comparison found the two
expected registers against release 1.3 and none against its own synthesis, its masks
are M2, M3, V1 and V2 with 17 base layer/datatypes unchanged, and the router's rule
check of the fix region gave 0 violations.

Release 1.5's lane gave the figures below, the same as run 1002's where that run has
them.

============================== =============================================================
Check                          Result
============================== =============================================================
outline                        die 198.144 x 132.030 um, 43 band periods; core 3,589 sites
                               by 473 rows
utilization                    52.2% routed (10,783 um2 of cells and taps, 2,148 um2 of
                               macros, core 24,751 um2)
pins                           35 east, 17 south, 37 west, every bus in index order
M7 reservation                 43 bands hold 1,032 of 3,096 tracks, 0 shapes of the design
                               inside them
scan                           seven chains of 1,599 flops and one of 1,598, 12,791 in all,
                               76 spare flops outside; shift passes on every chain
four-state checks              pass on the RTL, synthesis and final netlist
register-file distance         32.10 um worst, 0 pairs over 60 um
SLVT share                     0.31% of 65,836 cells
spare cells                    38 islands, 912 cells, 123.00 um2, 0 used; worst reach
                               26.81 um over 64,924 cells; the self-test's three broken
                               copies fail
hold buffers                   561 at FF, 47.0 um2
read-in at 860.16 MHz          slow -1.9 ps, fast -1.4 ps (tolerance 5.0 ps), 43 bands and
                               86 bus nets routed with 0 violations, layout merge 0 faults;
                               the self-test fails on each of its seven broken views
full equivalence proof         exit 0
============================== =============================================================

3 Release 1.5's sign-off
========================

The release bars on release 1.5's configuration::

    SIGNOFF PASS penkridge_cfr_15: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

``--record`` on the same build gave ``SIGNOFF PASS penkridge_cfr_15: 29 passed`` and
wrote ``runs/signoff.csv`` again without a change to any figure: the clean build's
figures equal those recorded on the development build (run 1003) to the last digit.
The layout pictures of the clean build, drawn by the same script and scaled in the
same way, are pixel for pixel those of run 1002 (``runs/1002_units.png``,
``runs/1002_routed_block.png``). The final DEF and netlist of this build have the MD5
sums ``90929569b6bf1b7536f94b04c9aedfcb`` and ``03984940984bdf65e5a8eef6cbbb787b``.

Excerpts of the release run's report::

    setup/func/SS   0.053729 ns (at least 0), u_pulse_adder.tap_i_2[0]$_DFF_P_/QN to
                    u_pulse_adder.product_ii_low_3[24]$_DFF_P_/D
    setup/shift/SS  2.4853 ns (at least 0), s_axis_tdata[8] to port_data[8]$_DFF_P_/D
    hold/func/FF    0.009921 ns (at least 0), u_candidate_rf.g_lane[0].pending[11]$_DFFE_PP_/QN
                    to u_candidate_rf.g_lane[0].position[82]$_DFFE_PP_/SI
    hold/func/SS    0.029625 ns (at least 0), the same path
    output_hold/func/FF  0.046758 ns, u_solver.u_rsqrt.newton_low_5[21]$_DFF_P_/QN to scan_out[7]
    port_skew/func/SS/clk  0.015852 ns (at most 0.05813), u_loader.positions[75]$_DFFE_PP_/CLK
    slew/func/TT    24.134 ps (at most 60); 0 of 12791 pins over
    total power     39.71 mW on the run test=workload, mode func, corner TT
    drop/VDD        0.86029 % (at most 2), 6.02 mV at u_pulse_adder.u_pulse_ram.u_macro
    drop/VSS        0.83543 % (at most 2), 5.85 mV at u_pulse_adder.u_pulse_ram.u_macro
    die_area_um2    26161 (at most 28900); die_aspect 1.5007 (1.49 to 1.51)
    frozen          ports: 0 changes; pin_order: 0 changes
    routing         0 of 70068 signal nets open; 0 violations; 0 shorts
    lvs             0 of 70070 nets open; 0 shorts
    drc             ran 258 rules on 56 of the die's 280 windows, 0 markers judged
    equiv           12804 of 12804 registers' next states proved equal to the synthesised netlist
    rtl             10837 of 12804 registers proved equal to the RTL; 0 differences in
                    64 random runs of 20000 cycles (not a full proof; the project's own
                    proof of section 2 is)
    bench, gatesim  12 of 12 runs of release 1.4's cases, RTL, synthesis and final netlist
    mutants         all 93.333 % (28 of 30), control 80 % (16 of 20)
    coverage        lines 99.394 % (1640 of 1650), branches 97.284 % (573 of 589)
    size            60632 cells, buffers and ties aside; 60,807 synthesized

The release run's figures by group: leakage 1.12 mW, clock tree 5.00 mW, memories
21.59 mW; clock skew 31.5 ps at SS, clock latency 251.0 ps; 65,836 placed cells of
10,678.3 um2 in a core of 24,751.0 um2 (52.2%); wire 431,084 um with 730,839 vias.

The mutants that survived the release run's own draw over every module are listed
below. Those of the solver and the pursuit controller are explained in run 1003; two
lie in units that release 1.5 does not change.

=========================================================== ==========================================
Survivor                                                    Reason, as read from the RTL
=========================================================== ==========================================
``u_pursuit_ctrl.reset_local_n`` stuck at 1                 run 1003
``u_solver.product_qq_low[1]`` stuck at 0                   killed by the long random run (run 1003)
``sum_kind != KIND_PIVOT`` stuck at 1 in ``scale_valid``    every reader of ``result_valid`` also tests
                                                            ``result_kind``, so a pivot result passes
                                                            the scale stage and is written nowhere
``u_solver.pursuit_seen`` inverted                          run 1003
``loader_read_enable`` stuck at 1 in the window bank's      unchanged unit; not analysed in this run
``loader_hit``
``issue_read`` stuck at 1 in the egress's ``read_1``        unchanged unit; not analysed in this run
=========================================================== ==========================================

4 DRC seeds
===========

The two extra seeds ran on the release build's GDS::

    seed 2   PASS  drc  3 of 3 items passed; 56 of the die's 280 windows; 139154 markers in
                   19 rules that stock blocks break too, not judged
    seed 3   PASS  drc  3 of 3 items passed; 56 of the die's 280 windows; 147187 markers in
                   18 rules that stock blocks break too, not judged

With the release run's own draw, three seeds of 56 windows each were checked with no
judged marker. How many windows the seeds share was not counted.

5 Hand-off
==========

``make handoff RELEASE=1.5`` ran after ``make signoff`` on the same build, in 2 minutes
16 seconds, and ended with exit 0: the lane had already written the views on that
build, so it ran their checks and the read-in again and wrote the spare list::

    PASS views: 0 failed
    PASS pin table: doc/pin_table_15.rst equals the table of the abstract
    PASS pin edges: 89 of 89 ports at their edge and layer
    PASS timing slow: 88 pins, worst difference -1.9 ps (s_axis_tdata[30] setup), tolerance 5.0 ps
    PASS timing fast: 88 pins, worst difference -1.4 ps (s_axis_tdata[30] setup), tolerance 5.0 ps
    readin route: die 249.984 x 175.230 um, u_cfr at 25.920 21.600
    readin route: 43 bands, 86 bus nets, 0 outside their band, 0 routing violations
    PASS layout: cfr_path_top with penkridge_cfr at r0 *1 25.92,21.6, 0 faults
    spare list: 912 spare cells in 38 islands, 123.00 um2, 0 used

``build/r15/handoff`` holds the GDS, the LEF abstract of 198.144 x 132.030 um, the
netlist with scan, the slow and fast Liberty views and SPEF, the ``func`` and
``shift`` SDC at 860.16 MHz and ``penkridge_cfr.spares.csv``. The views' figures are
in the integration notes, section 7.2.

6 CI
====

``.ci/run`` ran on a clean clone of 7bfb5a0 with an empty home folder, beside the
first attempt of section 1, and passed in 1,585 s: ``make test`` (with release 1.5's
bench, its cases on both releases and its random-start resets) and ``make
r15-flow-ci``, release 1.5's synthesis, floorplan, global placement, floorplan and scan
checks with their self-tests, the equivalence proof of its netlist and the ``--early``
sign-off on its placement (5 checks passed). 758e01a adds a make target and records
to 7bfb5a0 and no file that CI runs. After these records and the README had landed,
``.ci/run`` passed again on a clean clone of 65cd6c1 with an empty home folder, alone
on the machine, in 923 s.

7 Not run or open
=================

- The development build of runs 1002 and 1003 was lost with its machine, so this
  build's DEF and netlist were compared with it only through the record's figures,
  which are equal to the last digit, and through the layout pictures, which are equal
  pixel for pixel; their MD5 sums are given above for the next comparison.
- The first attempt of the same steps ran out of memory beside other runs; the runs
  above had the machine to themselves and stayed under 39.2 GB.
- DRC is sampled: three seeds of 56 of the 280 windows, and the sign-off draws no
  window over the memories.
- Two survivors of the release run's mutants lie in units that release 1.5 does not
  change (window bank and egress) and were not analysed; the same mutants survive
  release 1.4's run in this build.
- The sign-off's ``rtl`` check is not a full proof (1,968 of 39,272 compare points rest
  on random cycles); the project's own full proof stands in for it and passed.
- Hold buffers and congested edges move between layouts of nearly the same placement
  (run 1002); this build repeats run 1002's layout.
