=====================================
Penkridge-CFR Integration Notes
=====================================

1 Block
=======

Penkridge-CFR is delivered as one hardened flat block, ``penkridge_cfr``, for the 16
transmit paths of the front-end ASIC. Each instance sits between the upconverter and
predistortion of its path. All instances are identical and take no parameter at the top.

2 Views
=======

The hand-off views are built by ``make handoff`` from the routed block of release 1.1
into ``build/eco1/handoff``, and section 7 lists them with their content.
``make handoff RELEASE=1.5`` builds those of release 1.5 into ``build/r15/handoff``,
``RELEASE=1.4`` and ``RELEASE=1.3`` those of releases 1.4 and 1.3 into
``build/r14/handoff`` and ``build/r13/handoff``, ``make handoff RELEASE=1.2`` those of
the 983.04 MHz grade into ``build/g983/handoff``, and ``make handoff RELEASE=1.0`` those
of release 1.0 into ``build/handoff``. Section 9 names the releases. The constraints of both modes are kept
in ``constraints/``, and the grade's in ``constraints/penkridge_cfr_983/``.

3 Pins
======

Pins stand on the edges and layers that Penkridge-CFR Interface, section 1, fixes, in the
order of their bits. The table is generated from the LEF abstract by
``scripts/pin_table.py`` (``make pin-table``), and ``make handoff`` fails when it differs
from the abstract of the build.

.. include:: pin_table.rst

Release 1.5's abstract is smaller, and its pins stand on the same edges and layers in
the same order at the places listed below (``make r15-pin-table``, and ``make handoff
RELEASE=1.5`` fails when they differ).

.. include:: pin_table_15.rst

4 Routing over the block
========================

The block routes its signals on M1 to M7. One third of the M7 tracks are left free as
evenly spaced north-to-south bands for the neighbor-path buses that the top routes
across the block. The LEF abstract has no M7 obstruction in those bands. M8 and M9 carry
the block's power grid, and the top connects to its M9 straps.

5 Clock, reset and timing
=========================

The block has one clock, ``clk``, at 860.16 MHz in mission mode (983.04 MHz in
release 1.2, section 6.2) and 200 MHz in scan shift. Release 1.3 supersedes release 1.1
at 860.16 MHz (section 6.3). Port budgets are counted from the mean clock arrival at the block's registers.
Inputs may arrive up to 523 ps after the clock edge and outputs are needed 465 ps
before the next edge. The top must drive each input from a cell no stronger than
BUFx2_ASAP7_75t_L and load each output with at most 10 fF, as the block's timing
assumes.

5.1 Clock insertion delay
-------------------------

The block's own clock tree runs from the ``clk`` pin to 14,508 registers and the 13
memory clock pins. The mean arrival at the registers, which is the reference of the
port budgets, is listed below for each corner and release, from the sign-off runs 501,
605, 703 and 803.

======== ============ ============ ============ ============
Corner   Release 1.0  Release 1.1  Release 1.2  Release 1.3
======== ============ ============ ============ ============
slow     280.3 ps     283.7 ps     283.0 ps     280.8 ps
typical  210.2 ps     213.1 ps     211.7 ps     209.7 ps
fast     171.2 ps     173.8 ps     171.6 ps     169.7 ps
======== ============ ============ ============ ============

In release 1.1 the registers' arrivals spread by 35.3 ps at the slow corner, the
registers on port paths lie within 14.2 ps of the mean, and the clock slew at the
register pins is 23.5 ps at the typical corner (run 605). In release 1.2 these are
29.7 ps, 11.6 ps and 23.6 ps (run 703), and in release 1.3 32.3 ps, 11.1 ps and
23.0 ps (run 803). The top must clock the block early by the mean
arrival of each corner, so that the block's registers see the edge when the top's own
registers do. The timing views give the clock tree path from its minimum to its maximum
(section 7.2), and the top's tree builder balances against it. The memory clock pins are
clocked ahead of the registers that exchange data with them, by about 50 ps in release
1.0 (run 106), by 10 to 44 ps at the fast corner behind the gates of release 1.1
(section 6.1), by 22 to 54 ps at the slow corner in release 1.2 (run 702), and by 31 to 57 ps at the
placement estimate in release 1.3 (run 803). This is internal to the block and asks nothing of the top.

5.2 Reset and first packet
--------------------------

``rst_n`` is synchronous and must be held low for at least 4 cycles. Output beats due in
the first cycle in which ``rst_n`` is sampled low and in the three cycles after it are
still sent, and none later (Penkridge-CFR Interface, section 2.3). The block accepts a stream
beat in the first cycle in which ``rst_n`` is high. The first configuration packet after
reset is dropped up to its last beat, so the upstream sends a one-beat packet first.

5.3 Scan
--------

The block holds eight scan chains between ``scan_in[i]`` and ``scan_out[i]``, four of
1,814 and four of 1,813 flops in releases 1.0 to 1.4, and seven of 1,599 and one of
1,598 in release 1.5 (section 7.4). They shift at 200 MHz while ``scan_en`` is
high, under the ``shift`` constraints. The chains are stitched again after the clock
tree in the order of its leaves, so that neighbours in a chain mostly share a leaf
(run 106).

6 Power
=======

The block has one supply, VDD, and one ground, VSS, at 0.7 V. Both are pins on 45 pairs
of M9 straps, one pair in the middle of each gap between two M7 bands, with M8 straps
between them (Penkridge-CFR Floorplan, section 6.2). The top connects its grid or bumps
to the M9 straps. The static drop limit of 2% per rail is the block's share, and the
top's own drop comes on top of it.

The figures of the sign-off runs of the releases are listed below (runs 501, 605, 703
and 803). They are estimates: the drop is computed with ideal supplies at the M9 pins, and
the memories' power and drop rest on their typical-only views. The memories take 43.2 mW
of the 62.4 mW of release 1.0, 20.6 mW of the 39.6 mW of release 1.1 and 21.6 mW of the
43.3 mW of release 1.2 and 20.6 mW of the 39.7 mW of release 1.3, each with 1.5 mW a
memory stated on top of its view. Release 1.2 runs the same workload in the same cycles
at 983.04 MHz.

