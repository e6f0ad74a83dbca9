=====================================
Penkridge-CFR Floorplan
=====================================

1 Design
========

The block is a rectangle of 211.968 x 141.210 um, 1.5 times as wide as tall, with a
core 2.16 um inside the die. The four window RAMs stand along the south edge in two
back-to-back pairs, the two kernel RAMs at the north edge flank the update lanes and
the candidate file, and the active-set RAM takes the north-east corner. The pulse RAM
stands between the window pairs, above them. Every macro is upright, with its pins
towards open logic. The input stream enters on the west edge, the output stream
leaves on the east edge and the scan ports sit on the south edge.

Signals use M1 to M7. One third of the M7 tracks is kept free for buses of the
surrounding design in 46 evenly spaced bands. M8 and M9 carry the supply mesh, and
the M9 straps feed the M1 and M2 rails through via stacks that pass M7 between the
bands. After the floorplan every flop becomes a scan flop, and after global placement
the flops are stitched into eight chains by their places. After the clock tree the
chains are stitched again by the leaves of the tree.

The figures in this document are those of run 304, whose record names the netlist,
unless another run is named.

The flow reads the floorplan through the settings and hooks listed below, all in
``flow/floorplan.mk``.

============================ ================================ =====================
Flow setting                 File or value                    Stage
============================ ================================ =====================
``DIE_AREA``, ``CORE_AREA``  section 2                        floorplan
``FOOTPRINT_TCL``            ``flow/io_placement.tcl``        floorplan
``POST_FLOORPLAN_TCL``       ``flow/scan_swap.tcl``           floorplan
``MACRO_PLACEMENT_TCL``      ``flow/macro_placement.tcl``     macro placement
``PDN_TCL``                  ``flow/pdn.tcl``, which sources  power grid
                             ``flow/m7_reservation.tcl``
``PRE_GLOBAL_PLACE_TCL``     ``flow/rf_placement.tcl``        global placement
``POST_GLOBAL_PLACE_TCL``    ``flow/scan_stitch.tcl``         global placement
``PRE_RESIZE_TCL``           ``flow/hold_buffer_room.tcl``    resizing
============================ ================================ =====================

``flow/floorplan.tcl`` holds the geometry and queries that these hooks share.
Macros are found by their master and units by their hierarchy names, never by lists
of full instance names.

2 Die and core
==============

The core is sized for 50% utilization of cells and macros at the first placement.
The cell area is taken after placement, so that it includes the scan flops (an SDFHx1
is 0.073 um2 larger than a DFFHQNx1), the tap cells and the buffers of the placer's
repair. The derivation is given below.

============================================= ==============================================
Quantity                                      Value
============================================= ==============================================
cell area at placement, run 304               12,171 um2
macro area                                    4 x 280.9 + 2 x 351.1 + 234.1 + 87.8 = 2,148 um2
core area at 50%                              2 x 14,319 = 28,638 um2
core width and height at 1.5:1                207.3 x 138.2 um
die width, 46 periods of the M7 bands         46 x 4.608 = 211.968 um
core width, whole sites of 0.054 um           3,845 sites = 207.630 um
core height, whole rows of 0.27 um            507 rows = 136.890 um
die height, 2.16 um margin                    141.210 um (211.968 / 141.210 = 1.501)
core area, utilization                        28,422 um2, 50.4%
============================================= ==============================================

The core spans (2.160, 2.160) to (209.790, 139.050). A netlist whose cell area changes
by more than about 10% moves the utilization out of the 45% to 55% that the floorplan
check allows, and the die is then sized again by this table.

3 Macros
========

3.1 Places
----------

All macro pins lie on the west edge of the master, on M4. A macro therefore stands
upright, as R0 with its pins to the west or as MY with its pins to the east, and its
pins face logic at least 30 um wide, never the pins of another macro across a narrow
channel. Each macro's lower left corner lies on a site and on a row boundary, and its
first signal pin on an M4 track, which puts the y origin on a multiple of 2.16 um.
Each macro also lies under a whole VDD and VSS pair of M9 straps (section 6), to
which its M4 supply stripes connect. ``flow/macro_placement.tcl`` moves a macro by
whole sites, away from the logic that its pins face, until both conditions hold.

The places are listed below, from run 304.

