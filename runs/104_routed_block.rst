==========================================
Run 104: Routed Block, Timing and Hand-off
==========================================

1 Cause
=======

``make final NUM_CORES=8`` was run once from the project's root at commit
838a35b, in the default build folder, to give sign-off its files. It reused the
synthesized netlist in ``build/synth`` and built everything after it: floorplan,
placement, tree, routing, filler, final database, GDS and the routed timing
reports. The whole run took 3 min 42 s.

2 Files
=======

The hand-off files are listed below, all written by ``make final``.

==================================================== ======================================
File                                                 Content
==================================================== ======================================
``build/final/penkridge_cfr.def``                    routed block with filler
``build/final/penkridge_cfr.gds``                    merged GDS, memories left empty
``build/final/penkridge_cfr.v``                      final netlist with scan, no filler
``build/final/penkridge_cfr.spef``                   parasitics of the flow's extraction
``build/final/timing/penkridge_cfr.MODE.CORNER.rpt`` routed timing, six sessions
``build/synth/penkridge_cfr.v``                      synthesized netlist (unchanged)
==================================================== ======================================

The memories have no layout, and the GDS merge leaves them empty
(``GDS_ALLOW_EMPTY = fake.*``)::

    [INFO] GDS_ALLOW_EMPTY=fake.*
    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.

3 Timing
========

Each mode and corner was timed in a session of its own on the extracted
parasitics, with the committed constraints read after the tree. The figures
below are the flow's first report lines (``summary.txt``). Port is the largest
distance of a register on a port path from the mean arrival, and slew the
largest at a register clock pin.

====== ======== ========== ========= ========= ========= ======== ========
Mode   Corner   Setup ps   Hold ps   Mean ps   Skew ps   Port ps  Slew ps
====== ======== ========== ========= ========= ========= ======== ========
func   slow     +47.1      +23.4     252.1     19.6      8.4      32.6
func   fast     +498.5     +8.0      153.9     13.3      6.0      21.1
func   typical  +371.7     +14.4     189.3     13.5      5.7      24.3
shift  slow     +2508.2    +23.4     252.1     19.6      8.4      32.6
shift  fast     +2608.9    +8.3      153.9     13.3      6.0      21.1
shift  typical  +2575.2    +14.4     189.3     13.5      5.7      24.3
====== ======== ========== ========= ========= ========= ======== ========

The worst setup path at the slow corner is the pulse adder's product of
amplitude and tap, 29 cells of full adders and majority gates::

    Startpoint: u_pulse_adder.amplitude_q_2[3]$_DFF_P_
    Endpoint: u_pulse_adder.product_qi_low_3[24]$_DFF_P_
    ...
                                  47.1   slack (MET)

The worst hold path at the fast corner ends at ``u_ingress.magnitude[1]`` (+8.0
ps). The memory data inputs, with 50 ps of library hold, have at least +13.4 ps
at the fast corner (``u_solver.u_active_ram.u_macro/wdata_in[45]``, behind two
hold buffers). The 13 memory clock pins lie between -8.0 and +4.8 ps of the
registers' mean arrival at the slow corner. ``scan_en`` is spread by a tree of
744 buffers and inverters, with a fanout of 64 at most.

4 Sign-off
==========

Four checks of sign-off were run on these files with a copy of the sign-off
configuration that names them (``--only slack,clocks,electrical,routing``, 31
minutes). Its figures are listed below against the flow's.

=============================== =============== ===============
Figure                          Flow            Sign-off
=============================== =============== ===============
setup, func, slow               +47.1 ps        +56.3 ps
hold, func, fast                +8.0 ps         +7.5 ps
clock skew                      19.6 ps         19.4 ps
port skew                       8.4 ps          8.4 ps
clock slew, typical             24.3 ps         23.5 ps
wire length                     not read        550,382 um
=============================== =============== ===============

All four passed::

    PASS  electrical   13 of 13 items passed, 1142 s
    PASS  slack        36 of 36 items passed, 1143 s
    PASS  routing      6 of 6 items passed, 1298 s
    PASS  clocks       10 of 10 items passed, 1877 s

``make equivalence-final`` proved the final netlist equal to the RTL in 52 s, with
``scan_en`` held at 0, the scan outputs taken off both sides and the memories
compared at their pins (the equivalence checker's verdict line stands in the log
excerpts of the tools README).

A whole sign-off of the same files with the project's configuration passed
every check but two. ``drc`` failed on one rule alone, in the power grid's via
arrays, and ``record`` has no row yet in ``runs/signoff.csv``::

    rule/V6.S.1-2-3  fail  37339 of 'Min. spacing between V6 : 45nm' at (151.35, 89.37) ...;
                           stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

The grid's stacks from the M2 rails to M9 use V6 arrays of nine cuts 34 nm
apart. Run 105 tries a wider cut pitch.

5 Pictures
==========

``runs/104_routed_block.png`` shows the routed block without supply nets, and
``runs/104_m7_wires.png`` the M7 wires alone, which leave the reserved bands
empty. Both were drawn by ``flow/finish_picture.tcl`` from the final DEF.

6 Hold margin
=============

A repair margin of 15 ps in place of 10 was tried from the same placement. It
added 2,008 hold buffers (7,572 against 5,564) and 16 tracks of overflow at
global routing, and raised the extracted hold at the fast corner from +8.0 to
+8.4 ps only, so the margin stays at 10 ps.

7 Not checked
=============

The DRC and LVS decks, the power and drop checks and the equivalence check of
sign-off were not run in this task, only read from the whole run above. Hold at the fast corner keeps 7.5 ps at sign-off against
a repair margin of 10 ps. The flow's static drop (7.2 mV on VDD, 10.3 mV on VSS)
is fed over every strap, not from the top's bumps, and is not the sign-off
figure. Global routing still ends over its adjusted capacity (run 102).
