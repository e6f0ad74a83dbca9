=================================================
Run 501: One Clean make signoff at 34b195d
=================================================

1 Cause
=======

The closing layout holds the placement padding and the congestion repair of run 107
and the second scan stitch and early memory clocks of run 106 (commit bf5dde0). A
whole sign-off with ``--record`` on a build of bf5dde0 passed every check and wrote its
figures to ``runs/signoff.csv``, which commit 34b195d holds, with no design input
changed. Then ``make signoff`` ran once, as a single target, in a clean clone of
34b195d whose ``build/`` was a link to a new, empty folder outside the clone. It
synthesized, placed, routed and finished the block, ran the sign-off command and then
every own check. It took 49 minutes of wall time and ended with exit code 0.

2 Sign-off
==========

The sign-off command's verdict line was::

    SIGNOFF PASS penkridge_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 18 figures with those of the ``--record`` run and found
every one equal to the last digit it prints, so the two builds gave the same layout.
The main figures against run 402 are listed below.

=============================== ============== ==============
Figure                          Run 402        Run 501
=============================== ============== ==============
setup slack, SS, func           +49.5 ps       +47.8 ps
setup slack, SS, shift          +2,505 ps      +2,472 ps
hold slack, FF                  +5.1 ps        +9.1 ps
hold slack, SS                  +24.7 ps       +26.6 ps
clock skew, clock slew (TT)     25.5, 22.8 ps  31.0, 23.4 ps
static drop                     1.21%          1.21% (8.48 mV)
power on the workload           62.6 mW        62.4 mW
cell area                       12,784 um2     12,390 um2
utilization, routed             52.9%          51.6%
DRC markers, default windows    0              0
die area, aspect                29,932 um2     29,932 um2, 1.501
mutants, all and control        96.7%, 75%     96.7%, 75%
lines and branches covered      99.5%, 97.4%   99.5%, 97.4%
=============================== ============== ==============

The testbench's 11 runs passed on the RTL and on both netlists (``bench`` 14 of 14,
``gatesim`` 22 of 22), with the reset cases of run 405 among them. The goals check
passed the outline goals of the limits, 29,932 um2 and 1.501.

3 DRC at other seeds
====================

The sign-off samples 66 of the die's 330 DRC windows. Its DRC was run twice more on the
same build, each with its own output folder, at seeds 2 and 3::

    signoff run signoff/penkridge_cfr.toml --only drc --seed 2 -j 2 --out build/signoff/drc_seed2
    signoff run signoff/penkridge_cfr.toml --only drc --seed 3 -j 2 --out build/signoff/drc_seed3

The verdicts are listed below.

====== ===================== ==========================================
Seed   Windows               Verdict
====== ===================== ==========================================
1      66 of 330 (default)   PASS, 3 of 3 items, 0 markers
2      66 of 330             PASS, 3 of 3 items, 0 markers, 52 min
3      66 of 330             PASS, 3 of 3 items, 0 markers, 51 min
====== ===================== ==========================================

Each run also noted about 168,000 markers in the 18 or 19 rules that the kit's stock
blocks break too, which the sign-off does not judge. Each ended ``SIGNOFF PARTIAL``, as
a run of one check does.

4 Own checks
============

The own checks of ``make signoff`` all passed on the same build. They are listed below
with their main line.

======================= =====================================================================
Check                   Result
======================= =====================================================================
reset X check           RTL, synthesized and final netlists: no unknown control output
scan shift              8 chains of 1,814 and 1,813 flops, 96 of 96 bits matched on each
floorplan and scan      every item passed: utilization 51.6%, pins, macros, M7 bands empty
register-file distance  worst 35.86 um, no pair over 60 um
SLVT share              1.02% of 75,979 cells
LEF bands and views     46 bands open, 1,237 M7 wire columns covered, 9 of 9 views
pin table               equal to the abstract
read-in at the top      89 of 89 pins at their edge and layer; timing within the
                        tolerance at both corners; bus of 92 nets in 46 bands with
                        0 routing violations; merged GDS with 0 faults
self-tests              every check failed on its broken input and named the fault
======================= =====================================================================

The read-in's timing lines were::

    PASS timing slow: 88 pins, worst difference +36.4 ps (s_axis_tdata[23] setup), tolerance 53.5 ps from the clock tree path 208.4 to 315.4 ps, 0 beyond it
    PASS timing fast: 88 pins, worst difference +22.3 ps (s_axis_tdata[31] setup), tolerance 32.2 ps from the clock tree path 127.4 to 191.8 ps, 0 beyond it

5 Layout
========

Global routing left no edge over the adjusted capacity, after six rounds of the
congestion repair (34, 20, 19, 11, 9 and 3 edges). ``make hold-report`` on the same
build counted the hold buffers by class, against the block of run 105, as listed below.

=================================== ========= =========
Class                               Run 105   Run 501
=================================== ========= =========
scan stitch                         4,720     188
memory inputs                       440       10
register to register, one unit      173       338
register to register, across units  170       211
ports                               137       219
total                               5,640     966
hold buffer area                    445.0 um2 79.9 um2
=================================== ========= =========

The worst hold path at FF in func mode runs from ``u_loader.square_i_low[1]`` to
``u_loader.load_magnitude[1]`` (+6.7 ps in the flow's report, launch at 153.0 ps and
capture at 176.4 ps), a register pair of one unit on two branches of the tree. The
scan hops fell to a twenty-fifth, while the port and register classes grew, as the
repair of each step now meets its margin with other paths (run 106).
The picture of the routed block is ``runs/501_routed_block.png``, and the README's
picture (``runs/layout.png``) shows the units of this layout.

6 Not checked
=============

DRC ran on three fifths of the die's windows at most, as the three seeds may overlap.
The drop is computed with ideal supplies at the M9 pins, and the memories' timing,
power and drop rest on typical-only views. The read-in's tolerance is loose for this
layout (section 4). No seed of global placement other than the project's was taken to
routing with the kept congestion repair.