=============================== ================ ================ ================ ================ ================ ================ ================ ================
Figure                          1.0, one         1.0, 16          1.1, one         1.1, 16          1.2, one         1.2, 16          1.3, one         1.3, 16
=============================== ================ ================ ================ ================ ================ ================ ================ ================
power on the workload, typical  62.4 mW          998 mW           39.6 mW          634 mW           43.3 mW          693 mW           39.7 mW          635 mW
of which leakage                1.14 mW          18.3 mW          1.14 mW          18.3 mW          1.16 mW          18.5 mW          1.15 mW          18.4 mW
static drop, worst rail         8.48 mV (1.21%)  not computed     6.87 mV (0.98%)  not computed     7.34 mV (1.05%)  not computed     6.87 mV (0.98%)  not computed
=============================== ================ ================ ================ ================ ================ ================ ================ ================

6.1 Gated memory clocks
-----------------------

In release 1.1 each of the 13 memory clock pins is driven through a clock gate that is
open only in the cycles in which that port reads or writes, as the port's own enable
gives (``ren_in``, ``wen_in``, or ``ce_in`` of a one-port memory). The gate's test enable
is ``scan_en``, so every memory is clocked in every cycle of scan shift. The memories
keep their own enables, and the block's function and its pins are those of release 1.0.
On the workload the ports are accessed in 1.5% (active set) to 67.6% (pulse RAM) of the
cycles, 24.8% on average (run 601).

The gates were put in as an ECO on the routed 1.0 database, with every 1.0 cell in its
place (run 603). Each gate stands ahead of its memory's leaf buffer of the clock tree
and takes its clock from that leaf's tree net or, for three pins, from one level up.
The top sees no difference at the block's pins beyond the timing of section 7.2.

Nearly all of the saving of 22.8 mW an instance, 364 mW for 16, is the memories' clock
pin energy. The kit's memory views charge it at every edge whatever the enables, so a
gate removes it in every idle cycle. A memory whose energy follows its enables spends
little on an idle edge, and the gates would save correspondingly less in front of it
(run 604). The power of release 1.1 is therefore an estimate twice over: from
typical-only views, and from views that charge every clock edge.

6.2 Speed grade
---------------

Release 1.2 is release 1.1 at 983.04 MHz (1,017.3 ps). Its RTL, testbench, function,
cycle counts, memory clock gates, pins and scan chains are those of release 1.1, and it
was synthesized, placed and routed anew for the faster clock in the same outline, with
the same pins in the same places and order, the same M7 bands and the same power grid
(runs 701 to 703). Its LEF abstract is identical to release 1.1's, line for line.

At the top, release 1.2 differs from release 1.1 only in its clock and its timing
views. The top clocks the block at 983.04 MHz and reads the grade's Liberty views, SPEF,
SDC, netlist and GDS (section 7.2). The port budgets stay 523 ps for inputs and 465 ps
for outputs, counted from the mean clock arrival of section 5.1, so the neighbours'
paths keep the time that they have with release 1.1. The block's power rises to
43.3 mW an instance on the workload (section 6), within the same 50 mW budget.

6.3 Release 1.3
---------------

Release 1.3 is release 1.1's function laid out afresh at 860.16 MHz by the grade's flow,
and it supersedes release 1.1 at that clock. Its RTL, testbench, cycle counts, memory
clock gates and scan chains are release 1.1's, and it stands in release 1.1's outline
with the same pins in the same places and order, the same M7 bands and the same power
grid (runs 801 and 803). Its LEF abstract is identical to release 1.1's, line for line.
The memory clock gates were in the layout from the start, so the tree was built with
them rather than around them by an ECO.

At the top, release 1.3 differs from release 1.1 in its timing views, SPEF, netlist and
GDS (section 7.2), and in the list of spare cells that comes with them (section 7.6).
The clock, the port budgets and the reference of section 5.1 are release 1.1's. The
block's power is 39.7 mW an instance on the workload (section 6), of which the spare
cells leak 1.2 uW.

6.4 Release 1.4
---------------

Release 1.4 is release 1.3 with a symmetric output range: a sample part that would leave
as -32768 leaves as -32767, and status words leave unchanged (specification, section
3.3). It was made on release 1.3's routed database in the metal and via layers alone,
from 29 of its spare cells, and it supersedes release 1.3 at 860.16 MHz (run 901).
Release 1.2 keeps the full-range output. The cells and their places, the pins, the
outline, the M7 bands, the power grid and the scan chains are release 1.3's. Of the
masks, M2, M3, V1 and V2 change and every other stays as it was (section 7.6).

At the top, release 1.4 differs from release 1.3 in the output range, in its netlist,
where 29 spare cells are joined to the port registers of ``m_axis_tdata[0]`` and
``m_axis_tdata[16]`` by 64 rerouted nets, and in its SPEF, timing views and GDS
(section 7.2). Its LEF abstract is identical to release 1.3's. The clock, the port
budgets and the reference of section 5.1 are release 1.3's, and its power on the
workload is 39.7 mW an instance.

6.5 Release 1.5
---------------

Release 1.5 is release 1.4's function with a smaller solver, laid out afresh in a
smaller outline at 860.16 MHz. Its function, status words, port budgets, cycle counts
and power budget are release 1.4's, and its status fields that count cycles stay within
the same bounds (Penkridge-CFR Interface, section 3). It is the block for a new top at
860.16 MHz, and release 1.4 stays for a top built on the old footprint.

At the top, release 1.5 differs from release 1.4 in the items below.

================== ================================= =================================
Item               Release 1.4                       Release 1.5
================== ================================= =================================
outline            211.968 x 141.210 um, 46 periods  198.144 x 132.030 um, 43 periods
                   of the M7 bands                   of the M7 bands
pins               their places in the pin table of  the same edges, layers and order,
                   section 3                         at the places of the pin table
                                                     ``pin_table_15.rst``
M7 bands           46                                43, at the same period from the
                                                     west edge
M9 straps          45 pairs                          42 pairs
LEF, Liberty,      release 1.4's                     release 1.5's (section 7.2)
SPEF, netlist, GDS
spare cells        936, 29 used                      912, none used
================== ================================= =================================

The clock, the port budgets and the reference of section 5.1 are release 1.4's. A top
that takes release 1.5 must place the new abstract and route to its pin places, and its
buses over the block find the bands at the same offsets from the block's west edge.

6.6 Release 1.6
---------------

Release 1.6 is release 1.5 with its register banks clock gated, laid out afresh in
release 1.5's outline, pins, M7 bands and macro places. Its function, status words and
every output beat are release 1.5's, bit for bit and cycle for cycle, and it takes
release 1.5's place at the top with no change there. Its LEF abstract is release 1.5's
byte for byte, and release 1.5's fixture top of 43 bands reads its views without an edit
(run 1103).

