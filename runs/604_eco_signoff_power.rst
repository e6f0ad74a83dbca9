=========================================
Run 604: Sign-off and Power of the ECO
=========================================

1 Result
========

The sign-off command ran the configuration ``penkridge_cfr_eco1`` on the ECO block of
run 603, at commit b221660 with ``-j 4`` (``build/signoff/eco-full``). Every check
passed but ``record``, which had no row for the new configuration yet::

    SIGNOFF FAIL penkridge_cfr_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=39.611 period_ns=1.1626 setup_slack_ns=0.044848 hold_slack_ns=0.006053 ...

The configuration was then run again on the same build with ``--record``, which wrote
its rows into ``runs/signoff.csv``. The rows of ``penkridge_cfr`` stay as run 501
recorded them. Every own check of the ECO block passed on the same build (``make
eco-signoff-checks``): the four-state checks on the patched RTL, its synthesis and the
final netlist, the scan shift through all eight chains, the layout checks, the hand-off
views with their read-in at the fixture top and its self-test, equivalence, the paths
report and the hold report.

2 Power
=======

Power on the workload at the typical corner, from the sign-off's power check of run 501
and of this run, is listed below by group, in mW (``make power-report``). The memories'
stated 1.5 mW each is included in the macro group.

============= ====== ====== ======
Group         1.0    ECO    Change
============= ====== ====== ======
clock         5.175  5.037  -0.138
sequential    10.446 10.447 +0.001
combinational 3.552  3.552  0.000
macro         43.211 20.576 -22.635
total         62.384 39.611 -22.773
============= ====== ====== ======

The target of the ECO's limits is ``power_mw`` of at most 50.0 mW, which the goals check
passed at 39.611 mW. By kind, internal power fell from 43.24 to 20.57 mW, switching from
6.00 to 5.90 mW, and leakage stayed at 1.14 mW. The clock group fell by the memory clock
leaves, which now toggle only when their gate opens (0.20 to 0.05 mW for the 13 leaves).
The 13 gates draw 0.013 mW together.

The memories' clock pin internal power fell from 30.10 to 7.47 mW. Run 601 predicted
7.46 mW from the access share of each port in the RTL simulation. Each memory's clock
pin power in the sign-off equals that share times 2.315 mW within 0.01 mW, so the
sign-off's own activity of the routed netlist gates each pin in exactly the access
cycles. The memories by instance, in mW of Liberty power, with the access share of run
601:

================================== ====== ====== =======================
Memory                             1.0    ECO    Access share (run 601)
================================== ====== ====== =======================
window RAM 0                       4.780  1.480  26.1% read, 31.3% write
window RAM 1                       4.774  1.449  24.9% read, 31.5% write
window RAM 2                       4.772  1.285  21.4% read, 28.0% write
window RAM 3                       4.774  1.220  21.1% read, 25.3% write
kernel RAM, lane 0                 2.448  0.617  20.9%
kernel RAM, lane 1                 2.446  0.616  20.9%
active-set RAM                     4.761  0.202  1.5% read, 1.5% write
pulse RAM                          2.457  1.707  67.6%
================================== ====== ====== =======================

Nearly all of the saving rests on one property of the kit's memory views: they charge
1.345 pJ at every edge of a clock pin, whatever the enables. Of the 22.77 mW saved,
22.63 mW is that internal power. A memory whose energy follows its enables spends little
on an idle edge, so gates in front of it would save only what an idle edge really costs.
If an idle edge cost a fraction *f* of the views' energy, the saving would be about
*f* x 22.6 mW, and the 50 mW target would need *f* of at least 0.55 (run 601). All power
figures rest on the memories' typical-only views and are estimates.

3 Drop and timing
=================

The static drop of the worst rail fell from 8.48 mV (1.21%) to 6.87 mV (0.98%), with each
memory's stated 1.5 mW kept. Timing, the memory clock arrivals and the paths that the
gates touch are given in run 603.

========================== ========== ==========
Figure                     1.0        ECO
========================== ========== ==========
setup, SS                  +47.8 ps   +44.8 ps
hold, FF                   +9.1 ps    +6.1 ps
power on the workload      62.4 mW    39.6 mW
static drop, worst rail    1.21%      0.98%
synthesized cells          70,325     70,478
placed cells               75,979     75,992
cell area                  12,390 um2 12,394 um2
utilization, routed        51.6%      51.6%
mutants caught             96.7%, 75% 96.7%, 75%
RTL coverage               99.5%,     99.5%,
                           97.4%      97.4%
========================== ========== ==========

The synthesized cell count is that of the patched copy, which synthesis restructures
slightly around the new enables. The routed block keeps the 1.0 cells and adds the 13
gates.

4 Not checked
=============

- Glitch power, since the activity comes from a run without cell delays.
- The memories' real energy per access and per idle edge, which the kit's views do not
  give.
- ``--record`` was not run again on the 1.0 configuration, whose design inputs did not
  change. Its record check is run by ``make signoff`` (run 605).
