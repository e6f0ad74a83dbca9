=====================================
Run 802: Wire Derate Table at 10 fF
=====================================

1 Cause
=======

Run 602 put the 5% wire derate into the timing views as scaled resistances and gave the
change of the clock-to-output and clock tree arcs in a table, read at zero input slew
and a 10 fF load (integration notes, section 7.2). Other figures of release 1.0's views
in the integration notes later proved to have been read at the first point of each
table, not at the 10 fF their text gave, and this table was not checked again. Neither
the commit of run 602 (d63c249) nor any later one holds the script or log that made the
table, so its figures were rebuilt from the views.

2 Method
========

The derated views are those that ``build/handoff/`` delivers for release 1.0, written on
24 December at 12:08 (slow) and 12:09 (fast) by the timing model of the place-and-route
tool from ``build/final/penkridge_cfr.def``. That DEF is release 1.0's: it holds 187,910
components, as in run 601, and 108 integrated clock gates against the ECO's 119, and the
delivered netlist and GDS equal those of ``build/final/``.

Both kinds of view were written again in ``build/derate602/``, one session per corner,
through the layout flow's ``run`` target as ``flow/checks.mk`` calls it, with the flow's
work folder also moved there. The four sessions took 1 min 3 s side by side
(``build/derate602/run_sessions.sh``). The reference session of the slow corner was::

    make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk CONSTRAINTS_DIR=constraints \
        WORK_HOME=build/derate602/flow_reference SYNTH_RESULTS=build/synth \
        run RUN_SCRIPT=build/derate602/handoff_reference.tcl RUN_LOG_NAME_STEM=handoff_slow \
        NUM_CORES=4 HANDOFF_STEP=slow HANDOFF_DESIGN=build/final/penkridge_cfr.def \
        HANDOFF_DIR=build/derate602/reference

with absolute paths in place of the relative ones. The derated sessions ran
``flow/handoff.tcl`` as committed and gave the slow and fast Liberty and SPEF files of
``build/handoff/`` byte for byte. The reference sessions ran
``build/derate602/handoff_reference.tcl``, a copy of ``flow/handoff.tcl`` with two
changes in the corner step:

- ``read_spef $spef`` reads the extracted SPEF once, in place of the loop that writes
  and reads the early and late copies with resistances scaled by 0.95 and 1.05.
- The session's net derates are set to 0.95 early and 1.05 late, in place of 1.0.

A link to ``flow/floorplan.tcl`` stands beside the copy, which sources that file from its
own folder. The worst slacks that the sessions printed are listed below. At the slow
corner the worst setup slack went from 35.4 to 36.1 ps with the wire derate in the views,
and at the fast corner the worst hold stayed at 9.3 ps, as in run 602.

======== ==================== ================ ================
Corner   Check                Net derate alone Derated views
======== ==================== ================ ================
slow     worst setup slack    35.4 ps          36.1 ps
slow     worst hold slack     27.1 ps          27.3 ps
fast     worst setup slack    350.9 ps         351.9 ps
fast     worst hold slack     9.3 ps           9.3 ps
======== ==================== ================ ================

``scripts/liberty_arc_delta.py`` reads a reference and a derated view of each corner. An
output's early arc is the group from ``clk`` with an ``sdf_cond``, and its late arc the one
without. Each table is read in the row of the given input slew, which must be one of its
points, so nothing is interpolated in slew. Along the load it is read linearly between
the two points around the given load, and below the first point on the line of the first
two points. The clock tree path tables have a slew axis alone. The script prints the
range of the change over the 43 outputs and both edges, and for the clock tree path the
larger change of rise and fall. It fails when a pin, arc or table is missing from either
view, when a slew is no point of a table, or when the two views hold different corners.

3 Results
=========

The figures of run 602 and the two readings of run 802 are listed below, as the derated
views less the reference ones.

