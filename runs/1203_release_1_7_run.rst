==========================================================
Run 1203: Release 1.7 Release Run, Started and Not Ended
==========================================================

1 Cause
=======

The release run of release 1.7 is one ``make signoff`` of all eight releases from a clean
checkout, with memory sampled each minute (finding 28), then ``--release`` and ``make
handoff RELEASE=1.7`` on the same build. It was started from a clean clone of commit
6d0b77e at 02:40 with an empty build folder, in six lanes with two layout slots and two
sign-off slots. Two earlier starts from commits dc1ace2 and 1153d2e were stopped within
ten minutes, when the development build's own checks showed that release 1.7's lane
would fail on two faults of the checks themselves (run 1202, section 5).

The session ended before the run did. What it had given by then is recorded below; the
run itself did not end, so it is no release run, and it must be made again.

2 What the run gave
===================

By 05:13 every one of the eight sign-off runs had ended with SIGNOFF PASS, each with
its record check:

.. code-block:: text

   SIGNOFF PASS penkridge_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS penkridge_cfr_13: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS penkridge_cfr_16: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS penkridge_cfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS penkridge_cfr_983: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS penkridge_cfr_15: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS penkridge_cfr_14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS penkridge_cfr_17: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full equivalence proofs of the routed netlists of releases 1.0, 1.1, 1.2, 1.3, 1.4,
1.5 and 1.6 ended with exit 0. Release 1.6's lane passed its power by window (six
windows), its register proof (552 registers proved, 373 checked banks as cut points, 60
of 60 ports and macro pins) and its gate proof report (431 of 431). Release 1.7's
post-tree power run passed at 34.881 mW. No make step of any lane had failed by 05:13.

Release 1.7's routed DEF and netlist in this build are byte for byte those of the
development build of run 1202 (MD5 f95aea3e... and ecbbccc1...), and the post-tree
estimate read the same 34.881 mW, so the development build's sign-off, record and own
checks stand for this layout. The development build was laid out a third time by ``make
handoff RELEASE=1.7`` (exit 0 in 11 minutes 25 seconds, with the read-in at 983.04 MHz
and the spare list of 912 cells) and gave the same DEF again.

The memory peaked at 38.6 GB of 47 GB by the one-minute samples up to 05:10, with the
six lanes, two layout slots and two sign-off slots.

3 Not done
==========

The run did not end: release 1.7's own checks, its full proof and its netlist cases in
this build, the run's total time and exit status, ``--release`` on release 1.7's
configuration and the hand-off of this build are missing. The layout slots held the
release 1.7 lane's slot while its post-tree power run waited for a sign-off slot, from
02:55 to about 04:20, which made it the last lane.