======================= ====================== ================= ======= =========== ===============
Macro                   Instance               Lower left (um)   Orient  Pins face   Logic in front
======================= ====================== ================= ======= =========== ===============
window RAM 0            ``u_window_bank`` 0    34.182, 2.160     R0      west        32.0 um
window RAM 1            ``u_window_bank`` 1    42.552, 2.160     MY      east        108.1 um
window RAM 2            ``u_window_bank`` 2    159.030, 2.160    R0      west        108.1 um
window RAM 3            ``u_window_bank`` 3    167.400, 2.160    MY      east        34.0 um
kernel RAM, lane 0      ``lane[0].u_lane``     34.182, 95.040    MY      east        84.2 um
kernel RAM, lane 1      ``lane[1].u_lane``     126.792, 95.040   R0      west        84.2 um
active-set RAM          ``u_solver``           201.420, 110.160  R0      west        66.3 um
pulse RAM               ``u_pulse_adder``      97.632, 41.040    MY      east        97.5 um
======================= ====================== ================= ======= =========== ===============

The plan distances behind these places are 32 um of west logic in front of window
RAM 0, 34 um of east logic in front of window RAM 3, and the lane area between
32 um and 133 um from the core's west edge. The pulse RAM stands 4 um above the
window pairs, halfway between them. On the south edge itself its pins would face the
pins of window RAM 1 or 2 across less than 30 um.

3.2 Keep-outs and hold-buffer room
----------------------------------

Rows end 1.62 um short of each macro's sides and 1.08 um short of its top and bottom
(``MACRO_ROWS_HALO_X`` and ``_Y``), so no cell can stand there. The back-to-back
pairs abut, with less than one site between them.

Each macro input needs about five hold buffers (BUFx2, 0.073 um2) close to its pin.
In front of each pin edge a strip is held at 30% placement density during global
placement, deep enough that its free 70% holds five buffers for every input, and at
least 2 um deep. The strips are removed before resizing, because detailed placement
would take them for hard blockages, and the hold buffers come later. The strips are
listed below.

================== ====== =========== ==================
Macro              Inputs Pin edge um Strip depth um
================== ====== =========== ==================
fakeregfile_128x64 144    33.6        2.23
fakeram7_256x32    42     42.0        2.00
fakeregfile_64x64  142    28.0        2.64
fakeram7_64x28     36     6.0         3.12
================== ====== =========== ==================

4 Units
=======

4.1 Areas and places
--------------------

Only registers and macros keep their unit's name in the flat netlist. The floorplan
check counts each other cell to the unit whose registers it feeds most
(``scripts/check_floorplan.py --units``). The unit areas and where their registers
landed are listed below, from run 304.

================ ========== ======== ========== ==================== ==================
Unit             Cells um2  Macro    Registers  Registers x (um),    Registers y (um),
                                                10th to 90th pct     10th to 90th pct
================ ========== ======== ========== ==================== ==================
u_solver         3,773      234      3,761      123 to 192           51 to 124
u_candidate_rf   1,422               2,060      13 to 81             71 to 127
u_ingress        1,194               1,588      7 to 74              6 to 49
u_loader         1,137               1,468      34 to 198            19 to 63
u_pulse_adder    997        88       1,327      100 to 170           6 to 46
lane[0]          812        351      792        56 to 114            74 to 120
lane[1]          809        351      792        57 to 118            81 to 135
u_config         770                 1,695      68 to 94             27 to 61
u_pick_tree      747                 414        4 to 38              69 to 124
u_egress         195                 322        98 to 145            6 to 31
u_pursuit_ctrl   108                 175        86 to 104            10 to 71
top level        51                  108        6 to 54              24 to 65
u_window_bank    41         1,124    6          118 to 130           17 to 19
================ ========== ======== ========== ==================== ==================

4.2 Regions
-----------

The units are placed without fences. The placer follows the macros and the ports,
and the result differs from the first plan in three points, each set by the data
flow. The solver is a third of the logic and fills the east half above the window
pair. The configuration decoder stands near the pulse RAM, which its 1,344 pulse
staging registers feed. The candidate file and the pick tree stand west of the lanes,
partly behind kernel RAM 0.

An inclusive region for the file and the pick tree between the kernel RAMs was tried
(run 301). The placer keeps every other cell out of a region, so the lanes' own logic
was pushed east and the worst file-to-lane distance grew from 71 um to 88 um. Only
registers can be named in a region, because the other cells of the flat netlist have
no unit in their names, so no region is used.

4.3 Candidate file and lanes
----------------------------

