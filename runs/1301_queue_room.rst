==============================================================
Run 1301: Write Queue Assertion, Three Lanes and Release Run
==============================================================

1 Cause
=======

The solver's assertion ``queue_room`` compared the entries waiting in the write queue
plus the cycle's pushes with the six slots, and left out the entry that leaves in the
same cycle. With ``LANES = 3`` up to three Gram entries arrive in one cycle, and the
assertion fired on legal traffic: five waiting, two in and one out, or six waiting, one
in and one out. The entry that leaves is read in the cycle in which its slot may be
written again, so the queue holds six after such a cycle, which its six slots take. The
same assertion stands in releases 1.5 and 1.6, and release 1.7 uses release 1.6's RTL.

2 Fix
=====

Commit 1991a46 counts the cycle's pop in ``queue_room`` in ``r15/cfr_solver.sv`` and
``r16/rtl/cfr_solver.sv``::

    queue_room: assert ({1'b0, queue_count} + {1'b0, push_count} - 4'(queue_pop) <= 4'(QUEUE_DEPTH));

No other line of the RTL changed. Section 6.4.2 of the specification now derives the
queue's bound for two lanes (five) and for three (six), and section 10 gives ``LANES``
as 2 or 3.

3 Three lanes
=============

``make cases-lanes3`` builds copies of release 1.5's and release 1.6's RTL with the top's
``LANES`` default set to 3 and runs the locked testbench on every case of releases 1.4,
1.5 and 1.6 and on three new trains of ``tests/cases/lanes``, with the write queue's
monitor (``tb/queue_monitor.sv``) as a second top. The monitor keeps its own count of the
queue and stops a run at an occupancy over six. All 42 runs passed in 11 s:

=================== ============= =============== ================= =================
Cases               Occupancy     Cycles at six   Pushes a cycle    Waiting at burst
=================== ============= =============== ================= =================
lanes/short_files   6             76              3                 1
lanes/random_files  6             115             3                 1
r14/crowded         6             1               3                 0
r14/overrun         6             1               3                 0
lanes/full_files    5             0               3                 0
the other 16        3 to 5        0               3                 0 or 1
=================== ============= =============== ================= =================

Both releases gave the same figures. ``make cases-lanes3-selftest`` puts ``queue_room``
back in its old form: the short and random trains then fail on that assertion alone, on
both releases (18 and 37 failing cycles), with the bench passing and the monitor seeing
six and no more. A copy that pops no entry in a cycle with a push is stopped by the
monitor (``QUEUE FAIL cycle=929: occupancy 7``). The same 21 cases with two lanes, on
release 1.6's RTL with the monitor, peaked at five entries and two pushes a cycle (a run
by hand, not a make target).

The trains of 24 or more candidates that the fault report describes peaked at five
entries and never fired the old form. Six entries came with files of 13 to 21 entries,
and the old form fired only with 13 to 15, where the solver's row writes take the port
in the second cycle of pick 7's burst. This was measured; that full files cannot reach
six was read in the RTL and not proved. With ``LANES = 1`` all 21 cases fail on both
releases, 17 of them on ``pursuit_within_slot``.

4 Release run
=============

One ``make signoff`` of a clean clone of commit 1991a46 with an empty build folder
started at 12:02 and ended at 14:57 (10,472 s, 175 minutes) with exit 2. The eight
sign-off runs passed, each with its record equal::

    SIGNOFF PASS penkridge_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_983: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_15: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_16: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_17: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed. The full equivalence proofs of the routed netlists of releases
1.0 to 1.6 ended with exit 0. Release 1.6's lane passed its power by window (steady part
31.981 mW), its register proof (552 registers proved, 373 checked-bank registers as cut
points, 60 of 60 ports and macro pins), its 18 lockstep cases and its gate proof report
(431 of 431). Release 1.7's lane passed the byte compare of its RTL with release 1.6's,
its post-tree estimate (34.881 mW), its own checks with the steady part at 34.636 mW and
its 36 netlist cases. The one failure was release 1.7's own full proof of the routed
netlist, without an answer (exit 2, ``INCONCLUSIVE: no-proof``), as in run 1202.

