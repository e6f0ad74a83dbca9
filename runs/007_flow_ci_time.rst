=====================================
Run 007: Duration of flow-ci
=====================================

1 Cause
=======

``make flow-ci`` must finish well inside the CI time. It was run with ``-k`` on a
clean copy of commit d9b13a0, so that the steps after the failing placement check
still ran.

2 Figures
=========

The whole target took 9 min 44 s of wall time (29 min 49 s of CPU). The steps are
listed below.

========================================= =========== ==============================
Step                                      Time        Result
========================================= =========== ==============================
synthesis to global placement             about 75 s  70,333 cells synthesized
ci_checks func                            about 20 s  FAIL, 16 loose supply pins
ci-checks-selftest (five broken inputs)   about 60 s  each failed with its own fault
equivalence, synthesized and placed       about 90 s  both EQUIVALENT
signoff --early                           about 6 min PARTIAL, 4 passed
========================================= =========== ==============================

The worst setup slack at global placement was +10.7 ps (func, slow corner, ideal
clock). The only fault is the one of run 004: the scan output buffers that the
stitch hook inserts have no supply net.

After ``make place equivalence-place`` on the same copy (77 s), the worst setup slack
was +23.3 ps, from ``lane[0].u_lane.square_q_cross[14]`` to
``u_candidate_rf.g_lane[0].magnitude[34]`` (the lane's squared magnitude written
back into the candidate file), and hold before repair -14.0 ps. The placed
netlist (74,067 cells, 5,951 SLVT, 12,045.9 um2) was EQUIVALENT to the RTL.

3 Not checked
=============

Without ``-k``, as CI runs it, the target stops at the failing placement check
until the stitch hook joins its buffers to the supplies.
