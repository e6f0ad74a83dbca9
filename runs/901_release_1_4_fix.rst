===================================================
Run 901: Release 1.4, Output Range Fix in the Metal
===================================================

1 Function
==========

Release 1.4 sends a sample part that would leave as -32768 as -32767, and leaves status
words unchanged (specification, section 3.3). The RTL change is
``r14/symmetric_output.patch``, applied after release 1.1's memory clock gate patch by
``make r14-rtl``. It changes only the input of the port register ``m_axis_tdata`` in
``cfr_egress``: each half of the selected word passes through ``part[0] | (part ==
16'h8000)`` unless ``status_2`` marks a status beat. The model takes the rule behind a
release switch, regenerates the locked cases exactly (``make cases-check``), and writes
release 1.4's cases into ``tests/cases/r14``: the eleven locked cases again and the
directed case ``symmetric``. That case holds -32768 in I and in Q, in even and in odd
samples, in uncorrected windows (input passed through) and where the pulse adder
saturates at -32768, and 32767 and -32767 at the bounds. A status half of 0x8000 occurs
only as window number 32,768 in status word 0, which the bench's 65,536-cycle limit
cannot reach; the model's unit test covers it.

The locked bench runs unchanged on the new cases, since it opens
``tests/cases/NAME.stim`` for ``+test=NAME`` and ``NAME`` may be ``r14/edges``.
``scripts/compare_cases.py`` compares each case of release 1.4 with the locked one
(``make compare-r14``) and fails unless every beat that differs is a sample part of
-32768 sent as -32767. Its self-test fails it on a changed status word, on another
changed sample and on a -32768 left in place. The beats that differ are listed below.

============================================= ======= ============== ==============
Case                                          Beats   Beats changed  Parts changed
============================================= ======= ============== ==============
crowded, edges, overrun, packets, reset,      39,375  0              0
reset_kernel, reset_sweep, tables, workload
gram                                          3,626   6              6
random                                        5,439   3              3
symmetric (against the model at 1.3)          1,554   38             44
============================================= ======= ============== ==============

On the patched RTL, ``make bench-r14`` passed 12 of 12 runs and ``make
reset-random-r14`` 18 of 18. Coverage was 99.52% of lines and 97.42% of branches, and
the mutants 29 of 30 (96.7%) and 15 of 20 in control logic (75%), with the same six
survivors as run 403. The draw put no mutant into the new logic, so 50 were made by hand
in a scratch copy: 49 are caught by ``r14/symmetric``, and the one that holds the status
select at 0 survives, because only a status word of window number 32,768 tells it
apart. The full sign-off's ``bench`` and ``gatesim`` passed on the patched RTL, its
synthesis and the final netlist.

2 The fix, derived and mapped
=============================

The patched RTL's synthesis (``make r14-synth``, 70,549 cells by the sign-off) is the
reference netlist. ``make r14-cones`` compares the input cones of the 35 port registers
of ``u_egress`` on 20,000 random leaf values, drawn in three densities so that wide
zero tests occur::

    u_egress.m_axis_tdata[0]$_DFF_P_     5 cells    54 cells    133 vectors differ, old 0 -> new 1
    u_egress.m_axis_tdata[16]$_DFF_P_    5 cells    54 cells    122 vectors differ, old 0 -> new 1
    compare cones: PASS the differing registers are [m_axis_tdata[0], m_axis_tdata[16]], as expected

The added logic of each half is ``d0 | (d15 & !(d1 | ... | d14) & !status_2)`` on the
register inputs ``d0`` to ``d15``, the D nets of the 16 port registers of the half. It is
mapped onto 14 spares of one island for each half (``r14/fix_map.toml``, written by
``scripts/fix_map.py`` from release 1.3's final netlist): three NOR gates and an
AOI21, an AOI22, an OAI21 and an inverter as NOR gates of the 14 bits, a NAND3 and two
NAND2 gates, an OR2, an OAI22 for the final NOR, and the AO32 that joins bit 15,
``!status_2`` and bit 0. The I half sits in island ``spare_i04`` beside its registers,
and the Q half in ``spare_i07``, between its drivers, its registers and ``status_2``.
The constant 1 of the AOI, OAI and AO inputs is the output of each island's second
inverter, whose input stays on the tie-low net (design review, finding 27). A buffer
of ``spare_i07`` carries ``!status_2`` (the QN net of ``status_2``) to ``spare_i04``.
Bit 0 of each half is cut at its driver: the driver's output moves to a new net into
the AO32, and the AO32 drives the register's input net, so that the register keeps its
input wire. 29 spares are used in all.

======================= ======= ====================================================
Nets of the map         Count   Change
======================= ======= ====================================================
register inputs         30      gain a spare input (d1 to d15 of each half)
``!status_2``           1       gains two spare inputs
bit 0 register inputs   2       lose their driver, gain the AO32 output
island tie-low nets     2       lose the used spares' inputs, routed again in full
new nets                29      the spares' outputs, constants and bit 0 from its
                                driver
total                   64
======================= ======= ====================================================

3 Rewiring on release 1.3's database
====================================

``make r14-final`` runs the fix as a scripted stage, about 2 minutes. A second run of
the first form from scratch gave a DEF and a netlist byte-identical to the first.

- ``scripts/metal_fix.py prepare`` applies the map to release 1.3's final DEF. A net that
  loses a pin loses the wires and vias below M3 that reach it: three elements at each
  bit 0 driver, whose M3 landing stays with the via to M4 above it (finding 29), and
  every wire of the two tie-low nets, which lie on M3 and below.
- ``flow/metal_fix_route.tcl`` routes the 64 nets alone, on M2 and M3, in a scratch
  layout with every cell and only those nets. Every wire within 15 um of the fix,
  267,543 shapes of 14,204 nets, is held as a fixed shape. A changed net's kept wires
  are special wires of its own net, and its new pins join the nearest kept pin that has
  an M2 shape, the D pin of a port register or the SI pin of the scan flop after
  ``status_2``.
- ``scripts/metal_fix.py splice`` adds the new wires to the changed nets in the DEF, and
  fails on a new via that stands diagonally within 60 nm of a kept via of its net on
  the same cut layer. The flow's final report, GDS and routed timing then run on it as
  on any final database.

The first form joined each net at its kept pin nearest to the island, a driver's M1 pin
for most of the Q half, and held bit 0 at its register. The router then put a second
VIA12 diagonally beside the kept one on four driver pins, 27 and 36 nm apart, and DRC
at seed 20 failed on them::

    FAIL  drc          3 of 4 items passed, 2106 s
        fail rule/V1.S.2: 4 of 'Min. corner-to-corner spacing between two V1 instances' at (133.77, 9.78) ...

On that layout the splice's via check reports 15 new vias beside kept ones, the four of
seed 20 among them, and writes no DEF; on the final form it reports none (finding 28).

The new wire is 514.7 um of M2 and 535.5 um of M3, with 127 V1 and 530 V2 vias and 22
patches. The longest branches run from ``spare_i07`` to the Q half's registers at
x = 178 um. Bit 0's old input wire, about 45 um up to M7, stays on the register input
and hangs unloaded at the driver's end.

================== ======== ========== ========== ====== ======
Net                Change   M2, um     M3, um     V1     V2
================== ======== ========== ========== ====== ======
``_016298_``       joined   29.7       32.4       1      16
``_016300_``       joined   29.7       32.1       1      18
``_016295_``       bit 0    29.8       31.0       1      16
``r14_status_far`` new      34.6       23.0       2      12
``_016292_``       joined   43.6       10.4       1      18
new nets (29)               124.4      57.3       70     119
joined nets (31)            348.5      439.6      32     362
cut nets (4)                41.7       38.7       25     49
================== ======== ========== ========== ====== ======

The router's own DRC check (``make r14-fix-drc``) over the fix region, 114 to 199 by 0
to 51 um, found 0 violations in release 1.3's layout and 0 in release 1.4's. It also
found 9 on an earlier form whose cut removed the M3 landing and kept the via on the
register's pin (finding 29).

.. image:: 901_fix.png

The picture shows the fix's 64 nets in red, old wires of the joined nets included, and
the spare cells in yellow, between x = 120 and 195 um and y = 0 and 45 um.

4 Frozen layers and masks
=========================

``[frozen]`` against release 1.3's final DEF keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline``, and names V3 to Pad among the unchanged layers. Every item
passed with 0 changes, and the figures are cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 64, the nets of the map. A first form
of the map took each island's tie-high cell for the constant, which has no net in
release 1.3; the check then counted two cells added (finding 27). With M1 in the list,
the check fails on every new VIA12 of the fix (61 in the first form), so M1 stays out.

``scripts/compare_gds.py`` (``make r14-masks``) compares the two GDS layer by layer::

    compare gds: masks changed: M2, M3, V1, V2
    compare gds: metal and via masks unchanged: M1, M4, M5, M6, M7, M8, M9, V3, V4, V5, V6, V7, V8
    compare gds: PASS 17 base layer/datatypes unchanged, 4 masks changed
    compare gds: 417 s

The M1 mask is unchanged because each new VIA12's M1 enclosure lies inside the pin it
lands on. The self-test moves one cell of the top by 0.054 um in a copy, and the
comparison then fails on 13 base layers.

The spare check with the map (``make r14-spare-checks``) passes: the 29 used spares are
wired as listed, the 907 others tied, and the unused spares reach every cell within
27.9 um, against 30 um. Its self-test fails on 6 of 6 broken copies, among them a used
spare left off the list and a listed input put back on its tie.

5 Timing of the changed paths
=============================

``make r14-paths`` reads, at each corner in a session of its own, the slack of every
endpoint that the fix touches, on release 1.3's and release 1.4's routed layouts::

    slow corner       setup 1.3  setup 1.4   hold 1.3  hold 1.4 (ps)
    m_axis_tdata[0]       771.6      574.0      104.2     168.1
    m_axis_tdata[16]      759.4      435.4       94.2     168.9
    m_axis_tdata[17]      750.2      655.3      103.6     152.3
    m_axis_tdata[11]      819.0      754.7       70.6     112.8
    tap_q_2[6]/SI        1038.4      986.8       41.3      76.5
    fast corner
    m_axis_tdata[0]       939.5      835.7       49.5      82.7
    m_axis_tdata[16]      934.7      753.2       44.6      87.4
    tap_q_2[6]/SI        1080.1     1059.0       15.7      33.4

The least setup slack among them fell from 750.2 to 435.4 ps at SS, at the Q half's
bit 0, and the least hold slack rose from 15.7 to 30.5 ps at FF. The added loads slow
the other port register inputs, with the same gain in hold. The worst paths of the block
are release 1.3's.

6 Sign-off
==========

``signoff run signoff/penkridge_cfr_14.toml --record -j 8`` on the layout of section 3
(commit 5662653) took 34 minutes and wrote its 16 figures to ``runs/signoff.csv``::

    PASS  frozen       19 of 19 items passed, 555 s
    PASS  slack        36 of 36 items passed, 607 s
    PASS  bench        15 of 15 items passed, 1057 s
    PASS  equiv        6 of 6 items passed, 1277 s
    PASS  rtl          7 of 7 items passed, 1585 s
    PASS  gatesim      24 of 24 items passed, 1761 s
    PASS  drc          3 of 3 items passed, 1911 s
    SIGNOFF PASS penkridge_cfr_14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks of release 1.4 (``make r14-signoff-checks``, 13 minutes on the first
form) passed: four-state checks, the scan chains with shift, the floorplan, the
register-file distance (30.0 um), the SLVT share, the views with their self-tests and
the read-in at the fixture top (-1.0 ps slow, -0.7 ps fast), the hold classes and the
spare check. On this form the spare check, the equivalence proof, the paths, the masks
and the router's rule check were run again (sections 3 to 5); the rest runs again in
run 902.

The main figures are listed below against release 1.3 (run 803).

================================ ====================== ======================
Figure                           1.3                    1.4
================================ ====================== ======================
setup, SS, func                  +51.8 ps               +51.8 ps
setup, SS, shift                 +2,474.3 ps            +2,472.6 ps
setup, TT / FF, func             +369.8 / +479.1 ps     +369.8 / +479.1 ps
hold, FF                         +9.6 ps                +9.6 ps
hold, SS                         +27.7 ps               +27.7 ps
power on the workload, TT        39.68 mW               39.69 mW
combinational power              3.552 mW               3.568 mW
static drop, VDD / VSS           0.79% / 0.98%          0.79% / 0.98%
wire length                      573,376 um             574,407 um
synthesized cells                70,478                 70,549
placed cells, spares included    77,797                 77,797
spares used                      0                      29
utilization, routed              52.3%                  52.3%
SLVT share of cells              1.12%                  1.12%
================================ ====================== ======================

The project's full equivalence proof of the routed netlist against the patched RTL
(``make r14-equivalence-final``) ended with exit 0.

7 DRC windows
=============

The sign-off checks 66 of the die's 330 windows of 9.6 by 9.4 um at each seed. Each
window is written as ``drc/windowN.gds``, clipped with a halo of about 0.6 um, and its
place was read from the extent of its V1, V2, M3 and V3 shapes. The draw depends on the
seed alone: release 1.3's run at the default seed and release 1.4's drew the same 66
windows. The fix's changed wires, new and removed, lie in 19 windows, by column and
row: (13,3), (14,0) to (14,3), (15,0) to (15,4), (16,0) to (16,4), (17,0), (18,0),
(18,1) and (19,0).

Seeds 4 to 29 were started with ``--only drc --seed N -j 1``, each with its own output
folder, read once their windows were written, and stopped. Over the 29 seeds, windows
mostly over the memories are never drawn, among them (16,0), (16,1), (16,4), (17,0) and
(18,0), beside and below ``g_ram[2]`` and ``g_ram[3]``. The default seed and seeds 2, 3,
14, 18 and 20 cover the other 14.

The default seed passed in the run of section 6. Seeds 2, 3, 14, 18 and 20 ran on the
same GDS, each with ``--only drc --seed N -j 1`` and its own output folder, 64 to 66
minutes each side by side, and each passed with 0 markers in the judged rules::

    seed  2   PASS  drc          3 of 3 items passed, 3930 s
    seed  3   PASS  drc          3 of 3 items passed, 3858 s
    seed 14   PASS  drc          3 of 3 items passed, 3984 s
    seed 18   PASS  drc          3 of 3 items passed, 3878 s
    seed 20   PASS  drc          3 of 3 items passed, 3898 s

Together the six seeds checked 238 of the 330 windows, among them all 14 drawable
windows of the fix's wires; the five others were checked at no seed.

8 Hold buffers by unit pair
===========================

``flow/hold_classes.tcl`` now counts the register to register hold buffers by launching
and capturing unit and by the clock arrival difference, capture minus launch, of the
path that decides each tree. Release 1.3's layout, whose buffers release 1.4 keeps,
gives the tables below against release 1.1's, at the fast corner in func.

============================================== ============= ===================
Pair, launch to capture                        1.1 buffers   1.3 buffers (trees)
============================================== ============= ===================
``u_ingress`` to ``u_loader``                  114           350 (193)
``u_pulse_adder`` to ``u_egress``              7             40 (23)
``u_ingress`` to ``u_pursuit_ctrl``            4             18 (11)
``u_pursuit_ctrl`` to ``u_pulse_adder``        7             11 (9)
``u_candidate_rf`` to the lanes and pick tree  70            9 (9)
other pairs across units                       9             2 (2)
across units in all                            211           430 (247)
============================================== ============= ===================

================ ============================ ============================
Difference, ps   1.1, one unit / across       1.3, one unit / across
================ ============================ ============================
10 to 20         5 / 1                        24 / 10
20 to 30         158 / 122                    251 / 396
30 to 40         151 / 36                     79 / 24
40 and over      24 / 52                      0 / 0
================ ============================ ============================

The rise from 211 to 430 across units is the ``u_ingress`` to ``u_loader`` pair, where
the capture clock is 23 ps later than the launch clock on average, as in release 1.1
(24 ps), but the trees hold 1.8 buffers each against 1.0. The clock difference is the
same, so the paths themselves are shorter in release 1.3's placement; this is read
from the tables and was not tested by a layout. The next full layout would bring the
loader's registers onto a clock branch no later than the ingress's, or place the two
units' registers apart by the wire that the hold margin needs. The pairs of
``u_candidate_rf``, whose clock gates gave 41 to 43 ps of difference in release 1.1,
fell from 70 buffers to 9 once the gates were in the tree from the start.

9 View figures
==============

``scripts/view_figures.py`` left out the members of a bus, and so read the largest input
hold of releases 1.1 and 1.2 at ``scan_en``. With bus members read, it gives the
figures of integration notes section 7.2 (192.5 and 125.5 ps at ``scan_in[7]`` and
``scan_in[3]``, 197.9 and 131.2 ps at ``s_axis_tdata[31]``), which the table now names.
One clock-to-output figure of release 1.1 (479.25 ps) is now given as the script rounds
it, 479.2 ps. Release 1.3's figures are unchanged.

10 Not run or open
==================

- Five windows of the fix's wires are drawn at no seed of the sign-off; the router's
  DRC check of the fix region and the splice's via check stand in for them.
- The hand-made mutant that holds the status select at 0 survives (section 1).
- Bit 0's old input wire of each half hangs unloaded at its driver's end (section 3).
- The hold buffer tables rest on the worst path through each tree's first buffer, and
  their cause is read from the tables, not tested by a layout.