Every read-port register of the candidate file must lie within 60 um (Manhattan,
cell centres) of the lane operand register that it feeds. A read-port register is a
file register whose combinational fan-out reaches the registers of exactly one lane.
The 44 registers of the winner's position and correlation reach both lanes and are
broadcasts, not read ports.

Left alone the placer put such pairs up to 80 um apart (run 301). Before global
placement ``flow/rf_placement.tcl`` gives every net on a combinational path from a
file register to a lane register's D pin, at most ten cells deep, the weight 4
(``RF_NET_WEIGHT``). The results are listed below.

========================= ============ ============ ============== ==============
Placement                 Worst pair   Pairs over   Setup WNS,     HPWL after
                          um           60 um        SS func ps     detailed um
========================= ============ ============ ============== ==============
weight 1, run 301         79.6         7            +23.3          435,783
weight 4, run 301         40.6         0            +36.1          440,357
weight 4, run 304         37.2         0            +30.8          442,160
========================= ============ ============ ============== ==============

5 Pins
======

Each port stands on the edge that the interface document gives it, on a routing
track, bus bits in index order. The port places are listed below.

=============================== ====== ===== ======================================
Ports                           Edge   Layer Place
=============================== ====== ===== ======================================
``s_axis_tdata[15:0]``          west   M4    from 15% of the edge height upwards
``s_axis_tvalid`` to ``rst_n``  west   M4    middle of the edge: tvalid, tuser,
                                             tlast, clk, rst_n from south to north
``s_axis_tdata[31:16]``         west   M4    up to 85% of the edge height
``m_axis_*``                    east   M4    8% to 50% of the edge height, next to
                                             the egress, data bits first
``scan_in[i]``, ``scan_out[i]`` south  M5    0.6 um west and east of the middle of
                                             stripe i, eight equal stripes
``scan_en``                     south  M5    middle of the edge
=============================== ====== ===== ======================================

The 37 west ports stand 2.7 um apart and the 35 east ports 1.7 um apart. The flow's
own pin placement is skipped, since ``FOOTPRINT_TCL`` places every port with the
floorplan.

6 Layers, M7 reservation and power grid
=======================================

6.1 M7 reservation
------------------

The surrounding design routes its neighbour-path buses north to south over the block
on M7, so one third of the M7 tracks is kept free in evenly spaced bands. Each band
is an M7 routing obstruction over the full die height, from the left wire edge of its
first track to the right wire edge of its last, so a wire of the block on the next
track keeps its spacing. The LEF abstract of the block must leave these bands free of
obstruction. The figures are listed below.

============================== =================================================
Figure                         Value
============================== =================================================
M7 tracks                      3,312, pitch 0.064 um, first at x = 0.016 um
band                           24 tracks, 1.504 um wide
period                         72 tracks, 4.608 um
bands                          46; band k covers tracks 72k + 24 to 72k + 47
reserved                       1,104 of 3,312 tracks, 33.3%
============================== =================================================

The first plan had bands of 48 tracks every 144. Run 302 halved both, because the
M9 straps between the bands then fed the rails only every 9.2 um.

6.2 Power grid
--------------

The grid is listed below. Straps offsets count from the core's lower left corner to
the strap's centre.

====== =========== ========= ============ =========== ===============================
Layer  Direction   Width um  Pair         Pitch um    Use
                             spacing um
====== =========== ========= ============ =========== ===============================
M1     horizontal  0.018                  0.54        follow-pin rails
M2     horizontal  0.018                  0.54        follow-pin rails, on M1
M8     horizontal  0.12      0.42         10.8        mesh between M9 straps
M9     vertical    0.64      0.56         4.608       VDD and VSS, block pins
====== =========== ========= ============ =========== ===============================

One M9 pair, VDD to the west, stands in the middle of each gap between two bands (45
pairs), so every via stack passes M7 outside the bands. At every crossing of an M9
strap with a rail of its net a stack of vias joins M2 to M9, landing on M8. The M8
straps run midway between two rails. In trials, straps over a rail, and straps of
0.24 um or wider, stopped pdngen from stacking vias to the rails beside them
(PDN-0179). The vias between M8 and M9 take a cut pitch of 0.114 um, because the
default arrays break the cut spacing rule.

Each macro's M4 supply stripes connect to the M9 pair above it through via stacks at
every crossing (``add_pdn_connect`` M4 to M9 in a macro grid without halo). A macro
grid halo would take the straps over the edge of the abutting macro of a pair away
from it.

