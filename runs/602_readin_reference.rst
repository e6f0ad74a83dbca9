===================================================
Run 602: One Clock Reference for the Read-in Timing
===================================================

1 Cause
=======

The read-in of release 1.0 (run 502) passed its timing part with a tolerance of 53.5 ps
at the slow corner, half the span of the view's clock tree path. A fault of the views of
about 50 ps would have passed. At the inputs the top's slack exceeded the block's own by
+32.8 to +36.4 ps at every pin, which is a shift of the reference and not a fault of the
arcs. The block's constraints count the port delays from the register nearest the mean
clock arrival (``-reference_pin``, with credit for the common clock path), while the top
counted them from the middle of the view's clock tree path.

The views also left out the 5% wire derate in their clock-to-output and clock tree arcs
(integration notes, section 7.2).

All figures of this record come from the layout of release 1.0 (run 501), copied into a
build folder of its own. The scripts were those of the work tree on top of 76838e4. The
hand-off and read-in scripts of 76838e4 were run first on that folder and gave the
read-in of run 502 to the last digit, and the same views byte for byte.

2 Changes
=========

The block's read-in session now reads the block's constraint files as before the clock
tree, so that their port delays carry no ``-reference_pin``. It then measures the mean
clock arrival at the registers and sets every port delay again from the clock edge at
``clk`` with that offset. It writes the mean into its report, and the fixture top takes
it from there, so both sessions count from one reference. The committed constraint
files are unchanged. The comparison fails when the two reports name different
references, and it now also compares the earliest and latest clock arrival behind the
block's clock pin, which the top takes from the view's clock tree path.

The tolerance is 5.0 ps at both corners. The view gives each of the block's pins as a
capacitance without the resistance of the net behind it, so the top's driver is slower
than in the block. At ``scan_in[7]`` (9.7 fF behind 1.7 kohm) the driver took 22.7 ps at
the top against 18.9 ps in the block at the slow corner::

    block:   9.68   50.79   18.88  818.77 v scan_in[7] (in)
    top:     9.68   44.61   22.66  822.56 v scan_in[7] (in)

The ``clk`` driver differed by 0.7 ps for the same cause (13.50 against 12.80 ps).

For the wire derate, models were first written in one session on the final database,
with the session's net derates at 0.95 and 1.05, at 1.0 and at 0.80 and 1.20. The three
differed only in the setup, hold, pulse width and period tables, and their
clock-to-output and clock tree arcs were equal, so the timing model does not take a net
derate into its delay arcs. Each view session now reads an early and a late copy of the
extracted SPEF with every resistance scaled by 0.95 and 1.05 (``read_spef -min`` and
``-max``), and sets its net derates to 1.0. ``scripts/derate_liberty.py`` writes the
copies with its new ``--spef`` option. The delivered SPEF files keep the extracted
values. The hand-off now also checks that the constraints still derate wires by 0.95
and 1.05.

The read-in self-test gained the case ``setup_shift``, in which the setup tables of
``s_axis_tlast`` in a copy of the slow view are raised by 10 ps.

3 Results
=========

The read-in of the timing at both corners is listed below. Differences are the top's
slack less the block's own, in ps. The first rows are the comparison of run 501, the
second ones use one reference with the views as released, and the third ones use one
reference with the views that carry the wire derate.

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

A few pins of the slow corner are listed below, before and after.

==================== ============ ============ ============ ============
Pin                  setup, 501   setup, 602   hold, 501    hold, 602
==================== ============ ============ ============ ============
``s_axis_tdata[0]``  +36.3        +0.2         +5.4         -0.8
``scan_en``          +35.3        -0.4         +5.9         -0.3
``scan_in[7]``       +32.8        -3.5         +8.7         +2.3
``m_axis_tdata[0]``  -23.4        -0.1         +7.1         +0.6
``m_axis_tlast``     -17.5        -0.2         +12.9        +0.5
``scan_out[2]``      -12.5        -1.0         +18.2        +0.1
==================== ============ ============ ============ ============

The mean clock arrival that both sessions used was 276.9 ps at the slow corner and
168.6 ps at the fast one. The summary lines of ``make handoff`` were::

    PASS timing slow: 88 pins, worst difference -3.5 ps (scan_in[7] setup), tolerance 5.0 ps, clock tree path 206.6 to 317.2 ps against 206.2 to 316.7 ps, 0 beyond it
    PASS timing fast: 88 pins, worst difference -3.3 ps (scan_in[7] setup), tolerance 5.0 ps, clock tree path 125.7 to 194.6 ps against 125.1 to 193.7 ps, 0 beyond it

The views check, the band check, the pin table, the bus route and the GDS merge passed
as in run 502. With the views as released, the clock tree path at the top was 208.4 to
315.4 ps at the slow corner, 2.3 ps late at its minimum and 1.3 ps early at its maximum.

4 Wire derate in the views
==========================

The wire derate moved the arcs of the views by the amounts listed below. They were
read at zero input slew and a 10 fF load, against the views written with the session's
net derate alone.