At the top, release 1.6 differs from release 1.5 in the items below.

================== ================================= =================================
Item               Release 1.5                       Release 1.6
================== ================================= =================================
power on the       39.71 mW (sign-off), 40.90 mW     30.74 mW (sign-off), 31.98 mW
workload           over the steady part              over the steady part
clock tree path    158.8 to 272.1 ps slow,           176.4 to 311.2 ps slow,
                   96.6 to 167.5 ps fast             107.2 to 197.4 ps fast
clock to output    296.6 to 404.5 ps slow            323.1 to 456.9 ps slow
largest hold at    184.6 ps slow, 116.0 ps fast      220.1 ps slow, 140.5 ps fast
an input                                             (``s_axis_tdata[31]``)
scan chains        seven of 1,599, one of 1,598      eight of 1,600, as shifted in
Liberty, SPEF,     release 1.5's                     release 1.6's (section 7.2)
netlist, GDS
================== ================================= =================================

The outline, pins, bands, grid, spare cells (912) and the port budgets stay. The clock
reaches release 1.6's registers about 20 to 40 ps later than release 1.5's, because the
new gates stand in the tree. A top balanced for release 1.5 gets the latency of the new
views from the read-in (section 8), which passes with it at both corners. The drop is
0.86% of the supply as before, at 8.97 mW less current.

6.7 Release 1.7
---------------

Release 1.7 is release 1.6's RTL laid out afresh at 983.04 MHz in release 1.6's outline,
pins, M7 bands, macro places, grid and spares. Its function, status words, cycle counts
and every output beat are release 1.6's, and its port budgets stay 523 ps in and 465 ps
out, so the top's paths to the neighbours keep their time while the cycle is 145 ps
shorter. Its LEF abstract is release 1.6's byte for byte, and release 1.5's fixture top
of 43 bands reads its views at 983.04 MHz without an edit (run 1202).

At the top, release 1.7 differs from release 1.6 in the items below.

================== ================================= =================================
Item               Release 1.6                       Release 1.7
================== ================================= =================================
clock              860.16 MHz (1,162.6 ps)           983.04 MHz (1,017.3 ps)
power on the       30.74 mW (sign-off), 31.98 mW     33.21 mW (sign-off), 34.64 mW
workload           over the steady part              over the steady part
clock tree path    176.4 to 311.2 ps slow,           173.2 to 335.9 ps slow,
                   107.2 to 197.4 ps fast            105.8 to 213.8 ps fast
static drop        0.86%                             0.92%
Liberty, SPEF,     release 1.6's                     release 1.7's (section 7.2)
netlist, GDS
================== ================================= =================================

The outline, pins, bands, grid, spare cells (912) and scan chains (eight of 1,600) stay.
The clock tree paths are those that the read-in found in the views (section 8). A top
that drops release 1.7 into release 1.6's place must itself close at 983.04 MHz, and
reads the new latencies from the views.

7 Hand-off views
================

The views of a routed block are written by ``make handoff`` into the ``handoff`` folder
of its build, from the final DEF, netlist and GDS that its routing stage leaves in the
``final`` folder beside it: ``build/r15/`` for release 1.5, ``build/r14/`` for release 1.4, ``build/r13/`` for release
1.3, ``build/eco1/`` for release 1.1, ``build/g983/`` for release 1.2 and ``build/`` for
release 1.0 (section 2). Every file is named after the block, and the files are listed
below.

============================ ===================== ==============================================
File                         View                  Written from
============================ ===================== ==============================================
``penkridge_cfr.gds``        layout                copy of the routing stage's GDS
``penkridge_cfr.lef``        LEF abstract          routed layout
``penkridge_cfr.v``          netlist               copy of the final netlist, with scan
``penkridge_cfr.slow.lib``   Liberty, slow corner  routed layout and ``slow.spef``, slow
                                                   libraries alone
``penkridge_cfr.fast.lib``   Liberty, fast corner  routed layout and ``fast.spef``, fast
                                                   libraries alone
``penkridge_cfr.slow.spef``  parasitics            extraction in the slow session
``penkridge_cfr.fast.spef``  parasitics            extraction in the fast session
``penkridge_cfr.func.sdc``   constraints, func     the release's constraints on the routed layout
``penkridge_cfr.shift.sdc``  constraints, shift    the release's constraints on the routed layout
``penkridge_cfr.spares.csv`` spare cells           final DEF, releases 1.3, 1.4 and 1.5, with
                                                   the spares that release 1.4 uses
                                                   (section 7.6)
``penkridge_cfr.masks.txt``  changed masks         release 1.4's GDS against release 1.3's
============================ ===================== ==============================================

The memory macros are instances of the kit's fake memories, which have no layout of
their own, so the GDS holds them as empty cells.

7.1 LEF abstract
----------------

The abstract has the size of the die. Signal pins stand as section 3 lists them, and VDD
and VSS are pins on their M8 and M9 straps.
Every layer from M1 to M9 is obstructed over the whole die, except M7, which is
obstructed only in strips between the reserved bands. Each strip stops 0.072 um short
of its bands, the spacing of wide M7 metal, so that a wire of the top on the outer
track of a band keeps the spacing rule against the strip. The block's own M7 wires lie
under the strips.

The bands of the abstract are listed below. Band ``n`` (``n`` from 0) starts at the
first band's edge plus ``n`` pitches.

================================== =================================== ===================================
Figure                             Releases 1.0 to 1.4                 Release 1.5
================================== =================================== ===================================
bands                              46, north to south over the die     43, north to south over the die
width                              1.504 um, 24 tracks of 64 nm pitch  the same
pitch                              4.608 um, 72 tracks                 the same
first band                         x from 1.536 to 3.040 um            the same
free M7 tracks                     1,104 of 3,312 (one third)          1,032 of 3,096 (one third)
================================== =================================== ===================================

7.2 Timing views
----------------

The block is one cell, ``penkridge_cfr``, in a library of its own for each corner
(``penkridge_cfr_slow`` and ``penkridge_cfr_fast``), in ps and fF. Each view is written
in a session that has loaded its own corner's libraries alone, because with both
loaded the fast view takes the slow clock-to-output delays and hides hold misses at the
top. The corners are listed below.

