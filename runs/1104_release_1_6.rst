=========================
Run 1104: Release 1.6
=========================

1 Cause
=======

Release 1.6 is released from one build of a clean checkout of commit ed400be, the
closing commit of its design, flow and checks. Later commits change only the lanes'
``-j`` of ``make signoff`` (9542975), run records, the README and the notes. The build
ran ``make signoff`` with ``SIGNOFF_JOBS=6``, ``signoff run`` with ``--release`` and
with ``--record`` on release 1.6's configuration through the same two sign-off slots,
and then ``make handoff RELEASE=1.6``.

2 Verdicts
==========

``make signoff`` ended with exit 0 after 8,533 s (142 minutes) and gave the lines below,
each with its record equal to ``runs/signoff.csv`` as committed::

    SIGNOFF PASS penkridge_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS penkridge_cfr_eco1: 30 passed
    SIGNOFF PASS penkridge_cfr_983: 30 passed
    SIGNOFF PASS penkridge_cfr_13: 30 passed
    SIGNOFF PASS penkridge_cfr_14: 30 passed
    SIGNOFF PASS penkridge_cfr_15: 30 passed
    SIGNOFF PASS penkridge_cfr_16: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on all seven releases, and the seven full equivalence proofs of
the routed netlists against their RTL ended with exit 0. Release 1.6's lane also passed
its power by window (workload 30.750 mW over the whole run and 31.981 mW over the steady
part, crowded 22.620 and 23.343 mW, random 20.729 and 20.938 mW, equal to run 1103 to
the last digit), its register proof against release 1.5 (552 registers and 60 ports and
macro pins proved equal, 373 registers of checked banks as cut points, three new timer
flops), its 18 lockstep cases and its gate proof report (431 of 431).

The release bars passed, and ``--record`` changed no figure::

    signoff run signoff/penkridge_cfr_16.toml --release   SIGNOFF PASS penkridge_cfr_16: 30 passed   57 min 37 s
    signoff run signoff/penkridge_cfr_16.toml --record    SIGNOFF PASS penkridge_cfr_16: 29 passed   40 min 13 s
                                                          runs/signoff.csv unchanged

``make handoff RELEASE=1.6`` ended with exit 0 in 1 min 33 s. Its read-in at the
43-band fixture top passed at 860.16 MHz with the worst difference at -2.0 ps (slow)
and +2.2 ps (fast), its layout merge found 0 faults, and its spare list holds 912 cells
in 38 islands, none used. The clone held no changed file afterwards.

3 Build
=======

The release build's final DEF and netlist are byte for byte the development build's of
run 1103 (MD5 154e196a... and a844f72c...), so the layout pictures and DRC seeds of run
1103 stand for it. Release 1.6's sign-off figures are those of run 1103: power 30.74 mW,
setup +53.4 ps, hold +9.4 ps, clock skew 48.9 ps and drop 0.86%.

The lanes ran four at a time, since ``make signoff`` passed ``-j 4`` to five lanes, so
release 1.6's lane started after about 75 minutes, when the first lane ended. Commit 9542975
runs every lane at once. A one-minute sample of the machine's memory peaked at 41.9 of
47 GB, at the time the four lanes' layouts and two sign-off runs met. The sign-off slots
held at most two sign-off or power runs at once. Beside the build ran only the DRC
seeds of run 1103 and a few short simulations of mutants, in its first 35 minutes.

4 CI
====

``.ci/run`` with an empty home folder on a clean clone of commit 141afa9 (the code of
9542975 and the records before this run's), alone on the machine, passed in 816 s. It
ran ``make test`` with release 1.6's bench, cases, resets, phase, hold and lockstep
checks, then ``make r16-flow-ci``. A first run on e320dfa, beside other runs, had passed
in 931 s.
