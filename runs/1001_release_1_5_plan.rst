======================================
Run 1001: Release 1.5 Measure and Plan
======================================

1 Cause
=======

Release 1.4's netlist has 70,549 cells against about 50,000 planned, and the solver held
its whole Cholesky scratch in clock-gated registers read by two multiply lanes. Release
1.5 moves the factors into the active-set RAM, whose words 16 to 63 were unused. This
run measured release 1.4 by unit and by solver part, and its solver's schedule, before
the plan of Penkridge-CFR Block Specification, sections 6.4, 11 and 12, was written. It
then measured release 1.5's RTL the same way.

Unit sizes come from a synthesis with every module kept apart (``make r15-units``,
``tools/synth_units.tcl`` on the settings of the flat synthesis, 8 threads), which costs
about 3% against the flat netlist. The solver's logic was split by following each cell
forward to the registers that it loads (``scripts/unit_size.py``). The schedule comes
from ``make r15-schedule``, a monitor bound beside the locked testbench
(``tb/solver_schedule_monitor.sv``) on every case of release 1.4, whose own self-test
rejects 6 of 6 broken logs. Release 1.4 was built from its patched RTL at commit
430363a, release 1.5 from commit f58ada0 and later.

2 Cells by unit
===============

The table lists both releases from the builds with every module kept. Flat synthesis,
which the layout uses, gives 70,557 cells and 14,508 registers for release 1.4 and
60,815 cells and 12,791 registers for release 1.5 (``make r15-synth``, std-cell area
9,112.4 um2 against 10,698.7).

================== ====== ====== ====== ====== ============ ============
Unit               Cells  Cells  Flops  Flops  Area um2     Area um2
                   1.4    1.5    1.4    1.5    1.4          1.5
================== ====== ====== ====== ====== ============ ============
solver             20,175 10,024 3,516  1,799  3,154.8      1,509.6
inverse root       2,016  1,949  245    245    277.3        273.1
candidate file     8,448  8,522  2,060  2,060  1,270.4      1,272.3
ingress            7,170  7,194  1,588  1,588  1,053.5      1,056.8
loader             6,777  6,817  1,468  1,468  1,006.3      1,010.1
pick tree          6,198  6,241  414    414    716.9        718.7
update lanes       10,281 10,221 1,584  1,584  1,473.3      1,471.3
pulse adder        5,694  5,689  1,327  1,327  867.0        871.5
configuration      2,942  2,974  1,695  1,695  634.2        635.8
egress, bank, top, 3,091  3,130  611    611    427.0        426.3
pursuit controller
total              72,792 62,761 14,508 12,791 10,880.7     9,245.5
================== ====== ====== ====== ====== ============ ============

Units other than the solver and the pursuit controller have the same RTL in both
releases, and their counts move by synthesis noise of under 1%.

3 The solver by part
====================

The solver's cells by part are listed below (inverse root apart). Figures of the
multipliers and operand reads agree within 6% with the same pieces synthesized alone.

========================== ====== ====== ====== ======
Part                       Cells  Cells  Flops  Flops
                           1.4    1.5    1.4    1.5
========================== ====== ====== ====== ======
factor storage             2,414  0      1,008  0
Gram row                   266    180    36     36
substitution vectors       665    0      288    0
row and vector bank        0      306    0      288
pick registers             372    109    352    44
inverse roots              475    467    144    144
partial-sum contexts       410    0      400    0
operand multiplexers       3,403  551    181    108
multipliers, product stage 5,405  2,812  432    216
multipliers, scale stage   1,362  1,366  108    108
accumulate adders          1,592  1,045  117    196
round, scale and write     1,118  1,066  156    136
write queue                0      1,058  0      309
control                    2,690  1,061  294    214
total                      20,175 10,024 3,516  1,799
========================== ====== ====== ====== ======

