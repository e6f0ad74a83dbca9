===========================================
Run 1101: Release 1.6 Measure, Plan, Review
===========================================

1 Cause
=======

Release 1.5 draws 39.71 mW on the workload (run 1004), and release 1.6 must draw at most
35.0 mW in release 1.5's outline, over the sign-off's whole run and over the steady part
(finding 23). This run measured release 1.5's routed block (the clean build of run 1004,
commit 758e01a) by window, unit, group and clock branch, and every register's load duty
on its RTL, before the plan of Penkridge-CFR Block Specification, sections 11 and 12.1 to
12.8, was written. The plan was then read for faults between the parts before the RTL
(Penkridge-CFR Design Review, section 8).

The power by window is ``make power-window`` (``scripts/power_window.py``): the routed
netlist in the simulator with the kit's cell models and the locked testbench, its
activity traced over the span's cycles, then per-instance power in OpenROAD at the
typical corner with the routed parasitics and the func constraints, plus 1.5 mW stated
for each macro. Every window annotates 292,807 of 292,807 pins. The register duty is
``make register-duty`` (``scripts/register_duty.py``): a generated monitor beside the
testbench counts, for each of the 602 registers of release 1.5's RTL, the cycles after
which it holds a new value, with its flops in the synthesized netlist and its clock gate
traced in the routed one.

2 Power by window
=================

The six windows are listed below in mW. The steady part runs from the first ingress write
to the last stimulus cycle.

============ ====== ============= ===== ========== ============= ====== ======
Case         Span   Cycles        Clock Sequential Combinational Macro  Total
============ ====== ============= ===== ========== ============= ====== ======
workload     run    0 to 9,935    5.098 10.012     3.188         9.515  39.814
workload     steady 319 to 9,423  5.132 10.169     3.444         10.156 40.901
crowded      run    0 to 7,056    4.858 8.814      1.212         5.601  32.485
crowded      steady 319 to 6,544  4.876 8.890      1.335         6.014  33.115
random       run    0 to 13,672   4.806 9.177      1.850         3.903  31.736
random       steady 321 to 13,160 4.811 9.220      1.931         3.994  31.956
============ ====== ============= ===== ========== ============= ====== ======

The whole-run workload figure is 0.105 mW (0.26%) above the sign-off's 39.71 mW. Internal
power agrees within 0.01 mW a group, and the difference is switching power (5.670 against
5.565 mW), from the two activity tools or the parasitics' reading. The steady part is
1.09 mW above the whole run, so it binds. The macro figures rest on typical-only views
and are estimates.

The clock group by branch (workload, whole run) is given below. Most of the tree drives
the registers that release 1.5 clocks in every cycle.

================================ ======= ===== =====
Branch                           Buffers mW    Flops
================================ ======= ===== =====
``clk``, ungated leaves          552     4.322 7,659
trunk above the 87 gates         35      0.360 0
candidate file lane gates        123     0.250 2,016
ingress list gate                55      0.043 960
solver context gate              11      0.018 80
memory, queue, bank, inverse and 305     0.064 397
staging gates, and the gates
================================ ======= ===== =====

3 Register duty
===============

The duties by unit are listed below, flop-weighted over the workload's whole run. The
saving column is the flops that a perfect gate would stop, flops x (1 - duty).

================ ====== ===== ======== ============== ======
Unit             Flops  Gated Ungated  Ungated duty % Saving
================ ====== ===== ======== ============== ======
loader           1,468  0     1,468    5.6            1,386
lanes (two)      1,584  0     1,584    13.6           1,369
solver, root     2,044  812   1,232    12.6           1,077
pulse adder      1,327  0     1,327    43.0           756
ingress          1,588  960   628      29.0           446
pick tree        414    0     414      4.9            394
egress           322    0     322      22.0           251
configuration    1,695  1,344 351      52.5           167
pursuit control  175    0     175      10.0           157
candidate file   2,060  2,016 44       2.9            43
other            114    0     114      -              53
total            12,791 5,132 7,659    20.4           6,098
================ ====== ===== ======== ============== ======

The memory ports' duty is run 601's on every pin but the active-set RAM's, which release
1.5 reads in 34.2% and writes in 16.7% of the workload's steady cycles (1.7% each in
release 1.0). No memory access was found whose data no one uses, beyond 13 adder reads of
the workload whose sample the forwarding replaces (about 3 uW).

4 Plan and review
=================

The plan gates 6,899 flops behind 79 new gates and expects 6.4 to 6.9 mW of saving,
about 33 mW over the whole run and 34.0 to 34.5 mW over the steady part. Its clock tree
estimate (0.5 to 1.0 mW) predates the branch table above, in which 4.32 mW of the tree
feeds the ungated leaves. The reading before the RTL found seven faults, none that would
change an output bit or a cycle (design review rows 46 to 52). Its probe on release 1.5's
RTL in 17 cases found every predicted pick-loop enable covering its event (0 of 1,824
stream cycles and 0 of 171 selections missed on the workload) and a gated tree copy equal
at every selection, while copies with the enables one cycle late failed in every case.

5 Checks of the checks
======================

Each own check was run once on a bad input, and each failed as listed below.

===================================================== ============================================
Bad input                                             Result
===================================================== ============================================
power window with a missing SPEF                      missing file
activity of every second cell removed                 146,428 of 292,807 pins (50.0%), below 95%
an unparsed activity line                             unparsed line
the testbench's pass line removed                     did not end with BENCH PASS
release 1.5 with ``--enforce-limit``                  workload windows over 35.0 mW
register duty with a wrong block path                 simulation stopped, no BENCH PASS
an inverted egress output in the RTL                  BENCH FAIL
a flop deleted from the synthesized netlist           192 rows, 191 flops
a clock buffer changed to an AND gate                 clock net driven by AND2x2
===================================================== ============================================

6 Not done
==========

Duty counts a value change, not an enable, so the savings are upper bounds of a perfect
gate. The clock tree below the new gates is estimated, not measured, until release 1.6 is
laid out.