======== ============================ ========= ============= ======================
Corner   Cell libraries               Voltage   Temperature   Memories
======== ============================ ========= ============= ======================
slow     ASAP7 SS, LVT and SLVT       0.63 V    100 C         typical view
fast     ASAP7 FF, LVT and SLVT       0.77 V    0 C           typical view
======== ============================ ========= ============= ======================

The views are written from the ``func`` constraints with ``scan_en`` left free, so that
they hold the arcs of ``scan_en``, ``scan_in`` and ``scan_out`` as well as the
functional ones. The ``set_driving_cell`` lines are left out, because the model would
otherwise count the driver of ``clk`` into every arc. The block's derates stay in the
arcs (5% on cells and wires, 10% on the memories' delays), so the top must not derate
the block's cell again. The place-and-route tool writes the model's clock-to-output and
clock tree arcs without the session's derates, so each corner's session reads an early
copy of every library for min timing and a late copy for max timing, with the cell
delays scaled by those factors. The wire derate goes in the same way, through an early
and a late copy of the extracted parasitics with every resistance scaled by 0.95 and
1.05. This scales each wire's delay as the net derate does and leaves the loads of the
drivers as they are. The session's derates are then set to 1.0, and the delivered SPEF
files keep the extracted values. A net derate set in the session alone changed only the
setup, hold, pulse width and period tables of the model (run 602). The clock's source
latency is zero, and the delay of the block's own clock tree is given as the minimum and
maximum clock tree path of ``clk``, which the top's tree builder balances.

The wire derate moved the arcs of release 1.0's views by the amounts listed below,
against views written with the session's net derate alone (run 802). Clock-to-output
delays are read at zero input slew and a 10 fF load. For 20 of the 43 outputs, whose
own capacitance is 10.2 to 16.8 fF, the tables start above that load, and their figures
lie on the line of the first two load points. The clock tree path is read at zero slew,
as the larger change of rise and fall. The setup and hold checks moved by at most
0.5 ps, the difference between the scaled resistances and the net derate (run 602).

======== ====================== ====================== ====================== ======================
Corner   Clock to output, early Clock to output, late  Clock tree path, min   Clock tree path, max
======== ====================== ====================== ====================== ======================
slow     -2.42 to -1.68 ps      +1.86 to +2.76 ps      -2.04 ps               +2.66 ps
fast     -2.45 to -1.65 ps      +1.88 to +2.78 ps      -2.04 ps               +3.37 ps
======== ====================== ====================== ====================== ======================

The main figures of the views of release 1.1, as run 605 wrote them, and of release
1.2, as run 703 wrote them, are listed below. Each is read at the first point of its
table: clock-to-output delays at zero input slew and the smallest load of the table,
which is the pin's own capacitance in the view (0.2 to 16.8 fF) with no load of the
top, checks and the clock tree path at zero slew. Every figure of every release is read
by ``scripts/view_figures.py``, which takes the members of a bus with the other pins
(run 901). Its first form left the buses out and read the largest hold of releases 1.1
and 1.2 at ``scan_en``, 9 to 17 ps below the figures listed.

================================== ======================== ======================== ======================== ========================
Figure                             1.1, slow                1.1, fast                1.2, slow                1.2, fast
================================== ======================== ======================== ======================== ========================
clock tree path, min to max        174.9 to 304.2 ps        111.4 to 196.6 ps        198.0 to 316.1 ps        121.5 to 191.9 ps
clock to output, early to late     312.0 to 479.2 ps        185.6 to 281.2 ps        332.9 to 513.5 ps        195.6 to 287.9 ps
largest setup at an input          186.5 ps (``scan_en``)   101.6 ps (``scan_en``)   132.4 ps (``scan_en``)   59.9 ps (``scan_en``)
largest hold at an input           192.5 ps                 125.5 ps                 197.9 ps                 131.2 ps
                                   (``scan_in[7]``)         (``scan_in[3]``)         (``s_axis_tdata[31]``)   (``s_axis_tdata[31]``)
================================== ======================== ======================== ======================== ========================

The shortest clock tree paths end at the memory clock pins, which are clocked ahead of
the registers (section 5.1), first at the three whose gates take their clock from one
level up the tree (section 6.1).

The views of release 1.3, as run 803 wrote them, and of release 1.4, as run 901 wrote
them, give the figures below.

================================== ============================= =============================
Figure                             1.3 and 1.4, slow             1.3 and 1.4, fast
================================== ============================= =============================
clock tree path, min to max        186.8 to 316.1 ps             111.0 to 193.1 ps
clock to output, early to late     319.1 to 512.2 ps             186.5 to 287.5 ps
largest setup at an input          210.3 ps (``scan_en``)        114.4 ps (``scan_en``)
largest hold at an input           200.6 ps (``s_axis_tuser``)   129.3 ps (``s_axis_tuser``)
================================== ============================= =============================

Release 1.4's fix lies behind the port registers of ``m_axis_tdata``, so its views give
the same figures as release 1.3's to 0.1 ps, and its read-in at the fixture top passes
with the worst difference at -1.0 ps (slow) and -0.7 ps (fast), as release 1.3's (run 901).

The views of release 1.5, as run 1004 wrote them, give the figures below. Its clock
tree is shorter than release 1.4's, in a smaller outline, and its outputs leave
earlier.

================================== ============================= =============================
Figure                             1.5, slow                     1.5, fast
================================== ============================= =============================
clock tree path, min to max        158.8 to 272.1 ps             96.6 to 167.5 ps
clock to output, early to late     296.6 to 404.5 ps             173.5 to 226.6 ps
largest setup at an input          197.2 ps (``scan_en``)        123.6 ps (``scan_en``)
largest hold at an input           184.6 ps (``scan_in[4]``)     116.0 ps (``s_axis_tdata[31]``)
================================== ============================= =============================

Release 1.5's read-in at the 43-band fixture top passes with the worst difference at
-1.9 ps (slow) and -1.4 ps (fast), both at ``s_axis_tdata[30]`` setup, against the
5.0 ps tolerance, and its clock tree path at the top lies within 0.4 ps of the block's
own at both ends (run 1004).

The views of release 1.6, as runs 1103 and 1104 wrote them (the same files), give the
figures below. Its clock gates lengthen the tree, so its outputs leave later and its
inputs need more hold.

================================== ============================= =============================
Figure                             1.6, slow                     1.6, fast
================================== ============================= =============================
clock tree path, min to max        176.4 to 311.2 ps             107.2 to 197.4 ps
clock to output, early to late     323.1 to 456.9 ps             193.9 to 264.7 ps
largest setup at an input          174.6 ps (``scan_en``)        88.7 ps (``scan_en``)
largest hold at an input           220.1 ps                      140.5 ps
                                   (``s_axis_tdata[31]``)        (``s_axis_tdata[31]``)
================================== ============================= =============================

Release 1.6's read-in at the same fixture top passes with the worst difference at
-2.0 ps (slow, ``s_axis_tlast`` setup) and +2.2 ps (fast, ``s_axis_tlast`` hold), and
its clock tree path at the top lies within 0.7 ps of the block's own (run 1103).

The views of release 1.7 are written in the same way from its ``func`` constraints at
1,017.3 ps. Its read-in at the same fixture top at 983.04 MHz passes with the worst
difference at -1.8 ps (slow) and -1.7 ps (fast), both at ``s_axis_tdata[31]`` setup,
and its clock tree path at the top lies within 0.9 ps of the block's own, 173.2 to
335.9 ps slow and 105.8 to 213.8 ps fast (run 1202). The other figures of the table
above were not read from release 1.7's views.

The hold values at the inputs are large because the clock reaches the registers only
after the block's tree. A top that clocks the block early by the tree's delay, so that
the mean arrival at the block's registers meets its own, sees the port budgets of
section 5.

The Liberty ``area`` is the area of the block's cells. The footprint is the size of the
LEF abstract.

7.3 Parasitics and constraints
------------------------------

The kit's extraction rules hold one process corner, so the two SPEF files hold the
same parasitics, up to the rounding of the last digit. The extraction takes the
platform's layer and via resistances, as the routed timing's does, and the SPEF files
equal the routed timing's net for net. Their units are ns, pF and ohm,
and their names are those of the netlist.

Each mode's SDC is the block's constraint files read on the routed layout with a
propagated clock and written again as one file, in ps and fF. It holds the clock, its
uncertainty, the case analysis on ``scan_en``, drivers, loads, derates and port
delays. The port delays refer to the clock pin of the register nearest the mean clock
arrival (``-reference_pin``), as the sign-off procedure picks it, so the files fit this
layout only.

7.4 Scan chains
---------------

The netlist holds eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which shift
while ``scan_en`` is high. Every scan flop passes its scan input to its inverted output,
so a chain of odd length delivers the complement of what was shifted in. The chains of
releases 1.0 to 1.4 and of releases 1.5 and 1.6 have the lengths listed below (runs
501, 605, 702, 1004 and 1103).

========= ============ ============ =========================
Releases  Chains       Flops each   ``scan_out`` gives
========= ============ ============ =========================
1.0 to    0 to 3       1,814        the bits as shifted in
1.4       4 to 7       1,813        the bits inverted
1.5       0 to 6       1,599        the bits inverted
          7            1,598        the bits as shifted in
1.6       0 to 7       1,600        the bits as shifted in
========= ============ ============ =========================

7.5 Checks of the views
-----------------------

``make handoff`` ends with the checks below, and ``make signoff`` runs them after the
sign-off command, together with the reset and scan simulations and the layout checks.
Section 8 describes the read-in.

==================== =====================================================================
Target               Fails when
==================== =====================================================================
``lef-check``        an M7 obstruction comes within the wide-metal spacing of a band, an
                     M7 pin stands in a band, a strip between bands is left open, an M7
                     wire of the routed block lies outside the strips, or the abstract's
                     size differs from the die
``views-check``      a view is missing or empty, the pins of the abstract or of either
                     Liberty view differ from the netlist's ports, an input other than
                     ``clk`` lacks a setup or hold check, an output lacks an arc from
                     ``clk``, a fast clock-to-output exceeds 0.9 of the slow one, a SPEF
                     names another design, a mode's SDC has the wrong period or
                     ``scan_en`` value, or the GDS's top cell differs from the abstract
``pin-table-check``  the committed pin table of section 3 differs from the abstract's
``readin``           a pin stands off its interface edge or layer, the top does not link,
                     a slack at a block pin or the clock tree path differs from the
                     block's own by more than the tolerance of section 8.2, a bus net
                     leaves its band or the router leaves a violation, or the merged
                     layout holds two cells of one name that differ
==================== =====================================================================

``make checks-selftest`` runs each own check on a broken input and fails unless the check
fails and names the fault: a closed abstract and one without an M7 obstruction, a fast
view copied from the slow one, the RTL with the reset of ``m_axis_tvalid`` removed, a
netlist with one scan chain cut, and the seven broken views of section 8.5.

7.6 Spare cells
---------------

Release 1.3 carries 39 islands of spare cells for logic fixes in the metal layers alone,
and release 1.4 uses 29 of them, in islands ``spare_i04`` and ``spare_i07`` (section 6.4).
Each island holds the 24 cells listed below, all LVT, in a window of 4.374 by 1.080 um
(four rows). The islands stand on a staggered lattice over the core and beside the
macros, so every register and every standard cell lies within 25.9 um (Manhattan) of
a spare of every kind, against a limit of 30 um (run 803). The 936 spare cells take
126.2 um2 and are 1.2% of the block's cells. Their kinds follow the cells that the
control logic uses most (run 801).

=========== ======= ============== ==============================================
Kind        Cells   Cell           Instance names
=========== ======= ============== ==============================================
inverter    2       INVx2          ``spare_iNN_inv_0``, ``_1``
buffer      1       BUFx4          ``spare_iNN_buf_0``
NAND2       2       NAND2x2        ``spare_iNN_nand2_0``, ``_1``
NAND3       1       NAND3x1        ``spare_iNN_nand3_0``
NOR2        2       NOR2x2         ``spare_iNN_nor2_0``, ``_1``
NOR3        1       NOR3x1         ``spare_iNN_nor3_0``
AOI21       1       AOI21x1        ``spare_iNN_aoi21_0``
OAI21       1       OAI21x1        ``spare_iNN_oai21_0``
AOI22       1       AOI22x1        ``spare_iNN_aoi22_0``
OAI22       1       OAI22x1        ``spare_iNN_oai22_0``
AND-OR      1       AO21x2         ``spare_iNN_ao21_0``
AND-OR      1       AO32x2         ``spare_iNN_ao32_0``
AND2        1       AND2x2         ``spare_iNN_and2_0``
OR2         1       OR2x2          ``spare_iNN_or2_0``
XOR2        1       XOR2x2         ``spare_iNN_xor2_0``
XNOR2       1       XNOR2x2        ``spare_iNN_xnor2_0``
flip-flop   2       SDFHx1         ``spare_iNN_sdfh_0``, ``_1``
tie high    1       TIEHIx1        ``spare_iNN_tiehi_0``
tie low     2       TIELOx1        ``spare_iNN_tielo_0``, ``_1``
=========== ======= ============== ==============================================

Every input of an island's logic cells is tied low by ``spare_iNN_tielo_0`` (net
``spare_iNN_lo_0``), and every input of its flip-flops, clock, data, scan enable and
scan input, by ``spare_iNN_tielo_1`` (net ``spare_iNN_lo_1``). Outputs are unconnected.
The spare flip-flops are on no clock tree and in no scan chain, and spend no clock
power. All spare cells are fixed in place. ``make handoff RELEASE=1.3`` and ``RELEASE=1.4``
deliver ``penkridge_cfr.spares.csv`` with the views, one row a cell (instance, cell,
kind, the placement point in um, island, and for release 1.4 the pins and nets of each
used spare), written by ``scripts/spare_list.py`` from the final DEF and checked
against the delivered netlist. After release 1.4's fix, the unused spares still reach
every cell within 27.9 um (run 901).

