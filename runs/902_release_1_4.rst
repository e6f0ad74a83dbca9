===============================
Run 902: Release 1.4, Clean Run
===============================

1 make signoff from a clean checkout
====================================

Commit b73d376 was cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_JOBS=7`` ran its three lanes side by side: 1.0 and its ECO, the
grade, and release 1.3 with its fix. The first attempt, at commit 38114a9, stopped at the
floorplan in every lane, because the layout flow's make took the top's jobserver and ran
a rule before the file that another rule writes for it; b73d376 runs each lane with
``-j 1``.

The sign-off verdicts of the run are listed below.

============= ================================================================== ==========
Release       Verdict                                                            Record
============= ================================================================== ==========
1.0           SIGNOFF PASS penkridge_cfr: 29 passed                              equal
1.1           SIGNOFF PASS penkridge_cfr_eco1: 30 passed                         equal
1.2           stopped by hand after its ``frozen`` check failed (see below)      not reached
1.3           SIGNOFF FAIL penkridge_cfr_13: 29 passed; failed: frozen           equal
1.4           SIGNOFF PASS penkridge_cfr_14: 30 passed                           equal
============= ================================================================== ==========

The grade's and release 1.3's ``[frozen]`` tables compare their layout with release 1.1's
final DEF. The lanes started both sign-off runs before the block lane had made that DEF,
so each failed its ``frozen`` check with ``frozen.start: there is no file
build/eco1/final/penkridge_cfr.def``. The grade's run was stopped once its check had
failed, to free its slot. Commit b8bd993 makes the block lane build 1.0 and its ECO first
and the other lanes wait for it. Both sign-off runs were then repeated on the same build
of b73d376, each through the same slot script (section 2). A full ``make signoff`` with
b8bd993 was not run.

Release 1.3's and release 1.4's final DEF and netlist in this build are byte-identical to
those of the development build of run 901, on which run 901's record, DRC seeds and own
checks ran. The GDS files differ in their time stamps.

2 Repeated sign-off runs and release bars
=========================================

Release 1.3's sign-off was repeated with ``signoff run signoff/penkridge_cfr_13.toml
-j 7``, the grade's with ``signoff/penkridge_cfr_983.toml``, and the release bars with
``signoff run signoff/penkridge_cfr_14.toml --release -j 7`` and an output folder of
their own, each waiting for one of the two sign-off slots. None of the three had ended
when this record was written.

3 Hand-off
==========

``make handoff RELEASE=1.4`` was not yet run on this build when this record was
written. Release 1.4's views, their checks and the read-in at the fixture top passed in
the spares lane of ``make signoff`` (``r14-signoff-checks``): -1.0 ps slow and -0.7 ps
fast against 5.0 ps, as in run 901.

4 Not run or open
=================

- A full ``make signoff`` with the lane order of b8bd993 was not run.
- The repeated sign-off runs of release 1.3 and the grade, the release bars and the
  hand-off had not ended when this record was written.
- Every own check and full equivalence proof of 1.0, 1.1, the grade and release 1.3
  passed in the lanes; release 1.4's were still running.
