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
-j 7``, the grade's with ``signoff/penkridge_cfr_983.toml``, and the release bars ran
with ``signoff run signoff/penkridge_cfr_14.toml --release -j 7`` and an output folder of
their own, each through the same slot script on the same build::

    SIGNOFF PASS penkridge_cfr_13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_983: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_14: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

``make signoff`` itself ran 159 minutes and ended with exit 2, on the two ``frozen``
failures alone. In its lanes every own check of the five releases passed, with the
full equivalence proof of each routed netlist (exit 0 for 1.0, 1.1, the grade, 1.3 and
1.4), release 1.4's cone comparison (2 registers against release 1.3, 0 against its own
synthesis), its masks (M2, M3, V1, V2; 17 base layer/datatypes unchanged) and the
router's rule check over the fix region (0 violations).

3 Hand-off
==========

``make handoff RELEASE=1.4`` on the same build ran 18 minutes and ended with exit 0. It
delivered the LEF, the Liberty views of both corners, the netlist, the SPEF, the SDC of
both modes at 860.16 MHz and the GDS, with ``penkridge_cfr.spares.csv`` (936 spares, 29
marked used, checked against the delivered netlist) and ``penkridge_cfr.masks.txt``::

    PASS views: 0 failed
    PASS timing slow: 88 pins, worst difference -1.0 ps (m_axis_tdata[11] setup), tolerance 5.0 ps
    PASS timing fast: 88 pins, worst difference -0.8 ps (scan_in[5] setup), tolerance 5.0 ps
    compare gds: masks changed: M2, M3, V1, V2
    abstract: equal to release 1.3's

The read-in's self-test ran in the spares lane of ``make signoff`` and failed on each of
its broken views, as it should.

4 Not run or open
=================

- A full ``make signoff`` with the lane order of b8bd993 was not run; the two sign-off
  runs that the old order broke were repeated on the same build and passed.
- CI (``.ci/run``) ran on a clean clone of 38114a9 with an empty HOME and passed in 17
  minutes; the later commits change the lanes of ``make signoff`` and documents only.