======== ====================== ====================== ====================== ======================
Corner   Clock to output, early Clock to output, late  Clock tree path, min   Clock tree path, max
======== ====================== ====================== ====================== ======================
slow     -2.42 to -1.68 ps      +1.86 to +2.76 ps      -2.04 ps               +2.66 ps
fast     -2.45 to -1.65 ps      +1.88 to +2.78 ps      -2.04 ps               +3.37 ps
======== ====================== ====================== ====================== ======================

The setup and hold tables moved by at most 0.5 ps, which is what separates the scaled
resistances from the net derate. The view session's worst setup slack at the slow
corner went from 35.4 to 36.1 ps with it, and its worst hold at the fast corner stayed at
9.3 ps.

4.1 Figures at 10 fF
--------------------

The table above was read at zero input slew and a 10 fF load, as it says, and run 802
read the same figures again to the last digit from views written anew. For 20 of the 43
outputs (bits of ``m_axis_tdata`` whose own capacitance is 10.2 to 16.8 fF) the tables
start above 10 fF, so their figures lie on the line of the first two load points. The
clock tree path has no load axis and is given as the larger change of rise and fall.
Run 802's figures at 10 fF, and those at the first load of each table for comparison,
are listed below.

======== ============= ====================== ====================== ====================== ======================
Corner   Load          Clock to output, early Clock to output, late  Clock tree path, min   Clock tree path, max
======== ============= ====================== ====================== ====================== ======================
slow     10 fF         -2.42 to -1.68 ps      +1.86 to +2.76 ps      -2.04 ps               +2.66 ps
slow     first point   -2.55 to -1.65 ps      +1.84 to +2.94 ps      -2.04 ps               +2.66 ps
fast     10 fF         -2.45 to -1.65 ps      +1.88 to +2.78 ps      -2.04 ps               +3.37 ps
fast     first point   -2.77 to -1.70 ps      +1.85 to +2.98 ps      -2.04 ps               +3.37 ps
======== ============= ====================== ====================== ====================== ======================

The rows at 10 fF were printed by::

    python3 scripts/liberty_arc_delta.py \
        build/derate602/reference/penkridge_cfr.slow.lib build/handoff/penkridge_cfr.slow.lib \
        build/derate602/reference/penkridge_cfr.fast.lib build/handoff/penkridge_cfr.fast.lib

and the rows at the first point by the same line with ``--load first``.

5 Self-test
===========

``make readin-selftest`` failed each part on its broken view and named the fault, in
1 min 19 s::

    the read-in failed on liberty_pin, as it should: readin link: pin s_axis_tvalid of the abstract is missing from the slow timing view
    the read-in failed on fast_as_slow, as it should: FAIL timing fast: 88 pins, worst difference -213.4 ps (m_axis_tdata[7] setup), tolerance 5.0 ps, ...
    the read-in failed on setup_shift, as it should:   s_axis_tlast setup -9.7 ps
    the read-in failed on closed_band, as it should: readin route: net neighbour_north[40] of band 20: 1 of its shapes over the block lie off M7 or outside the band
    the read-in failed on pin_layer, as it should: FAIL pin edges: 88 of 89 ports at their edge and layer
    the read-in failed on pin_moved, as it should: FAIL pin table: .../doc/pin_table.rst differs from the table of .../pin_moved/penkridge_cfr.lef (make pin-table)
    the read-in failed on cell_changed, as it should:   cell BUFx2_ASAP7_75t_L differs between .../asap7sc7p5t_28_L_220121a.gds and .../cell_changed/penkridge_cfr.gds

The comparison was also run by hand on edited copies of the reports. It failed on a top
that counted from 261.938 ps (the middle of the old clock tree path), on a report
without its clock reference, and on a clock tree path 6.2 ps early. The SPEF option of
``scripts/derate_liberty.py`` failed on a resistance line of three fields and on a file
without resistances. The hand-off's check of the net derates failed on a copy of the
constraints with a late net derate of 1.02, run in a plain Tcl shell on the lines of
the script, not in a hand-off session.

6 Not checked
=============

- A fault of the views under 5 ps at a pin passes. The views without the wire derate
  would pass too, with a worst difference of 4.0 ps, so the read-in does not guard the
  wire derate.
- The reference comes from the block's own session. The view's clock tree path is
  compared only at its two ends, within the same 5 ps, and rise and fall are not told
  apart.
- The scaled resistances also change the slews on the wires and the loads that the
  drivers see through them, unlike a net derate. The checks moved by up to 0.5 ps
  against the net derate, and that was not taken further.
- ``make checks-selftest`` was not run as a whole. Of its parts only the read-in's ran.
  The sign-off command and ``make signoff`` were not run, and the views of an ECO'd block
  were not tried.
- The main figures of the views in the integration notes (section 7.2) are still those
  of run 501. With the wire derate the clock tree path of the views is 184.6 to 297.1 ps
  at the slow corner and 115.5 to 193.4 ps at the fast one.
- The shift mode was not timed at the top, as in run 502.
- Once during this run, make found the floorplan older than new files under ``flow/``
  and built the layout again in the build folder before the read-in. The new final
  database, DEF, SPEF and netlist equalled those of run 501 byte for byte, and the rows
  "one reference" above come from that database. The later runs were given
  ``FLOW_INPUTS= CTS_HOOKS= ROUTE_HOOKS=`` on the command line, so that make would not
  rebuild the layout.