Commit 7dd2ea3 merges the split window gate's 13 copies back onto the gate in a copy of
the routed netlist before that proof, after checks of each copy's cell, clock source,
enable and scan enable. On the same build, with the clone moved to 7dd2ea3 (no RTL or
layout file differs), ``make r17-merge-gates-selftest`` refused its nine broken inputs
and merged the real netlist (13 copies, 69 loads moved, 201 registers), and ``make
r17-equivalence-final FINAL_GIVEN=1`` ended with exit 0 in 43 s: 1,384 of 1,384 compare
points, the claim and counts of release 1.6's routed proof. The merge itself rests on the
script's structural checks, not on the proof.

The figures of the three releases whose RTL changed read as before, from each
configuration's ``report.json`` in this build:

======== ============== ============== ============== ========= ==========
Release  Setup, SS      Hold, FF       Hold, SS       Power     Drop
======== ============== ============== ============== ========= ==========
1.5      +53.7 ps       +9.9 ps        +29.6 ps       39.71 mW  0.86%
1.6      +53.4 ps       +9.4 ps        +25.0 ps       30.74 mW  0.86%
1.7      +30.5 ps       +9.9 ps        +27.0 ps       33.20 mW  0.92%
======== ============== ============== ============== ========= ==========

The memory peaked at 39.3 of 47 GB by the one-minute samples, at 12:48.

5 What the mend left unchanged
==============================

The synthesized netlists of releases 1.5, 1.6 and 1.7 in this build are byte for byte
those of a synthesis of the commit before the mend (87dfb0b) made beside it. The final
DEF and netlist of each are byte for byte those of their earlier builds, so their
layout pictures, DRC seeds and figures stand:

======== ================================ ====================================
Release  Final DEF and netlist, MD5        Earlier build
======== ================================ ====================================
1.5      90929569... and 03984940...       run 1004
1.6      154e196a... and a844f72c...       runs 1103 and 1104
1.7      f95aea3e... and ecbbccc1...       runs 1202 and 1203
======== ================================ ====================================

6 Release bars
==============

On the same build, ``signoff run`` with ``--release`` and its own ``--out`` passed on
each release whose RTL changed, each with its record equal::

    signoff/penkridge_cfr_15.toml --release   SIGNOFF PASS penkridge_cfr_15: 30 passed   24 min 7 s
    signoff/penkridge_cfr_16.toml --release   SIGNOFF PASS penkridge_cfr_16: 30 passed   22 min 4 s
    signoff/penkridge_cfr_17.toml --release   SIGNOFF PASS penkridge_cfr_17: 30 passed   23 min 51 s

Each line also named antenna, rebuilt, levels and faults as not applicable. The clone
was moved from 1991a46 to 7dd2ea3 at 15:01, during release 1.5's run and before release
1.7's. The commits between change no RTL, constraint, layout configuration or sign-off
configuration. In the make files they change only the routed proof's step and add
targets, and they add the three-lane runs, the merge script and documents. Release 1.7's report gave setup +30.5 ps, hold +9.9 ps and
33.205 mW, 53,070 timed endpoints and 61,579 synthesized cells.

``make handoff RELEASE=1.7`` then ended with exit 0 in 7 min 48 s on the same build. It
ran the post-tree power run again, left the final DEF and netlist byte for byte as they
were, and delivered the nine views and the spare list (912 cells in 38 islands, none
used). The read-in at release 1.5's 43-band fixture top passed at 983.04 MHz::

    PASS timing slow: 88 pins, worst difference -1.8 ps (s_axis_tdata[31] setup), tolerance 5.0 ps
    PASS timing fast: 88 pins, worst difference -1.7 ps (s_axis_tdata[31] setup), tolerance 5.0 ps
    PASS layout: cfr_path_top with penkridge_cfr at r0 *1 25.92,21.6, ... 0 faults

The layout pictures of run 1202 (``runs/1202_routed_block.png``, ``runs/1202_units.png``,
``runs/1202_clock_tree.png``) stand for release 1.7's layout, whose DEF is the same file.
The views of releases 1.5 and 1.6 were not delivered again in this build.

7 CI
====

``.ci/run`` with an empty home folder on a clean clone of commit b1b5020, beside the
release run, passed in 1,272 s, and on a clean clone of 438c533, which holds the merge
and this record, in 1,277 s. Both ran ``make test`` with the three-lane runs and their
self-test, ``make r16-flow-ci`` and ``make r17-ci``.
