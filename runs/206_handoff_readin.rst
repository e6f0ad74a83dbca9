===============================================
Run 206: Read-in of the Hand-off Views at a Top
===============================================

1 Cause
=======

The hand-off views had been checked against each other (runs 203 and 204), but no tool of
a top had read them. ``make handoff`` now ends with a read-in at a fixture top
(integration notes, section 8): the pins' edges and layers, the link and the timing at
the block's pins at each corner, a neighbour-path bus routed over the abstract, and the
block's GDS merged into the routed top.

The routed block was built with ``make final`` in a build folder of its own from commit
a3f13f3, whose layout inputs the later commits of this run leave as they are. The block
was built again twice within the run, because new and edited files of ``flow/`` counted
as inputs of the floorplan (mended in 68d1119), and both times its DEF, SPEF and netlist
equalled the first build byte for byte. The views were written and read in with ``make handoff`` at each
step below. The figures of sections 3 to 6 are those of the views and read-in of commit
17c2fa3.

2 Faults found in the views
===========================

The read-in of the views as delivered, written with the hand-off script of a3f13f3,
fails its timing part at both corners: the top sees the block's pins up to 37.2 ps
better than the block's own timing. Two causes were found, and ``flow/handoff.tcl`` was
changed for each.

The view sessions read the routed block from its DEF, which carries no resistance for
the layers and cuts. The extraction then took about 28 ohm a via, against the platform's
17.2 ohm that the flow's final database holds. The hand-off SPEF had 35% more resistance
in total than the routed timing's (median net 1.42 times, capacitance equal), and the
block's own pin slacks moved by up to 14.8 ps at the slow corner with it. One net of four
vias shows it::

    hand-off:  1 *267160:Y *85223:1 28.7195  (four segments, 113.3 ohm)
    routed:    1 *161409:Y *76486:1 36.2848  (two segments, 71.0 ohm)

Commit 537ddb0 sources the platform's ``setRC.tcl`` and ``flow/layer_rc.tcl`` before the
extraction, and the two SPEF files now agree net for net (total 27.49 Mohm each).

The timing model takes the session's derates into its checks but not into its delay
arcs. A model of the routed block written with the block's derates and one written with
every derate at 1.0 differed only in the setup, hold, pulse width and period tables.
Their clock-to-output arcs and clock tree paths were equal, so those arcs held delays
without derates while the integration notes told the top not to derate the block.
Commit 1c5a92b reads an early and a late copy of each library (``read_liberty -min``
and ``-max``) with the cell delays scaled by the constraints' factors (0.95 and 1.05,
0.90 and 1.10 for the memories), and sets the cell derates to 1.0. A round trip through
SDF with scaled delays was tried first and left, because the model then lost the clock
slew from its tables. The 5% on wires is still not in the delay arcs.

The read-in's timing part before and after the changes is listed below. The worst
difference is the top's slack less the block's own at any pin.

============================= ============================ ============================
Views                         slow: worst, tolerance       fast: worst, tolerance
============================= ============================ ============================
as delivered (a3f13f3)        +37.2, 21.7 ps, 128 beyond   +22.6, 13.2 ps, 84 beyond
extraction fixed (537ddb0)    +39.2, 20.9 ps, 128 beyond   +18.3, 12.4 ps, 86 beyond
and derates (1c5a92b)         +28.5, 32.9 ps, none beyond  +12.4, 18.8 ps, none beyond
============================= ============================ ============================

The pass at the slow corner rests partly on the wider clock tree path of the derated
view. With the tolerance of the view before the change (20.9 ps) the derated one would
fail there too, on the hold of the inputs.

3 Link and pins
===============

Both corners linked the fixture with every instance on a Liberty cell and the block's
pins shared by the abstract, the timing view and the top's nets::

    PASS pin edges: 89 of 89 ports at their edge and layer
    readin link: 93 instances, u_cfr with 89 abstract pins, 89 timing view pins, 89 connected

The committed pin table equalled the one of the abstract.

4 Timing at the block's pins
============================

The block's own timing and the top's at the slow corner are listed below for a few pins
(``build/handoff/readin/timing.slow.txt`` holds all 88).

