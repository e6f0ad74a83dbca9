=========================================
Run 402: Whole Sign-off Passes at 32f5c6b
=========================================

1 Cause
=======

After the grid's via stacks were given a wider cut pitch (run 401), the block was
rebuilt from a clean checkout of commit 32f5c6b with ``make final`` (synthesis,
floorplan, placement, clock tree, routing, filler, GDS), in about five minutes on
four threads. The whole sign-off was then run on it with ``-j 6 --record``, and the
project's own checks with ``make -k signoff-checks`` on the same build.

2 Results
=========

The sign-off's verdict line was::

    SIGNOFF PASS penkridge_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC item that failed in run 401 now reads::

    PASS  drc          3 of 3 items passed, 2757 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others

The main figures against run 401 are listed below.

=========================== ============== ==============
Figure                      Run 401        Run 402
=========================== ============== ==============
setup slack, SS func        +56.3 ps       +49.5 ps
hold slack, FF              +7.5 ps        +5.1 ps
V6 spacing markers          37,339         0
static drop                 1.18%          1.21%
power on the workload       62.6 mW        62.6 mW
utilization                 52.9%          52.9%
cell area                   12,781 um2     12,784 um2
=========================== ============== ==============

The own checks all passed on this build: the reset X check on the RTL, the
synthesized and the final netlist; the scan shift through all eight chains (1,813
and 1,814 flops); the floorplan and scan targets; the register-file distance (worst
pair 36.2 um); the SLVT share (1.06%); the LEF band check and the view check of the
hand-off views. Each self-test failed on its broken input.

3 Not checked
=============

The memories have no layout or timing beyond a typical view, so their timing, power
and drop are estimates. The drop is computed with ideal supplies at the block's M9
pins. DRC ran on a fifth of the die's windows. Six mutants survive, each explained
in the mutation record of the testbench cases.