Release 1.5 carries 38 islands of the same 24 cells, 912 cells in all (1.4% of its
cells), on the same staggered lattice over its own core, tied off in the same way and
all unused. Every cell lies within 26.8 um of a spare of every kind
(runs 1002 and 1004), and ``make handoff RELEASE=1.5`` delivers its spare list. A logic fix
of release 1.5 follows the procedure below on its own routed database, with a patch and
fix map of its own; none has been made.

A logic fix is made on the routed database of release 1.3 as release 1.4's was
(run 901), by ``make r14-final`` and the checks after it.

1. The changed RTL is a patch in the release's folder, applied after release 1.1's.
   Its synthesis is the sign-off's reference netlist. ``scripts/compare_cones.py``
   compares the changed registers' fan-in cones with the release netlist on random leaf
   values and names the registers whose next state differs, with an input that shows it.
2. Each new gate is mapped to a spare of its kind, or to a few spares that make it up,
   taken from the islands nearest its loads and drivers in the spare list. A constant
   input takes the output of the island's second inverter, whose input stays on the
   tie-low net, because the tie-high cell has no net and joining it adds a cell to the
   netlist. A new register takes a spare flip-flop, whose clock then joins the nearest
   leaf net of the clock tree and whose scan input and enable stay tied low. The map of
   the fix (for release 1.4, ``r14/fix_map.toml``, written by ``scripts/fix_map.py``)
   gives each used spare with its island, cell, function and pins, each register input
   that is cut, and every net that changes.
