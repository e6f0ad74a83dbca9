===========================
Run 605: Release 1.1
===========================

1 Clean sign-off
================

Release 1.1 is commit f90da6e. Its ECO figures were recorded with ``--record`` on the
build of run 604 (commit e2d1646), whose design inputs equal those of f90da6e. One
``make signoff`` then ran from a clean checkout of f90da6e, with ``build/`` linked to an
empty folder and a copy of the locked files beside the checkout. It rebuilt release 1.0
from the sources, signed it off with its unchanged record, built the ECO on its routed
database, signed that off, and ran every own check on both blocks. It took 72 minutes
and exited 0::

    SIGNOFF PASS penkridge_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on both configurations, so the rebuilt 1.0 block lies within
2% of its figures of run 501, and the ECO block within 2% of those of run 604. The main
figures are listed below.

============================== ============ ============
Figure                         1.0          1.1 (ECO)
============================== ============ ============
setup, SS, func                +47.8 ps     +44.8 ps
setup, SS, shift               +2,472 ps    +2,470 ps
hold, FF                       +9.1 ps      +6.1 ps
hold, SS                       +26.6 ps     +28.2 ps
power on the workload          62.38 mW     39.61 mW
static drop, worst rail        1.21%        0.98%
mean clock latency, SS         280.3 ps     283.7 ps
register clock skew            31.0 ps     35.3 ps
synthesized cells              70,325       70,478
utilization, routed            51.6%        51.6%
mutants caught                 96.7%, 75%   96.7%, 75%
RTL lines and branches         99.5%, 97.4% 99.5%, 97.4%
frozen against 1.0             (none)       13 added, 0 moved, 76 nets
DRC violations                 0            0
============================== ============ ============

2 Own checks and hand-off
=========================

Every own check passed on both blocks: the four-state checks of the RTL, the
synthesized and the final netlist, the scan shift through the eight chains, the
floorplan, register-file distance and SLVT checks, the hand-off views with their
checks and read-in at the fixture top, and the self-tests, each of which failed on its
broken input as it should. For the ECO block the equivalence of the final netlist with
the patched RTL (exit 0), the paths report and the hold report (966 buffers, as in
1.0) ran as well. The read-in of the views of release 1.1 gave, against the block's own
timing at one reference and a tolerance of 5.0 ps:

======== =================================== ==========================================
Corner   Worst difference                    Clock tree path, top against block
======== =================================== ==========================================
slow     -3.6 ps (``scan_in[7]`` setup)      196.9 to 324.8 ps against 196.4 to 324.3 ps
fast     -3.3 ps (``scan_in[7]`` setup)      121.6 to 197.3 ps against 121.1 to 196.4 ps
======== =================================== ==========================================

The views of release 1.0 from the same run read in at -3.5 and -3.3 ps. ``make
handoff`` runs the same views target for release 1.1 that ``make signoff`` ran here.

3 Continuous integration
========================

``.ci/run`` ran on a clean clone of f90da6e with an empty home folder and exited 0 in
19.6 minutes: the model tests, the case check, 18 of 18 reset runs from random states,
lock, design, bench, coverage and mutants of 1.0, lock, design and bench of the ECO's
patched copy, and the flow through global placement with its checks, equivalence and
early sign-off.

4 Release bars
==============

``signoff run signoff/penkridge_cfr_eco1.toml --release`` then ran on the build of
this run, in 39 minutes, with nothing open in ``signoff/pending`` or ``tb/pending``::

    SIGNOFF PASS penkridge_cfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

5 Not checked
=============

- ``--record`` was not run again on the 1.0 configuration, whose rows stay those of
  run 501. Its record check passed in this run.
