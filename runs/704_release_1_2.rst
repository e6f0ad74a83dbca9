=====================
Run 704: Release 1.2
=====================

1 Clean sign-off
================

Release 1.2 is commit e9f7f2f. The grade's figures were recorded with ``--record`` in
run 703, on a build whose design and flow inputs equal those of e9f7f2f. One
``make signoff`` then ran from a clean checkout of e9f7f2f, with ``build/`` linked to an
empty folder and a copy of the locked files beside the checkout. It rebuilt release 1.0
from the sources and signed it off, built the ECO of release 1.1 on its routed database
and signed that off, built the grade from its own synthesis and signed it off, and ran
every own check on all three blocks. It took 122 minutes and exited 0::

    SIGNOFF PASS penkridge_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_983: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on all three configurations. The rebuilt grade's DEF is
identical, byte for byte, to that of runs 702 and 703, and so are its delivered LEF,
Liberty, SDC and netlist. Release 1.0 came out with the figures of run 501, and 1.1
with those of run 605, though the flow's clock tree and routing hooks changed for the
grade.

============================== ============ ============ ============
Figure                         1.0          1.1          1.2
============================== ============ ============ ============
clock                          860.16 MHz   860.16 MHz   983.04 MHz
setup, SS, func                +47.8 ps     +44.8 ps     +31.7 ps
setup, SS, shift               +2,472 ps    +2,470 ps    +2,466 ps
hold, FF                       +9.1 ps      +6.1 ps      +9.2 ps
hold, SS                       +26.6 ps     +28.2 ps     +25.8 ps
power on the workload          62.38 mW     39.61 mW     43.33 mW
static drop, worst rail        1.21%        0.98%        1.05%
synthesized cells              70,325       70,478       72,407
SLVT share of cells            1.02%        1.02%        2.39%
utilization, routed            51.6%        51.6%        52.3%
register-file distance         35.9 um      35.9 um      25.9 um
hold buffers                   966          966          1,036
============================== ============ ============ ============

2 Own checks and hand-off
=========================

Every own check passed on the three blocks: the four-state checks of the RTL, the
synthesized and the final netlist, the scan shift through the eight chains (1,813 and
1,814 flops), the floorplan, M7 reservation (1,104 of 3,312 tracks, bands empty),
register-file distance and SLVT checks, the hand-off views with their checks and
read-in at the fixture top, the hold and path-class reports, and the self-tests, each
of which failed on its broken input as it should. The read-in of the views of each
release gave, against the block's own timing at one reference and a tolerance of
5.0 ps:

=======  ======  ====================================  ===========================================
Release  Corner  Worst difference                      Clock tree path, top against block
=======  ======  ====================================  ===========================================
1.0      slow    -3.5 ps (``scan_in[7]`` setup)        206.6 to 317.2 ps against 206.2 to 316.7 ps
1.0      fast    -3.3 ps (``scan_in[7]`` setup)        125.7 to 194.6 ps against 125.1 to 193.7 ps
1.1      slow    -3.6 ps (``scan_in[7]`` setup)        196.9 to 324.8 ps against 196.4 to 324.3 ps
1.1      fast    -3.3 ps (``scan_in[7]`` setup)        121.6 to 197.3 ps against 121.1 to 196.4 ps
1.2      slow    -2.0 ps (``s_axis_tdata[27]`` setup)  207.8 to 320.9 ps against 207.8 to 320.5 ps
1.2      fast    -1.6 ps (``s_axis_tdata[27]`` setup)  126.8 to 190.5 ps against 126.8 to 190.2 ps
=======  ======  ====================================  ===========================================

The grade's read-in runs with the fixture top clocked at 1,017.3 ps. Its self-test
failed on each of its seven broken views, among them a slow view given as the fast one
(-235.4 ps) and a setup check 10 ps longer (-10.5 ps).

3 Release bars and hand-off
===========================

On the same build, after ``make signoff``, the release bars of the sign-off command ran
on the grade's configuration with their own output folder::

    signoff run signoff/penkridge_cfr_983.toml --release -j 6 --out build/signoff/penkridge_cfr_983_release

They took 46 minutes and ended ``SIGNOFF PASS penkridge_cfr_983: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with the record check passing (18 of 18
items) and nothing open.

``make handoff RELEASE=1.2`` then ran on the same build in 4.5 minutes and exited 0. It
reran no layout stage: the routed timing reports and the copies of the final files, then
the views, their checks and the read-in of section 2, with the same figures (slow
-2.0 ps, fast -1.6 ps, functional constraints at 1,017.3 ps, shift at 5,000 ps).

4 Equivalence of the grade
==========================

The sign-off's own equivalence check passed with 2,463 of 44,423 compare points resting
on 20,000 random cycles. The project's full proof of the routed netlist against the
patched RTL (``make grade-equivalence-final``, the target that ``eco-equivalence`` is
for the ECO) is not part of ``make signoff`` for the grade. It ran after the release on
the build of run 703, whose final netlist equals this run's byte for byte, in 57 s with
exit 0, the netlist proved equal to the RTL with ``scan_en`` held at 0.

5 Not run
=========

DRC at seeds 2 and 3 ran on the build of run 703 and not again here. That build's
grade DEF equals this run's byte for byte, and its GDS has the same size and differs
only in 1,188 bytes of the structures' time stamps. CI (``.ci/run``) passed on a clean clone of e9f7f2f with an
empty HOME in 23 minutes; it builds 1.0 through global placement only, as before, since
the grade's RTL is release 1.1's.