3. ``scripts/metal_fix.py`` applies the map to the final DEF: the spare pins leave the
   island's tie net and join the fix's nets, and a cut pin joins its new net. A changed
   register input is cut at its driver, whose output moves to a new net into the spare
   logic, so that the register keeps its input wire and the spare's output joins it at
   the register's M2 pin. A net that loses a pin loses its wires and vias below M3 that
   reach the pin. A tie net, whose wires all lie on M3 and below, loses all of them. The
   cells do not move and no cell is added.
4. The changed nets are routed alone, on M2 and M3, in a scratch layout that holds every
   cell and only those nets (``flow/metal_fix_route.tcl``). Every wire within 15 um of
   the fix comes in as a fixed shape: the other nets' as special nets, and a changed
   net's kept wires as special wires of its own net, to which its new pins are joined
   at the nearest kept pin with an M2 shape (a flip-flop's D or SI). A branch joined at
   an M1 pin put a second V1 diagonally beside the kept one, which breaks the kit's
   V1.S.2 and which the router does not see. The new wires are spliced into the DEF,
   which fails on a new via diagonally beside a kept one of its net, and the flow's final
   report, GDS and routed timing then take the DEF as the final database.
5. The fix is signed off with a ``[frozen]`` table against release 1.3's final DEF that
   keeps ``base_layers`` (the same cells in the same places, fill included) and names
   every layer that the fix leaves unchanged, with the full sign-off and the project's
   equivalence proof of the new netlist against the changed RTL. The project's spare
   check takes the map: the used spares must be wired as it says, every other spare
   tied, and the reach is measured over the unused spares, against 30 um.
   ``scripts/compare_gds.py`` lists the masks that change between the two GDS and fails
   on any change of a base layer. The sign-off samples DRC windows by seed, and seeds
   are added until the windows that hold the changed wires have been checked (run 901
   gives which seeds and the windows that no seed draws).

8 Read-in at a top
==================

``make readin``, the last step of ``make handoff``, reads the views of ``build/handoff/``
into fresh place-and-route sessions as they are delivered, beside the kit's own LEF,
Liberty and GDS, and fails on any fault listed in this section. Each part runs even when
another fails. The whole read-in takes about 40 s (run 206).

The top is the fixture ``tests/fixtures/cfr_path_top.v`` with its constraints in
``tests/fixtures/cfr_path_top.sdc``. It holds ``penkridge_cfr`` as a hard macro
(``u_cfr``), brings each of the block's ports out to a port of the top of the same name,
and carries a neighbour-path bus of 92 nets over the block, two in each band. The even
bit of a band passes from port to port, and each odd bit is driven by a buffer of the top
north of the block and received by one south of it. The block's pins face ports rather
than cells of the top, so that the top sets the block's driver and load in the same form
as the block's own constraints. A buffer of the top in their place would add its delay
at zero load, which the block's driving cell leaves out.

Release 1.5's read-in (``make handoff RELEASE=1.5``) takes the views of
``build/r15/handoff/`` into the same sessions with the fixture
``tests/fixtures/cfr_path_top_43.v``, which carries 86 bus nets, two in each of its 43
bands, and the same constraints. Both fixtures are written by
``scripts/fixture_top.py`` (``--bands 46`` gives the first one exactly).

8.1 Link and pins
-----------------

The top's session reads the technology LEF, the kit's cell LEFs and the block's abstract,
then the corner's kit Liberty and the block's view of that corner, and links the fixture.
It fails when an instance has no Liberty cell, when a pin of the abstract is missing from
the timing view or has no net at the top, or when the timing view has a pin that the
abstract lacks. ``scripts/pin_table.py`` fails when a port of the interface document is
missing from the abstract or stands on another edge or layer than the document gives.

8.2 Timing at the block's pins
------------------------------

Each corner is timed in two sessions of its own. The block's session reads the final
database and SPEF of the routed block with the functional constraints and ``scan_en``
free, as the views are written, so that the shift arcs are compared too. The top's
session sets the block's driver on each input port, 10 fF on each output port, the clock
with its uncertainty, and the port budgets of section 5. For each data and scan pin the
worst setup and hold slack of the block's own timing and of the top are compared. The
earliest and latest clock arrival behind the block's clock pin are compared as well,
which the top takes from the view's clock tree path.

Both sessions count the port budgets from the clock edge at ``clk``, offset by the mean
clock arrival at the block's registers. The block's session measures the mean and hands
it to the top's session. It reads the block's constraint files as before the clock tree,
so that their port delays carry no ``-reference_pin``, and then sets the port delays
again from that reference. The constraint files themselves are not changed, and
sign-off still counts from the register nearest the mean. The comparison fails when the
two sessions report different references. In run 602 the mean was 276.9 ps at the slow
corner and 168.6 ps at the fast corner.

A slack at the top may differ from the block's own by 5.0 ps at either corner. The top
sees each of the block's pins as a capacitance alone, without the resistance of the
block's net behind it, so the top's driver of that pin is slower than the block's own
timing has it. At ``scan_in[7]``, 9.7 fF behind 1.7 kohm, the driver takes 3.8 ps more,
and the top's setup is 3.5 ps worse and its hold 2.3 ps better at the slow corner (run
602). At every other pin the difference stayed within 1.1 ps. That remainder comes from
the same cause at ``clk``, from the model's tables read between their points and from the
wire derate carried as scaled resistances rather than as the net derate (section 7.2). A
larger difference is taken as a fault of the views.