The stack's single V5 cut (11.8 ohm) is its largest resistance, because the
platform's M6_M5 via rule allows one cut at minimum M5 width.

6.3 Static drop
---------------

The limit is 2% of the supply per rail at the workload's power, with 1.5 mW a macro.
``scripts/ir_estimate.tcl`` estimates it on a placed DEF with the kit's sheet and cut
resistances, every net toggling 0.2 of the cycles, ideal clocks and each net fed over
its M9 pins. Before the clock tree each clock gate carries its whole clock load, so
the drop is also given without the rows next to clock gates. The figures are listed
below.

=========================== ========= =========== ============ ====================
Grid                        Power mW  99th pct    Worst        Worst away from
                                      mV          mV           clock gates mV
=========================== ========= =========== ============ ====================
pairs every 9.2 um, run 302 68        1.0         17.2 (2.46%) 17.2 (2.46%)
pairs every 4.6 um, run 302 68        0.3         13.1 (1.87%) 8.3 (1.18%)
pairs every 4.6 um, run 304 68        0.3         9.2 (1.32%)  8.3 (1.18%)
=========================== ========= =========== ============ ====================

The worst points away from the clock gates are at the active-set RAM and at the pulse
RAM. The sign-off measures the drop with the workload's own activity after routing,
and a clock tree spreads the clock gates' load.

7 Scan
======

``flow/scan_swap.tcl`` rebuilds every DFFHQNx\ *n* as the SDFHx\ *n* of the same
threshold voltage after the floorplan, because the flow's own scan replacement
crashes on ASAP7. D, CLK and QN keep their nets and SE joins ``scan_en``. A flop
without a scan twin stops the flow. SDFH has QN only, as DFFHQN has, so the data path
keeps its polarity and every chain inverts the shifted data at each flop.

``flow/scan_stitch.tcl`` orders the flops after global placement. The flops are cut
by x into eight stripes of equal count, and each stripe into an even number of
columns about 3 um wide. A chain runs north in its first column and south in the
next, so it starts and ends near its ports on the south edge. ``scan_in[i]`` drives
the first SI, each QN the next SI, and the last QN reaches ``scan_out[i]``. The RTL
ties ``scan_out`` low: the tie cell is removed, and the input of the nearest buffer
on the way to the port is moved onto the chain, or a BUFx2 is added and joined to
VDD and VSS. ``reports/scan_chains.txt`` of the flow lists each chain in order, with
its length and whether ``scan_out`` gives ``scan_in`` inverted. The chains of run 304
hold 1,813 or 1,814 of the 14,508 flops. ``scan_en`` reaches the SE pins unbuffered,
and the flow's repair builds its buffer tree.

``flow/cts_scan_order.tcl``, sourced by the clock-tree hook ``flow/post_cts.tcl``,
stitches the chains again once the tree is built and before hold repair. It pools the
flops by the clock net above their leaf and cuts the pools into the same eight stripes
and chain lengths, each chain running north and back south. Hops within a pool need
almost no hold buffers. The hook rewrites ``reports/scan_chains.txt``, and run 106
gives the cause and the figures.

8 Placement settings
====================

The global placement target density is 0.60 (``PLACE_DENSITY``), against a
utilization of 50.4%. Cells are padded by one site on each side in global placement
and none in detailed placement. Run 304 reached a final overflow of 0.1000, and the
placement density map of ``runs/304_density.png`` stays near the target everywhere,
higher only over the macros, whose area the map counts.

9 Checks
========

Three checks read a placed or routed DEF in OpenROAD's Python. They are listed below.

=========================== =============================================================
Command                     Passes when
=========================== =============================================================
``check_floorplan.py``      utilization 45 to 55%, die 1.47 to 1.53 wide to tall, every
                            instance placed and every supply pin on a net, ports on their
                            edges in index order, macros R0 or MY on the site, row and
                            track grid, no cell in a keep-out, pins facing 30 um of
                            logic, supply vias on each macro's M4 stripes,
                            MAX_ROUTING_LAYER M7 and no signal wire above it, a third of
                            the M7 tracks in bands of equal width and pitch with nothing
                            of the block inside, every flop a scan flop in one of eight
                            chains within one flop of each other, every SE on scan_en
``check_rf_distance.py``    every read-port pair of section 4.3 within 60 um
``check_vt_mix.py``         SLVT at most 25% of the logic cells (a DEF or a netlist)
=========================== =============================================================

