=====================
Run 804: Release 1.3
=====================

1 Clean sign-off
================

Release 1.3 is commit 90ab40f. Its figures were recorded with ``--record`` in run 803,
on a build whose design and flow inputs equal those of 90ab40f. One ``make signoff``
then ran from a clean checkout of 90ab40f, with ``build/`` linked to an empty folder and
a copy of the locked files beside the checkout. It rebuilt release 1.0 from the sources,
the ECO of release 1.1 on its routed database, the grade and release 1.3 from their own
synthesis, signed off each, and ran every own check and the full equivalence proof of
the routed netlist on all four. It took 3 h 12 min, with CI, two DRC seeds and the
release bars running beside it for part of the time, and exited 0::

    SIGNOFF PASS penkridge_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_983: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_13: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on all four configurations (18 of 18 items each). The rebuilt
DEF and final netlist of release 1.3 are identical, byte for byte, to those of run 803.
The equivalence proofs of the four routed netlists against their RTL each ended with
exit 0 (release 1.3's with its 936 spare cells in the netlist).

2 Own checks
============

Every own check passed on the four blocks: the four-state checks, the scan shift
through the eight chains, the floorplan, M7 band, register-file distance and SLVT
checks, the views with their checks and read-in, the hold and path-class reports, the
self-tests, and on release 1.3 the spare check and its self-test (4 of 4 cases). The
read-in of each release's views at the fixture top gave, against a tolerance of 5.0 ps:

=======  ======  ==========================================
Release  Corner  Worst difference
=======  ======  ==========================================
1.0      slow    -3.5 ps (``scan_in[7]`` setup)
1.0      fast    -3.3 ps (``scan_in[7]`` setup)
1.1      slow    -3.6 ps (``scan_in[7]`` setup)
1.1      fast    -3.3 ps (``scan_in[7]`` setup)
1.2      slow    -2.0 ps (``s_axis_tdata[27]`` setup)
1.2      fast    -1.6 ps (``s_axis_tdata[27]`` setup)
1.3      slow    -1.0 ps (``m_axis_tdata[11]`` setup)
1.3      fast    -0.7 ps (``scan_in[5]`` setup)
=======  ======  ==========================================

3 Release bars and hand-off
===========================

On the same build, once release 1.3's routed block was written, the release bars ran on
its configuration with their own output folder::

    signoff run signoff/penkridge_cfr_13.toml --release -j 6 --out build/signoff/penkridge_cfr_13_release

They ended ``SIGNOFF PASS penkridge_cfr_13: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, with the record check passing and nothing open.

``make handoff RELEASE=1.3`` then ran on the same build in 3 min 54 s and exited 0. It
reran no layout stage. It wrote the views into ``build/r13/handoff``, passed their
checks and the read-in of section 2 (functional constraints at 1,162.6 ps, shift at
5,000 ps), and wrote the spare list::

    spare list: 936 spare cells in 39 islands, 126.23 um2, written to .../build/r13/handoff/penkridge_cfr.spares.csv, all in penkridge_cfr.v with the same cells

4 CI and not run
================

CI (``.ci/run``) passed on a clean clone of 90ab40f with an empty HOME in 24 minutes,
beside the clean sign-off. It builds 1.0 through global placement only, as before.
DRC at seeds 2 and 3 ran on the build of run 803, whose DEF equals this run's, and not
again here.