Until run 602 the top counted its budgets from the middle of the view's clock tree path
and was allowed half its span, while the block counted from the register nearest the
mean with credit for the clock path that it shares with each launching or capturing
register. The two references lay 15 ps apart at the slow corner, and the block's reference
counts late for a launch and early for a capture, so a fault of the views up to about
50 ps passed. The read-in of the release layout of run 501 is listed
below in three forms: the comparison of run 501, one reference with the views of run 501,
and one reference with the views that carry the wire derate. All three were run in run
602, and the first equals run 501. Differences are the top's slack less the block's own,
in ps.

======== ============================ ============== ============== ============== ============== ========= =========
Corner   Comparison                   Inputs, setup  Inputs, hold   Outputs, setup Outputs, hold  Worst     Tolerance
======== ============================ ============== ============== ============== ============== ========= =========
slow     run 501                      +32.8 to +36.4 +5.4 to +8.7   -24.3 to -5.5  +6.4 to +25.4  +36.4     53.5
slow     one reference                -3.5 to +0.0   -1.0 to +2.2   +0.8 to +3.2   +1.7 to +3.7   +3.7      5.0
slow     and wire derate in the views -3.5 to +0.3   -0.8 to +2.3   -1.1 to +0.3   -0.1 to +0.7   -3.5      5.0
fast     run 501                      +18.8 to +22.3 +3.0 to +6.1   -10.6 to -0.7  +8.4 to +18.4  +22.3     32.2
fast     one reference                -3.3 to +0.2   -1.1 to +2.0   +0.8 to +2.9   +2.0 to +4.0   +4.0      5.0
fast     and wire derate in the views -3.3 to +0.5   -1.0 to +2.0   -1.0 to -0.5   +0.3 to +0.7   -3.3      5.0
======== ============================ ============== ============== ============== ============== ========= =========

The clock tree path at the top differed from the block's own by +2.3 ps at its minimum
and -1.3 ps at its maximum at the slow corner without the wire derate, and by +0.5 ps at
both ends with it. A fault of the views under 5 ps at a pin passes, and so would views
without the wire derate, whose worst difference was 4.0 ps.

8.3 Routing over the block
--------------------------

The top's floorplan is listed below. The margins are whole rows and whole M5 and M7
pitches, so that the block's pins and bands lie on the top's tracks.

============================== ================================================
Item                           Value
============================== ================================================
die                            263.808 x 184.410 um (release 1.5: 249.984 x
                               175.230 um), the block's size and the margins
block                          ``u_cfr`` at (25.920, 21.600) um, R0, by
                               ``place_macro``
ports facing the block         on the die edge straight out from each pin, on
                               the pin's layer
bus                            two nets in each of the 46 bands (release 1.5:
                               43), pins on M7
routing layers                 M2 to M7
============================== ================================================

The bands are laid out from the floorplan's settings on the block's M7 tracks, not read
from the abstract, so that a band that the abstract closes still gets its nets. The
route fails when detailed routing leaves a violation, or when a bus net has metal over
the block off M7 or outside its band, or does not cross the block's full height in it.

8.4 Layout
----------

``scripts/merge_top_gds.py`` streams the top's routed DEF with the kit's layer map and
takes each cell once, from the DEF's vias, the kit's LVT and SLVT GDS or the block's GDS.
A cell name found in more than one of them is compared by its shapes on each layer and
its child placements before one copy is kept. The merge fails when two such cells
differ, when a cell of the top has no layout, when the merged layout has another top
cell than ``cfr_path_top``, or when the block is not placed exactly once.

8.5 Self-test
-------------

``make readin-selftest`` breaks one view in a copy of ``build/handoff/`` for each fault
below, runs the part of the read-in that should catch it, and fails unless that part
fails and names the fault.

===================== ============================================= ===================
Fault                 Broken view                                   Part that fails
===================== ============================================= ===================
``liberty_pin``       ``s_axis_tvalid`` renamed in the slow Liberty link, slow corner
``fast_as_slow``      the slow Liberty copied as the fast one       timing, fast corner
``setup_shift``       setup of ``s_axis_tlast`` 10 ps longer in the timing, slow corner
                      slow Liberty
``closed_band``       band 20 closed by an M7 obstruction           bus route
``pin_layer``         ``rst_n`` on M3 in the abstract               pin edges and layers
``pin_moved``         ``rst_n`` 48 nm north in the abstract         pin table
``cell_changed``      a shape added to BUFx2_ASAP7_75t_L in the     GDS merge
                      block's GDS
===================== ============================================= ===================

9 Release
=========

