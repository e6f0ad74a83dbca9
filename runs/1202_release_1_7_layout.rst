=============================================
Run 1202: Release 1.7 Layout and Sign-off
=============================================

1 Cause
=======

Release 1.7's tree of Penkridge-CFR Block Specification, section 12.9 (trial A2 of run
1201: release 1.6's tree, the window gate split into leaf copies, each gate's latency
from ``r17/gate_latency.tsv``, 25 ps of setup margin in the repairs) was laid out with
``make r17-final`` on the development build, on the settings of commit 6d0b77e, and
signed off there with ``signoff run --record``. The layout took 9 minutes 28 seconds on 8
threads, 6 minutes 36 seconds of it the post-tree power simulation.

2 Tree step
===========

The tree step's record is listed below in ps, setup at SS in func, hold at FF.

=============================== ======= ====== ============= =========
Stage                           Setup   Hold   Gating check  Pick loop
=============================== ======= ====== ============= =========
placement, ideal clocks         +37.1   -9.5   +76.7         +37.1
after the tree                  +38.3   +10.0  +61.0         +45.1
routed                          +25.0   +9.8   +27.9         +25.0
=============================== ======= ====== ============= =========

The tree spans 282.8 to 296.2 ps at its step (13.4 ps of skew). The unit leaf step hung
158 loader registers on 11 leaves, 5.6 ps earlier than their ingress launch on average
at FF, none later. Every register gate stands within 31.5 um of its bank, and no memory
clock pin hangs under a register gate. The stop's self-test fails on six broken records
(``make r17-gate-check-selftest``). The steady part simulated on the tree step's netlist
read 34.88 mW (clock 3.35, sequential 4.66, combinational 3.43, macros 11.45 with 12.0
stated), 0.24 mW above the routed figure.

The worst routed gating check is the solver's active-set RAM read gate, +27.9 ps, whose
clock pin leads its enable's launch register by 169.4 ps; over the 179 gates and copies
the lead runs from 39.5 to 187.2 ps (``gating_lead_ps`` in the record). The pick loop's
ten worst routed paths (``make r17-common-point``) share the clock down to
``clkbuf_2_3__f_clk`` (122.7 ps, five cells above each register) for the worst, a lane's
kernel copy to its product stage at +25.0 ps, and down to a leaf buffer of the top tree
at 149.8 to 152.3 ps, four or five cells above the registers, for the pick tree's paths.

3 Setup by class
================

The worst path of each class at SS in func is listed below in ps.

=============================== ========= ========= =======
Class                           Placement Tree      Routed
=============================== ========= ========= =======
pick loop                       +77.6     +45.1     +26.1
update lanes                    +37.1     +45.5     +25.0
solver                          +43.9     +44.8     +25.3
pulse adder                     +53.2     +48.7     +27.3
ingress and egress              +60.5     +58.4     +27.5
memory pins                     +120.4    +65.6     +37.0
inputs                          +368.2    +208.5    +129.3
outputs                         +298.9    +262.4    +272.7
kernel reads                    +148.3    +212.1    +197.0
=============================== ========= ========= =======

4 Hold buffers and power
========================

The hold buffers at FF in func number 2,042 (0.77 mW): ports 454, memory inputs 122,
scan 229, within a unit 1,076 and across units 161, of these 148 from the ingress to the
loader (floorplan document, section 12.1, compares them with releases 1.2, 1.5 and 1.6).
The copy's registers to their readers were not counted as a class of their own.

The power by window is listed below in mW (``make r17-power``, typical corner, routed
parasitics, 12.0 mW stated for the macros).

============ ====== ===== ========== ============= ====== ======
Case         Span   Clock Sequential Combinational Macro  Total
============ ====== ===== ========== ============= ====== ======
workload     run    3.060 4.315      3.137         10.714 33.225
workload     steady 3.183 4.600      3.408         11.446 34.636
crowded      run    2.245 2.292      1.126         6.245  23.908
crowded      steady 2.317 2.444      1.257         6.719  24.737
random       run    2.004 2.040      1.439         4.308  21.792
random       steady 2.023 2.086      1.510         4.413  22.032
============ ====== ===== ========== ============= ====== ======

Over the workload's whole run the tree draws 3.06 mW: 0.84 mW in the 97 buffers above
the gates, 0.71 mW in the 121 that feed the 773 ungated registers, and the rest below
the gates. With the hold buffers that is 3.83 mW, against about 4.1 mW for release 1.6's
3.58 mW scaled to the grade. Release 1.6's own block at the grade's clock draws 33.25
and 34.65 mW (run 1201).

5 Sign-off on the development build
===================================

``signoff run signoff/penkridge_cfr_17.toml --record`` gave SIGNOFF PASS with 29 checks
in 19 minutes (not applicable: antenna, rebuilt, levels, faults, and record, which wrote
16 figures). Its figures are setup at SS +30.5 ps in func and +2,387.6 ps in shift, hold
at FF +9.9 ps and at SS +27.0 ps, power 33.21 mW, static drop 0.92%, 61,579 cells
after synthesis, utilization 53.3%, die 26,161 um2 with aspect 1.501, register skew 89.9
ps, port skew 27.0 ps (at most 50.9), clock slew 41.4 ps. The deck ran on 56 of the
die's 280 windows. ``frozen`` found release 1.6's ports, pins, pin order and outline
unchanged.

The own checks on the same build passed: the RTL folder byte for byte release 1.6's (18
files), the locked bench on all 18 locked cases of releases 1.4, 1.5 and 1.6 on the
synthesized and routed netlists (36 runs; the self-test fails on a changed expected
word), four-state checks on the RTL and both netlists, scan shift through eight chains
of 1,600, the floorplan and band checks, register-file distance 36.56 um, SLVT 1.71% of
69,218 cells, spares (912 in 38 islands, reach 27.11 um), the views with the read-in at
release 1.5's fixture top at 983.04 MHz (slow -1.8 ps, fast -1.7 ps, tolerance 5.0 ps)
and their self-tests, and the power by window with the steady part held to 35.0 mW.
The LEF abstract is release 1.6's byte for byte.

The full proof of the routed netlist against the synthesized one ended without an
answer (exit 2) three times: the 13 copies of the split window gate have no partner among
the synthesized registers, and 7,144 registers of the reference stay unrelated. Neither
the job's pairing of cloned gates nor, in a copy of the job, the library gates read as
enables changed that. The
sign-off's ``equiv`` and ``rtl`` checks passed on the same netlist.

The first floorplan check of this build failed two scan chains wrongly: the hold repair
put 10 and 12 buffers on ``scan_in[0]`` and ``scan_in[1]``, past the check's limit of
eight (now 32). The first views check failed on the pin table's header, which named
release 1.6's LEF instead of release 1.5's (now fixed).

6 Pictures
==========

``runs/1202_units.png`` shows the registers by unit, ``runs/1202_routed_block.png`` the
routed block and ``runs/1202_clock_tree.png`` the clock nets (``make r17-picture``,
scaled to 800 pixels wide with 256 colours).