======== ================ ====================== ====================== ====================== ======================
Corner   Reading          Clock to output, early Clock to output, late  Clock tree path, min   Clock tree path, max
======== ================ ====================== ====================== ====================== ======================
slow     run 602          -2.42 to -1.68 ps      +1.86 to +2.76 ps      -2.04 ps               +2.66 ps
slow     802, 10 fF       -2.42 to -1.68 ps      +1.86 to +2.76 ps      -2.04 ps               +2.66 ps
slow     802, first point -2.55 to -1.65 ps      +1.84 to +2.94 ps      -2.04 ps               +2.66 ps
fast     run 602          -2.45 to -1.65 ps      +1.88 to +2.78 ps      -2.04 ps               +3.37 ps
fast     802, 10 fF       -2.45 to -1.65 ps      +1.88 to +2.78 ps      -2.04 ps               +3.37 ps
fast     802, first point -2.77 to -1.70 ps      +1.85 to +2.98 ps      -2.04 ps               +3.37 ps
======== ================ ====================== ====================== ====================== ======================

Run 602's table was read at zero slew and 10 fF, as its text says, and every figure of
it came out again to the last digit. The first points give other figures, so the table
was not read there. The command and its output were::

    python3 scripts/liberty_arc_delta.py \
        build/derate602/reference/penkridge_cfr.slow.lib build/handoff/penkridge_cfr.slow.lib \
        build/derate602/reference/penkridge_cfr.fast.lib build/handoff/penkridge_cfr.fast.lib

    clock arcs, derated less reference, at 0 ps input slew and 10 fF
    corner   clock to output, early   clock to output, late    tree path, min   tree path, max
    slow     -2.42 to -1.68 ps        +1.86 to +2.76 ps        -2.04 ps         +2.66 ps
    fast     -2.45 to -1.65 ps        +1.88 to +2.78 ps        -2.04 ps         +3.37 ps
    slow: 20 of 43 outputs start their tables above 10 fF and are read on their first segment
    fast: 20 of 43 outputs start their tables above 10 fF and are read on their first segment

The rows at the first point came from the same line with ``--load first``. The first
load of each output's tables is its own capacitance, 0.2 to 16.8 fF. The 20 outputs that
start above 10 fF are bits of ``m_axis_tdata`` at 10.2 to 16.8 fF, and two ends of the
ranges come from them: -2.42 ps at the slow corner from ``m_axis_tdata[28]`` (16.8 fF) and
+2.78 ps at the fast corner from ``m_axis_tdata[25]`` (11.9 fF). The clock tree path
changes by -1.82 ps (rise) and -2.04 ps (fall) at its minimum at the slow corner, and by
+1.82 and +2.66 ps at its maximum. At the fast corner the minimum changes by -1.74 and
-2.04 ps and the maximum by +2.80 and +3.37 ps.

The script failed on three broken copies of the derated slow view in
``build/derate602/selftest/`` and named the fault each time, with exit status 1::

    liberty_arc_delta: selftest/late_arc_removed.slow.lib: pin m_axis_tlast has 1 early and 0 late arcs from clk, expected one of each
    liberty_arc_delta: selftest/pin_removed.slow.lib: no early cell_fall arc at pin scan_out[7] (4 arcs in one view alone)
    liberty_arc_delta: selftest/tree_table_removed.slow.lib: max_clock_tree_path has no cell_fall table

It also failed on a slew of 7 ps, which is no point of the tables, on a slow view paired
with a fast one, and on a file with an unclosed quote.

4 Not checked
=============

- The figures are readings of the tables, not timing at a top. At 10 fF, 20 outputs are
  read below the first point of their tables, a load under their own capacitance. The
  line of the first two points used there was not compared with the timer's reading of
  such a load.
- Only the zero-slew row was read.
- The reference views of run 602 were not found under ``build/``. Those of this
  run come from a copy of the current hand-off script with the two changes above, not
  from the script that run 602 used, and they agree with run 602 through the worst
  slacks and the figures of its table only.
- The DEF of ``build/final/`` was written at 11:12 on 24 December, after run 602. It was
  not compared byte for byte with the copy of the layout that run 602 used, which was
  not found under ``build/``.
- ``make handoff``, ``make views`` and the read-in were not run, and ``build/handoff/`` was
  not written. The views of releases 1.1 and 1.2 were not read.