``check_floorplan.py DEF --config flow/config.mk`` asks the flow's make for its
settings, or takes them with ``--set NAME=VALUE``, and ``--units`` adds the table of
section 4.1. On a routed DEF, from which the flow's final step has removed every
routing obstruction, it lays the bands out from the settings and says so.

``scripts/layout_checks_selftest.sh DEF`` runs the three checks on the DEF, which
must pass, and on broken copies, each of which must fail. The copies are listed
below, and the script holds the commands that make them.

================ ===================================== ========================
Copy             Breakage                              Check that must fail
================ ===================================== ========================
slvt             every LVT cell made SLVT              ``check_vt_mix.py``
far_register     one read-port register of the file    ``check_rf_distance.py``
                 moved to the south-east corner
macro_turned     window RAM 1 turned from MY to R0     ``check_floorplan.py``
chain_cut        the first SI connection removed       ``check_floorplan.py``
no_bands         M7 obstructions deleted (placed DEF)  ``check_floorplan.py``
wire_in_band     an M7 wire in a band (routed DEF)     ``check_floorplan.py``
wire_on_m8       a signal wire on M8 (routed DEF)      ``check_floorplan.py``
================ ===================================== ========================

``scripts/layout_picture.tcl`` draws the registers of each unit in its own colour with
the macros, ports and M7 bands, and the placement density map.
``scripts/ir_estimate.tcl`` gives the drop figures of section 6.3.

10 Open points
==============

- The drop estimate rests on an assumed activity. The sign-off's ``ir`` check on the
  routed block with the workload is still to run.
- The M7 bands are routing obstructions of the flow. The block's LEF abstract, still
  to be written, must keep them free.
- The worst drop point before the tree is a clock gate; it is not known how much of
  it remains after the clock tree.
- Hold buffers at the macro inputs are inserted after the clock tree; whether five an
  input fit in front of each pin edge is seen only then.
- The die is sized for the netlist of run 304. The spec's estimate of 50,000 cells is
  exceeded by 40%, so a large change of the netlist needs a new size (section 2).

11 Release 1.5
==============

Release 1.5 has a smaller solver and is laid out afresh in an outline of its own
(``r15/floorplan.mk``). Its pins stand on the same edges and in the same order as in
releases 1.0 to 1.4, and the macro plan, the M7 reservation, the supply mesh and the
scan settings are the block's, scaled to the outline. The figures below are from run
1002.

11.1 Die and core
-----------------

The outline is derived as in section 2, from a trial placement of release 1.5's netlist
at 44 periods. The whole number of periods nearest 50% is 43.

============================================= ==============================================
Quantity                                      Value
============================================= ==============================================
cell area at placement, 44-period trial       10,518 um2 (scan flops, taps, repair buffers
                                              and 38 spare islands)
macro area                                    2,148 um2
core area at 50%                              2 x 12,666 = 25,332 um2
core width at 1.5:1, die width                194.9 um, 199.3 um = 43.24 periods
die width, 43 periods of the M7 bands         43 x 4.608 = 198.144 um
core width, whole sites of 0.054 um           3,589 sites = 193.806 um
core height, whole rows of 0.27 um            473 rows = 127.710 um
die height, 2.16 um margin                    132.030 um (198.144 / 132.030 = 1.501)
die area                                      26,161 um2 (at most 28,900)
core area, utilization at placement           24,751 um2, 51.1% (48.7% at 44 periods)
============================================= ==============================================

The core spans (2.160, 2.160) to (195.966, 129.870). ``scripts/check_floorplan.py``
holds the die and core to the release's settings, the die to a whole number of band
periods and the core to whole sites and rows.

11.2 Macros and units
---------------------

The plan distances of section 3.1 are kept, and count from the core's edges as before
(``WINDOW_PAIR_WEST``, ``WINDOW_PAIR_EAST``, ``LANES_WEST``, ``LANES_EAST`` and
``PULSE_RAM_GAP`` in the release's settings, whose defaults are the block's). No M9
strap stands within 0.3 um of a macro's edge (``M9_STRAP_EDGE_CLEAR``): a VDD strap
across the pulse RAM's pin edge, and one 0.1 um inside window RAM 2's, put via stacks
beside the M5 obstruction over the pin column, with 8 and then 41 M5 spacing faults.
The places are listed below.

