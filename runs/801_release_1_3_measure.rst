=======================================================
Run 801: Release 1.3, Placement With and Without Spares
=======================================================

1 Cause
=======

Release 1.3 is release 1.1's function laid out afresh at 860.16 MHz (1,162.6 ps) by the
grade's flow, in release 1.1's outline and pins, with islands of spare cells for
metal-only fixes. Before any change of settings, this run laid out release 1.1's
patched RTL by the grade's flow with the block's settings (repair margin 0 ps, twelve
congestion repair rounds), once without spares and once with them, so that every
later change has a measured reason. The commands were ``make r13-global-route
R13_SPARES=0`` and ``make r13-global-route`` (build folders ``build/r13-nospares`` and
``build/r13b``), then ``make r13-path-classes PATHS_STAGE=place`` on each, on the work
tree of commit 225e34e with the spare step and the release 1.3 configuration added.

2 Spare cells
=============

The island's kinds were chosen from the final netlist of release 1.1, counted by
``scripts/cell_kinds.py`` over the whole netlist and over the fan-in cones of the
registers of the control units (pursuit controller, loader, egress, ingress and
configuration), 13,883 cells. The cones' most used kinds are listed below.

=========== ======= ======= ===================================================
Kind        Cones   Share   In the island
=========== ======= ======= ===================================================
INV         4,188   30.2%   INVx2, 2
AO32        1,539   11.1%   AO32x2, 1 (the AND-OR cell)
OR2         1,261   9.1%    OR2x2, 1
FA          1,036   7.5%    none (the arithmetic's full adder)
OA332       992     7.1%    none, made of NAND and NOR spares
OA331       982     7.1%    none, made of NAND and NOR spares
OAI22       516     3.7%    OAI22x1, 1
BUF         431     3.1%    BUFx4, 1
AND2        380     2.7%    AND2x2, 1
AO21        232     1.7%    AO21x2, 1
NOR2        192     1.4%    NOR2x2, 2
XOR2        163     1.2%    XOR2x2, 1
NAND2       159     1.1%    NAND2x2, 2
=========== ======= ======= ===================================================

The island adds NAND3x1, NOR3x1, AOI21x1, OAI21x1, AOI22x1 and XNOR2x2 (one each),
two SDFHx1 (the registers' scan flop, outside the chains), one TIEHIx1, and two
TIELOx1 that tie every input: 24 cells, all LVT, in a window of 4.374 x 1.080 um
(four rows). The islands stand on a staggered lattice that leaves no point of the core
farther than 25 um from an island's centre: 32 lattice points, moved off the macros
and their halos, and 7 islands added where the moved points left rows out of reach.
That gives 39 islands and 936 cells, 126.2 um2.

3 Results
=========

Both runs at 1,162.6 ps are listed below. Setup is at the slow corner in ``func``,
with ideal clocks at placement and the tree's clocks from the tree on.

================================== ======================== ========================
Figure                             Without spares           With spares
================================== ======================== ========================
setup, placement                   +4.2 ps, 0 failing       +26.9 ps, 0 failing
utilization, placement             50%                      51%
SLVT cells, placement              6,083                    6,670
setup / hold, after the tree       +39.6 / +10.2 ps         +31.6 / +10.3 ps
setup before congestion repair     +33.5 ps                 +31.0 ps
edges over adjusted capacity       33, then 7 after 12      47, then 1 after 12
setup after congestion repair      -32.4 ps (stopped)       +14.0 ps
register-file distance, placement  25.5 um                  43.9 um
kernel read, lane 0 / lane 1       +255.8 / +297.2 ps       +255.4 / +297.1 ps
worst pick loop path               +76.2 ps                 +89.6 ps
memory pins, worst                 +322.6 ps                +380.9 ps
================================== ======================== ========================

At placement the worst paths by class were, without and with spares: update lanes
+4.2 and +43.1 ps, solver +38.6 and +26.9 ps, pulse adder +57.3 and +63.9 ps, ingress
and egress +54.4 and +54.5 ps. The pick loop, the kernel reads, the memory pins and
the ports have no path among the worst 50 in either run.

Without spares, global routing stopped at the congestion repair's guard. Its worst
path ran from ``u_solver.product_op[10]`` through a chain of full adders to
``u_solver.g_context[2].stored[63]``, with the capture clock 55.8 ps ahead of the
launch clock (254.3 against 310.1 ps). With spares the repair cleared all but one edge
and global routing passed. That layout was taken on to the routed database: setup
+33.2 ps at SS and hold +9.9 ps at FF by the flow's routed reports, 948 SLVT cells,
158 after the SLVT recovery. Its spare flip-flops had their clock pins left open (the
spare step skipped pins of clock use, fixed before the runs below), which changes no
timing.

4 Changes
=========

- Spare flip-flop clocks: the spare cell check found every spare flop's clock pin
  unconnected on the placed DEF. The step now ties pins of clock use as well.
- Setup margin: with the block's repair margin of 0 ps, the routed layout ended at
  +33.2 ps, below release 1.1's sign-off margin of +44.8 ps, and +34.9 ps with the
  clock pins tied (build ``build/r13m0``, hold +7.0 ps at FF). Release 1.3 repairs with a
  setup margin of 45 ps after the tree and at global routing, and its SLVT recovery
  stops at 45 ps (VT_FLOOR).
- Congestion repair: with the margin, the first run repaired 46 edges down to 9 by
  round 7, and then diverged: 18, 23, 66 and 271 edges in rounds 8 to 12, where the
  padding reached 16 to 24 sites, and setup fell to -1,247.7 ps. No cell near an edge
  had less than the lock slack of 60 ps, so none was locked. Release 1.3 stops after
  seven rounds. 18 edges stay over the adjusted capacity, each with free tracks, and
  detailed routing ended with 0 violations.

With the changes, the routed layout reached +83.8 ps before and +45.6 ps after the
SLVT recovery (2,691 to 875 SLVT cells), hold +9.9 ps at FF, and a register-file
distance of 30.0 um. Run 803 signs it off.

5 Not run
=========

The layout without spares was not routed, since its global routing stopped. The
margin and round count were not tried on the layout without spares.