==================== ======== ======== ======== ======== ======== ========
Pin                  setup    top      diff     hold     top      diff
==================== ======== ======== ======== ======== ======== ========
``s_axis_tdata[0]``  431.2    446.6    +15.4    48.4     75.7     +27.3
``s_axis_tdata[28]`` 429.2    443.8    +14.6    46.9     75.4     +28.5
``scan_en``          184.3    199.3    +15.0    37.0     64.1     +27.1
``m_axis_tdata[0]``  432.9    451.6    +18.7    124.7    131.2    +6.5
``m_axis_tlast``     419.7    437.7    +18.0    138.0    144.3    +6.3
``scan_out[2]``      502.3    507.0    +4.7     96.9     89.6     -7.3
==================== ======== ======== ======== ======== ======== ========

The summary lines of both corners were::

    PASS timing slow: 88 pins, worst difference +28.5 ps (s_axis_tdata[28] hold), tolerance 32.9 ps from the clock tree path 232.6 to 298.4 ps, 0 beyond it
    PASS timing fast: 88 pins, worst difference +12.4 ps (s_axis_tdata[28] hold), tolerance 18.8 ps from the clock tree path 137.0 to 174.6 ps, 0 beyond it

At the inputs the difference is nearly constant (slow: +14.4 to +15.5 ps in setup, +27.1
to +28.5 ps in hold), which a shift of the reference explains: the block counts from its
reference register, late at 281.3 ps and early at 237.8 ps, the top from the middle of
the clock tree path, 265.5 ps.

5 Bus route and layout
======================

The block was placed at (25.920, 21.600) um in a die of 263.808 x 184.410 um. The even
bit of each band ran on the band's first track from edge to edge, 0.072 um from the M7
strip of the abstract, and each odd bit on one track over the band's middle::

    readin route: 46 bands, 92 bus nets, 0 outside their band, 0 routing violations
    readin route: bus routed in every band

The merged GDS took 155 cell names found in two inputs (the kit's cells and the vias)
after comparing them, and held each name once::

    PASS layout: cfr_path_top with penkridge_cfr at r0 *1 25.92,21.6, 186 cells of unique names, 155 names found in two inputs and compared, 0 faults

The read-in alone took 42 s, and the whole ``make handoff`` with every view written again
2 min 42 s.

6 Self-test
===========

``make checks-selftest`` passed in 1 min 41 s. Its read-in part failed each part on its
broken view, as it should::

    readin link: pin s_axis_tvalid of the abstract is missing from the slow timing view
    FAIL timing fast: 88 pins, worst difference -146.9 ps (scan_en setup), tolerance 31.9 ps ...
    readin route: net neighbour_north[40] of band 20: 1 of its shapes over the block lie off M7 or outside the band
    FAIL pin edges: 88 of 89 ports at their edge and layer
    FAIL pin table: .../doc/pin_table.rst differs from the table of .../pin_moved/penkridge_cfr.lef (make pin-table)
    cell BUFx2_ASAP7_75t_L differs between .../asap7sc7p5t_28_L_220121a.gds and .../cell_changed/penkridge_cfr.gds

With band 20 closed, detailed routing left no violation: it took both nets of the band
into bands 19 and 21 with M6 jogs outside the block, and only the band check failed.

7 Not checked
=============

- The tolerance is half the span of the clock tree path, 32.9 ps at the slow corner. A
  fault of the views smaller than that, such as a clock driver counted into every arc
  (about 25 ps), would pass.
- The views carry no derate on the block's wires.
- The top's own cells are on the bus alone. No cell of the top drives or receives a
  block pin, so the block's pin capacitances and slew limits were not loaded by a real
  driver.
- The sign-off command was not run on the fixture top or on the merged GDS, and the
  merged GDS got no DRC or LVS.
- The shift mode was not timed at the top. Its arcs are in the views, timed at the
  functional period with ``scan_en`` free.

8 Commits
=========

The commits named in this record were made on the branch ``handoff-readin`` and its
builds are of the layout of a3f13f3. They entered main, in order, as 0f4f6da to
f3dd561, with 17c2fa3 as 9a1d9e8. The read-in of the closing layout is part of run
501.