======================= ================= ======= =========== ===============
Macro                   Lower left (um)   Orient  Pins face   Logic in front
======================= ================= ======= =========== ===============
window RAM 0            35.208, 2.160     R0      west        33.0 um
window RAM 1            43.632, 2.160     MY      east        89.6 um
window RAM 2            141.588, 2.160    R0      west        89.6 um
window RAM 3            150.012, 2.160    MY      east        37.6 um
kernel RAM, lane 0      34.344, 86.400    MY      east        84.1 um
kernel RAM, lane 1      126.792, 86.400   R0      west        84.1 um
active-set RAM          187.596, 101.520  R0      west        52.4 um
pulse RAM               89.424, 41.040    MY      east        91.9 um
======================= ================= ======= =========== ===============

The solver's registers lie in the east, from x 138 to 187 um, beside the active-set
RAM's pins, with 2,199 of its cells within 30 um of them. The candidate file's
registers lie within 32.1 um of the lanes' registers.

11.3 Bands, grid and scan
-------------------------

The M7 reservation is 43 bands of 24 tracks every 72 (1,032 of 3,096 tracks, a
third), with 42 pairs of M9 straps between them. The eight chains hold 1,598 or 1,599
flops each. The spare islands of section 4 are kept: 38 islands of 24 cells, 912 cells
in all (1.4% of the cells), every cell within 26.8 um of a spare of every kind.

11.4 Loader clock leaves
------------------------

In releases 1.3 and 1.4, 350 hold buffers sat between the ingress and the loader. On
release 1.5's layout without a change, 217 loader registers take their data from one
ingress register each, mostly the candidate list's positions behind the ingress's
clock gate. The loader's leaves were later than those registers by only 6.1 ps at the
fast corner, but their clock paths part at the tree's second level, so the timing
derates of the two branches added about 23 ps to the 29 ps that the hold report
showed. ``flow/cts_unit_leaves.tcl`` (``CTS_UNIT_LEAVES = u_ingress:u_loader``) hangs
each later loader register, in groups of at most 16, on a new leaf driven from the net
above the ingress's clock gate, no later than its launch register. It moved 210
registers onto 24 leaves, and the hold buffers between the two units fell from 266 to
0 (run 1002).

12 Release 1.7
==============

Release 1.7 keeps release 1.6's floorplan whole: outline, pins, M7 bands, macro places,
supply grid, spare islands and scan settings (``r16/floorplan.mk``), so its abstract
drops into release 1.6's place at the top. What changes is the clock tree of section
12.9 of the specification. The figures below are from the development build of run
1202.

12.1 Clock tree
---------------

The gates hang on the clock pin's tree as in release 1.6, and the loader's window gate is
split into 14 ICGx4 leaf copies, which the unit leaf step moved above the ingress's gate.
The tree and the hold buffers compare with earlier releases as listed below (hold
buffers at FF in func on the routed block).

================================== =========== =========== =========== ===========
Figure                             Release 1.2 Release 1.5 Release 1.6 Release 1.7
================================== =========== =========== =========== ===========
clock                              983.04 MHz  860.16 MHz  860.16 MHz  983.04 MHz
hold buffers, ports                206         170         158         454
hold buffers, memory inputs        49          29          30          122
hold buffers, scan stitch          187         126         170         229
hold buffers, within a unit        262         215         1,201       1,076
hold buffers, across units         332         21          222         161
hold buffers, total                1,036       561         1,781       2,042
of these, ingress to loader        -           0           88          148
power of the hold buffers          -           0.34 mW     0.83 mW     0.77 mW
register clock skew (sign-off)     30.2 ps     31.5 ps     48.9 ps     89.9 ps
clock group, workload, whole run   -           5.10 mW     2.75 mW     3.06 mW
================================== =========== =========== =========== ===========

Against release 1.6's flow at the grade (run 1201, trial A: 2,288 buffers, 917 of them
from the ingress to the loader), the split window gate took the ingress-to-loader class
to 148, and the hold buffers' power from 1.31 to 0.77 mW. The buffers within a unit stay
where release 1.6 left them, because successive stages still hang behind gates whose
branches part high in the tree; the roots that were to cure this cost more power than
the budget allowed (section 12.9). The port class grew from 178 (trial A) to 454. The
sign-off's register skew of 89.9 ps, against 48.9 ps in release 1.6, was not analysed;
the port skew is 27.0 ps against its limit of 50.9 ps (run 1202, ``clocks``).
