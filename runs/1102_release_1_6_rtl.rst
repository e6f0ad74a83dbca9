===========================================
Run 1102: Release 1.6 RTL and Verification
===========================================

1 Cause
=======

Release 1.6's RTL puts the banks of the plan (Penkridge-CFR Block Specification, section
12) behind 79 new clock gates, on release 1.5's RTL, after the reading of the plan
(Penkridge-CFR Design Review, section 8). This run verified it against release 1.5 by
the split proof of finding 21 and by the benches. Every figure below is from commit
88badd8 and the files before it, on the RTL assembled by ``make r16-rtl``.

2 Gates
=======

The gates added are listed below. No register with a reset sits behind a new gate,
except the configuration's event kind bits and ``commit_shift``, whose gates are forced
open in reset.

================================= ===== ===== ================================================
Units                             Gates Flops Enables
================================= ===== ===== ================================================
loader                            21    1,437 ``slot_start``, ``next_read``, stage valids
update lanes (7 each)             14    1,564 ``stream_enable``, stage valids
pick tree (one a stage), picks    4     457   ``tree_enable``, ``select_ahead``
solver (10), inverse root (6)     16    1,082 issue, stage valids, the root's requests
pulse adder                       9     1,275 ``slot_start``, ``capture_valid``, stage valids
egress                            4     246   ``slot_start``, ``drain_begin``, status, read
ingress                           8     535   sample, square and magnitude valids, peaks
configuration                     3     299   event kinds, kernel write, commit select
total                             79    6,895
================================= ===== ===== ================================================

The plan's tree had a gate for each group and the configuration a gate for each event
stage. Both became one gate a stage, because separate clocks on parts of one array were
flagged as multiple drivers. The flops behind gates rise from 5,132 in release 1.5 to
12,027 of 12,800 (the synthesized count of run 1103, with 9 flops back on ``clk`` that
release 1.5's synthesis had removed).

3 Proof against release 1.5
===========================

The split proof has three parts, listed below.

========================================== ===================================================
Part                                       Result
========================================== ===================================================
register proof (``make proof-r16``)        543 registers, 60 ports and macro pins proved
                                           equal; 382 registers of checked banks as cut
                                           points; three new timer flops named with their
                                           reason; 157 s
lockstep checker (``make checks-r16``)     18 cases pass: the 12 locked ones, release 1.5's
                                           five and ``r16/reset_phases``; every port equal in
                                           every cycle, 357 bank rows, 19.2 million compares
gate proof report (``gate-proof-r16``)     431 of 431 gated registers proved (128) or
                                           checked (303)
random-start resets with the checker       30 of 30
long status run with the checker           14,683,667 cycles, 0 failures
long random run with the checker           8,192 windows, 3,671,827 cycles, 0 failures
========================================== ===================================================

The register proof holds under two constraints, the write queue's head below six
(covered by the assertion ``queue_head_in_range``) and ``scan_en`` at 0. Its second pass
frees each checked register except where its reader condition holds, which checks the
argument of section 12.1. Eight misses remain there, the solver's ``inv`` entries, which
take the inverse root's answer in a cycle that only the assertion ``root_answer_ready``
and the checker tie to the request. The macros' behaviour is taken from their models.

4 Benches and mutants
=====================

The results on release 1.6's RTL are listed below.

============================================= ==============================================
Run                                           Result
============================================= ==============================================
locked bench, 12 locked cases (``bench-r16``) pass; pick cycles 22, latency 1,364, slot 448
release 1.5's five cases and r16/reset_phases pass on releases 1.6 and 1.5 (``cases-r16``)
reset phase claims                            69 of 69 agree with the phase monitor
random-start resets                           30 of 30 (``reset-random-r16``)
four-state check on the RTL                   3,652 cycles, no unknown data beat
output hold after the status words            pass on both releases, fails on release 1.5's
                                              surviving ``read_1`` mutant in 18 of 18 cases
enable mutants (one cycle late, first cycle   144: 138 caught by the locked bench, 2 by its
dropped, each new gate)                       two-state run only, 4 survivors
changed units' mutants (sign-off's draw)      86.7% of 30, 90.0% of 20 control
changed units' coverage                       99.4% lines, 95.0% branches
============================================= ==============================================

The four surviving enable mutants delay or drop the second and final stages of the
pick tree. ``tree_enable`` is open three cycles before each selection, and those stages
need only the last two and the last one, so no test can tell the mutants from the design
(``r16/checks/survivors.tsv``). The pivot gate's two mutants pass the locked bench in
the four-state simulator, because its beat comparison treats an unknown bit as a match,
and fail it in the two-state run of ``scripts/run_bench.sh`` (17 of 18 cases) and in the
checker. The changed units' survivors are the pursuit controller's reset register held
at 1, the pulse RAM gate's test pin held at 0 and ``pursuit_seen`` inverted (as in
release 1.5), and three new ones: bit 6 of the inverse root's ``q_2 * square_2``
product held at 1, ``stream_enable`` held at 1 at lane 1's operand gate, and
``pivot_state == PIVOT_HOLD`` held at 1 in ``pivot_request``. The second opens a gate
in every cycle, which is release 1.5's clocking, so it cannot change a value. The
product bit lies in bits 8:0 of ``product_low_3``, which enter the root's sum where the
other addends are zero and can never carry (a SAT proof of the stage against the mutant
passed, and the same proof on bit 9 failed as it must); the 18 cases pass on it, and the
lockstep checker fails it on 358 of 608 reads of the bank on the workload. The
``pivot_request`` mutant requests the root in every cycle with the loader's tag, so
``rsqrt_valid`` and the answers read at ``stage_valid[9]`` and ``inverse_write_enable``
are unchanged, and only the root's gates stay open. The 18 cases and the checker pass
on it. The stage tags and valids of two root copies, one with the mutant, were proved
equal by k-induction at depth 12, and the proof of the data path was stopped undecided
after about 20 minutes, so that part rests on reading the RTL.

Release 1.5's two survivors were analysed. The egress's ``issue_read`` held at 1 in
``read_1`` changes ``m_axis_tdata`` only while ``m_axis_tvalid`` is low, and the new
hold check kills it. The window bank's ``loader_read_enable`` held at 1 in
``loader_hit`` adds window RAM reads that no other role shares in the slot schedule,
and changes ``m_axis_tdata`` only between a reset and the first beat after it, where
the design's own ``tdata`` also changes, so no test at the ports can kill it.

5 Checks of the checks
======================

The checker stopped on a banks row that names no register and on a reader condition
that names no signal, and fired at cycle 784 on a loader stage gate delayed by a cycle
(the bench's first mismatch came at cycle 1,689). The register proof failed on the
egress word gate opened by ``read_1`` alone, and its reader pass found ``load_done``
reading a checked bank a cycle late. The reset phase check failed on a flipped phase,
and the hold check on the mutant above.

6 Open
======

The proof assumes the macros' models and takes the RTL's unknown constants as 0. The
phase monitor infers activity from release 1.5's signal names. The banks table was
drafted from the plans by a script that is not kept, and is maintained by hand.