The factor storage and its 32-way operand reads, half of the multipliers and four of
the five partial sums are gone. The write queue (six entries of 50 bits) is the new
cost of a single RAM write port. The 1.5 partial sum is counted under the accumulate
adders.

4 Schedule
==========

Release 1.4's solver finished every window with ``K = 8`` and 24 candidates at cycle 330
of the pursuit slot: load done at 58, picks from cycle 62 every 22 cycles, the last Gram
entry at about 230, ``pursuit_done`` at 248 and the eight results written at cycles 294
to 329, one every five. Its tail after the last Gram entry was at most 108 cycles
(spec budget 120). Release 1.5's rows lag the picks from row 5 on, and its tail is at
most 184 cycles (``r14/edges``, ten candidates), 159 in the workload. The pursuit cycles
of both releases are listed below, largest by case.

===================== ======= ======= =====
Case                  1.4     1.5     Bound
===================== ======= ======= =====
r14/workload          330     382     447
r14/crowded           330     381     447
r14/edges             263     339     447
r14/random            199     202     447
r15/worst_tail        331     389     447
r15/kernel_mid_solve  331     389     447
===================== ======= ======= =====

The largest figure, 389 in the worst-tail case, leaves 58 cycles of the 447 (section
6.4.3 of the specification derives the case).

The active-set RAM's ports in one workload window with ``K = 8`` are listed below.

============ ============== =============================== ==============================
Port         User           Release 1.4                     Release 1.5
============ ============== =============================== ==============================
read         pulse adder    8 a slot, cycles 8 to 15        the same
read         solver         none                            156 a window, cycles 89 to 374
write        solver         8 results, cycles 294 to 329    28 rows of L and 8 results,
                                                            cycles 96 to 381
write        queue          none                            28 Gram entries, 8 residuals
                                                            and 8 picks, cycles 64 to 249
============ ============== =============================== ==============================

5 Outline
=========

Release 1.5's std-cell area is 15% below release 1.4's. With release 1.3's ratio of
placed to synthesized area (12,350 against 10,699 um2, 1.15) and its spare cells, the
placed area is about 10,600 um2, against the issue's 10,900 um2 for 44 periods of the
M7 bands. The outline is derived from the placed area in the layout run, as the
floorplan document, section 2, prescribes.

6 Pursuit slot
==============

The loader, the candidate file, the pick tree, the lanes and the solver share the
pursuit slot: about 58 cycles of load, eight picks of 22 cycles and the solver's tail,
at most 389 of 447 cycles in release 1.5. The pulse adder's correction slot is full, no
macro has spare words once the solver takes words 16 to 51, and the candidate file stays
flip-flops. Other units that a later release could shrink are listed below with their
expected saving and their cost in the pursuit slot. The savings are estimates from the
unit sizes of section 2, not synthesized.

================ ====== =============================================== ========== ===================
Unit             Cells  Change                                          Saving     Pursuit cycles
================ ====== =============================================== ========== ===================
update lanes     10,221 one lane instead of two                         about      +96 (34 a pick),
                                                                        5,100      485 of 447: no
pick tree        6,241  a tree of 12 inputs used twice a pick           about      +8 (one a pick),
                                                                        2,500      397 of 447
loader           6,817  one correlation multiplier for every candidate  about      +24 (one a
                        in turn instead of a pipelined one a cycle      1,500      candidate), 413
candidate file   8,522  none, it stays flip-flops (no spare RAM words)  0          0
pulse adder      5,689  none, its slot is full                          0          not in this slot
ingress, egress, 11,259 none needed for the slot                        0          not in this slot
configuration
================ ====== =============================================== ========== ===================

Two of these together (pick tree and loader) would leave about 26 cycles of margin. One
lane does not fit, as in release 1.0 (design review, finding 10).

7 Not checked
=============

The schedule figures come from zero-delay simulation of the locked cases and of release
1.5's four cases. The savings of section 6 are estimates, not synthesized. The per-unit
build is not the flat netlist that the layout uses.