Release 1.7 is release 1.6's RTL at 983.04 MHz (section 6.7), signed off with its own
configuration (``signoff/penkridge_cfr_17.toml``). It is the 983.04 MHz grade for a top
on release 1.5's footprint; release 1.2, with the full-range output and no spares, stays
only for a top on release 1.4's. One ``make signoff`` of all eight releases from a clean
checkout of commit 1991a46 gave SIGNOFF PASS for each, with its record, in 175 minutes
(run 1301). Every own check and full proof passed on that build, release 1.7's full proof
once the split window gate's copies were merged back onto the gate (commit 7dd2ea3).
On the same build the release bars passed on releases 1.5, 1.6 and 1.7, and ``make
handoff RELEASE=1.7`` delivered its views and spare list with the read-in at 983.04 MHz
(slow -1.8 ps, fast -1.7 ps, tolerance 5.0 ps).

From commit 1991a46 the solver's assertion ``queue_room`` in releases 1.5 to 1.7 counts
the entry that leaves the write queue in the same cycle, so that it holds with three
lanes. Assertions are not synthesized, and the netlists and layouts of the three
releases are those of their release commits (run 1301).

Release 1.6 is release 1.5 with its register banks clock gated (section 6.6), signed off
with its own configuration (``signoff/penkridge_cfr_16.toml``). It takes release 1.5's
place at the top. Release 1.6 is commit ed400be. One ``make signoff`` from a clean
checkout of that commit rebuilt and signed off all seven releases in 142 minutes, each
with its record equal, and passed every own check and the full equivalence proof of the
routed netlist on all seven, with release 1.6's power by window, register proof and
lockstep checks. On the same build the release bars passed on release 1.6's
configuration, ``--record`` left every recorded figure unchanged, and ``make handoff
RELEASE=1.6`` delivered its views and spare list with the read-in at 860.16 MHz (run
1104). Its DEF and netlist are byte for byte those of run 1103, whose DRC seeds and
figures therefore stand for it.

Release 1.5 is release 1.4's function with the smaller solver of section 6.5, laid out
afresh in its own outline at 860.16 MHz and signed off with its own configuration
(``signoff/penkridge_cfr_15.toml``). It is the block for a new top at 860.16 MHz, and
release 1.4 stays for a top built on the old footprint. Release 1.5 is commit 758e01a.
One ``make signoff`` from a clean checkout of that commit rebuilt and signed off all
six releases in four lanes side by side in 146 minutes, each with its record equal,
and passed every own check and the full equivalence proof of the routed netlist on
all six. On the same build the release bars passed on release 1.5's configuration,
``--record`` left every recorded figure unchanged, DRC passed at two more seeds, and
``make handoff RELEASE=1.5`` delivered its views and spare list with the read-in at
860.16 MHz (run 1004).

Release 1.4 is release 1.3 with the symmetric output range of section 6.4, made in the
metal layers of release 1.3's routed database and signed off with its own configuration
(``signoff/penkridge_cfr_14.toml``, run 901). It supersedes release 1.3 at 860.16 MHz,
and release 1.2 keeps the full-range output. At release 1.4, ``make signoff`` rebuilt
and signed off five releases in three lanes side by side (1.0 and 1.1, the grade, 1.3
and 1.4), with at most two sign-off runs at once. Release 1.4 is commit b73d376. One ``make signoff`` from
a clean checkout of that commit took 159 minutes and signed off 1.0, 1.1 and 1.4 with
their records, and passed every own check and the full equivalence proof of the routed
netlist on all five. It started the grade's and release 1.3's sign-off before release
1.1's final DEF, which their ``[frozen]`` tables read, had been made, so both failed
``frozen``; both were signed off again on the same build and passed, and the lanes now
wait for that DEF. The release bars passed on release 1.4's configuration, and
``make handoff RELEASE=1.4`` delivered its views, spare list and list of changed masks
with the read-in at 860.16 MHz, on the same build (run 902).

Release 1.3 is release 1.1's function laid out afresh at 860.16 MHz with spare cells
(section 6.3), signed off with its own configuration (``signoff/penkridge_cfr_13.toml``,
run 803). It supersedes release 1.1 at that clock. Release 1.3 is commit 90ab40f. One
``make signoff`` from a clean checkout of that commit rebuilt and signed off releases
1.0, 1.1 and 1.2 with their unchanged records, then built release 1.3 from its synthesis
and signed it off, and passed every own check and the full equivalence proof of the
routed netlist on all four. The release bars passed on release 1.3's configuration, and
``make handoff RELEASE=1.3`` delivered its views and spare list with the read-in at
860.16 MHz, on the same build (run 804).

Release 1.2 is commit e9f7f2f, the 983.04 MHz grade of release 1.1 of section 6.2. One
``make signoff`` from a clean checkout of that commit rebuilt and signed off releases
1.0 and 1.1 with their unchanged records, then built the grade from its synthesis and
signed it off with its own configuration (``signoff/penkridge_cfr_983.toml``), and
passed every own check of the three blocks, among them the views of each release with
their read-in at the fixture top. The release bars of the sign-off command then passed
on the grade's configuration on the same build (run 704).

Release 1.1 is commit f90da6e, release 1.0 with the memory clock gates of section 6.1
put in as an ECO on its routed database. One ``make signoff`` from a clean checkout of
that commit rebuilt release 1.0 and signed it off with its unchanged figures, then built
the ECO and signed it off with its own configuration (``signoff/penkridge_cfr_eco1.toml``),
and passed every own check of both blocks, among them the views of release 1.1 with
their read-in at the fixture top. The release bars of the sign-off command then passed
on the ECO's configuration on the same build (run 605).

Release 1.0 is commit 34b195d. Its views were built from a clean checkout of that
commit by one ``make signoff``, which gave ``SIGNOFF PASS`` and passed every own check
(run 501). The release bars of the sign-off command, the hand-off and its read-in at the
fixture top passed on the same build (run 502). Later commits change only documents and
run records. A change to the RTL, the testbench, the constraints, the limits or a script
of the flow needs a new release run.

The release delivers the views of section 7, each named after the block: the GDS, the
LEF abstract, the netlist with scan, the slow and fast Liberty views, the slow and fast
SPEF and the ``func`` and ``shift`` SDC. They are rebuilt from a clean checkout of the
release commit by ``make handoff``, which builds the routed block first (``make final``)
and ends with the checks of section 7.5 and the read-in of section 8. A build of the same
sources in another checkout gave the same sign-off figures as run 501, so the flow
repeats for a given set of tools. The tools and their versions are listed in the tools
README.
