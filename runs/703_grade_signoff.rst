==========================================
Run 703: Sign-off of the 983.04 MHz Grade
==========================================

1 Run
=====

The layout of run 702 was signed off with the grade's configuration at commit 6b0ae78,
and its figures were written to ``runs/signoff.csv``::

    signoff run signoff/penkridge_cfr_983.toml --record -j 8

The configuration includes the grade's locked limits (1,017.3 ps, uncertainty 35/8 ps,
port budgets 523/465 ps, power at most 50.0 mW) and a ``[frozen]`` table against
release 1.1's routed DEF that keeps the ports, the pins, their order and the outline.
The run took 36 minutes and ended::

    PASS  frozen       4 of 4 items passed, 483 s
    PASS  slack        36 of 36 items passed, 583 s
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed, 1915 s
    PASS  drc          3 of 3 items passed, 1981 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS penkridge_cfr_983: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

DRC samples a fifth of the die's windows. Two more seeds ran on the same build, each
with its own output folder (section 5).

2 Timing
========

The table compares the sign-off figures with release 1.1 (run 605).

==============================  ============  ============
Figure                          1.1           grade
==============================  ============  ============
period (ps)                     1,162.6       1,017.3
setup, func, SS (ps)            +44.8         +31.7
setup, func, TT / FF (ps)       -             +287.3 / +330.3
setup, shift, SS (ps)           +2,470        +2,466.0
hold, FF (ps)                   +6.1          +9.2
hold, SS (ps)                   +28.2         +25.8
clock latency, SS (ps)          -             283.0
register skew (ps)              35.3          29.7
clock slew (ps)                 23.5          23.6
port registers from the mean    -             11.6 ps
==============================  ============  ============

3 Power and drop
================

Power on the workload at the typical corner, by group, with the memories' stated
1.5 mW each:

=============  ========  ========
group (mW)     1.1       grade
=============  ========  ========
clock          5.037     5.707
sequential     10.447    11.829
combinational  3.552     4.151
macro          20.576    21.639
total          39.611    43.327
=============  ========  ========

Leakage is 1.158 mW. The workload spans 10,114.8 ns at the faster clock (the same
cycles as 1.1's 11,545.6 ns). The static drop is 1.05% (7.3 mV) with ideal supplies at the
M9 pins, against 0.98% in 1.1.

4 SLVT and leakage by unit
==========================

``scripts/path_classes.py build/g983/paths/final --power
build/signoff/penkridge_cfr_983/power/instances.tsv`` gives the threshold voltage
mix and leakage of each unit. The units of the memories include their macros' leakage
(129 uW each at the typical corner).

==============  ======  ======  =====  ======  ==========  ===============
unit            cells   LVT     SLVT   SLVT %  leakage uW  SLVT leakage uW
==============  ======  ======  =====  ======  ==========  ===============
u_solver        24,380  23,587  792    3.2     171.2       9.1
update lanes    11,239  10,755  482    4.3     276.7       5.2
u_candidate_rf  8,443   8,395   48     0.6     12.4        0.8
u_ingress       7,650   7,592   58     0.8     10.2        0.6
u_loader        7,453   7,274   179    2.4     11.7        2.2
u_pick_tree     6,268   6,109   159    2.5     7.8         1.9
u_pulse_adder   6,234   6,079   154    2.5     137.7       1.5
u_config        3,180   3,179   1      0.0     6.9         0.0
clock tree      1,314   1,314   0      0.0     5.2         0.0
u_egress        1,146   1,146   0      0.0     1.6         0.0
u_pursuit_ctrl  654     654     0      0.0     0.9         0.0
u_window_bank   368     364     0      0.0     516.0       0.0
ports           79      79      0      0.0     0.0         0.0
all logic       78,400  76,527  1,873  2.4     1,158.4     21.3
==============  ======  ======  =====  ======  ==========  ===============

The 1,873 SLVT cells leak 21.3 uW at the typical corner, 1.8% of the block's leakage.

5 Other checks
==============

- Frozen against release 1.1: ports, pins, pin order and outline with 0 changes. The
  cells and wires are new (7,977 cells added, 5,569 removed, 70,413 moved, against the
  1.1 DEF).
- Equivalence of the routed netlist to the synthesized one passed with scan_en at 0;
  2,463 of 44,423 compare points rest on 20,000 random cycles, as the check notes.
- The locked testbench, coverage (99.5% lines, 97.4% branches) and mutants (96.7%,
  75%) pass with the same six survivors as 1.0 and 1.1. The cycle goals are those of
  1.1: pick 22, latency 1,364, slot 448.
- DRC at seeds 2 and 3: section 7.

6 Views and read-in
===================

``make handoff RELEASE=1.2`` on the same build, at commit 0b0b98e, delivered the
grade's views into ``build/g983/handoff`` and read them in at the fixture top clocked
at 1,017.3 ps. Every check of the views and the read-in passed, and both self-tests
failed on each of their broken inputs as they should. The LEF abstract is identical
to release 1.1's, line for line.

========  ======  ====================================  ==============================
corner    result  worst pin difference, top to block    clock tree path, top / block
========  ======  ====================================  ==============================
slow      PASS    -2.0 ps (``s_axis_tdata[27]`` setup)  207.8-320.9 / 207.8-320.5 ps
fast      PASS    -1.6 ps (``s_axis_tdata[27]`` setup)  126.8-190.5 / 126.8-190.2 ps
========  ======  ====================================  ==============================

Across all pins the differences stayed between -2.0 and +1.0 ps, within the 5.0 ps
tolerance. The same views read in with the top at 1,162.6 ps fail at the slow corner
(+145.5 ps), so the check sees the period. The delivered functional SDC has the
1,017.3 ps clock with the 523/465 ps budgets, and the slow view's minimum period is
994.2 ps.

7 DRC at other seeds
====================

DRC samples 66 of the die's 330 windows. Two more seeds ran on the same build, each
with its own output folder::

    signoff run signoff/penkridge_cfr_983.toml --only drc --seed 2 -j 3 --out build/signoff/g983_drc_seed2
    signoff run signoff/penkridge_cfr_983.toml --only drc --seed 3 -j 3 --out build/signoff/g983_drc_seed3

Both passed with 0 violations (``PASS drc 3 of 3 items passed``, 2,251 s and 2,248 s),
with 167,885 and 165,117 markers in the 19 rules that stock blocks break too. DRC ran
on three fifths of the die's windows at most, as the seeds may overlap.
