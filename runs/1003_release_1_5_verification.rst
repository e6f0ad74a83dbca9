=============================================
Run 1003: Release 1.5 Verification and Record
=============================================

1 Cause
=======

Release 1.5 must keep release 1.4's function bit for bit with a new solver schedule.
This run gathers its verification outside the sign-off command: release 1.5's own
cases on both releases, the random-start resets, the long runs that reach window
32,768 and 8,192 random windows, and the mutants and coverage of the changed modules.
It also records the sign-off record of release 1.5 on the development build.

The development sign-off (``signoff run signoff/penkridge_cfr_15.toml --record -j 7``
on the build of run 1002, commit 7bfb5a0's files) gave ``SIGNOFF PASS`` with 29 checks
and wrote release 1.5's rows of ``runs/signoff.csv`` (commit 7bfb5a0): setup +53.7 ps,
hold +9.9 ps, power 39.709 mW, cell area 10,678.3 um2, die 26,161 um2 (aspect 1.501),
60,807 synthesized cells and ``frozen`` passing on ports and pin order against
release 1.4's final DEF. The full equivalence proof of its routed netlist against
release 1.5's RTL ended with exit 0. That build was on a machine that was then
replaced, and its report files were lost with it; run 1004 rebuilt the block from a
clean checkout of 758e01a (7bfb5a0 with a make target and records added), and its
sign-off excerpts stand for both.

The runs of sections 2 to 5 were made again in this session on commit 7bfb5a0's
files in the development checkout (RTL copies made by ``make r14-rtl r15-rtl``), and
the figures below are those of these runs.

2 Directed cases and resets
===========================

Release 1.5's cases (``tests/cases/r15``, written by ``model/gen_cases.py --release
1.5``) run on the locked testbench beside release 1.4's 12 cases. ``make cases-r15``
runs them on release 1.5's RTL and on release 1.4's, and ``make reset-random-r15``
runs release 1.4's reset cases and ``r15/reset_mid_solve`` from random register and
memory values at six seeds. Both are part of ``make test``, and the figures are from
a run of ``.ci/run`` on a clean clone of commit 7bfb5a0 with an empty home folder
(section 6 of run 1004).

==================== ====== ====== ============ ================================
Case                 Cycles Beats  Uncorrected  Content
==================== ====== ====== ============ ================================
r15/worst_tail       9,872  4,662  0            K = 8, 24 candidates, the last
                                                Gram entries at the end of pick
                                                7's stream; 389 of 447 pursuit
                                                cycles (run 1001)
r15/k_zero           8,080  3,626  0            windows with no candidate
r15/excluded         5,392  2,072  0            picks below the pivot floor and
                                                excluded picks
r15/kernel_mid_solve 7,764  2,849  4            kernel packet beats in mid-solve;
                                                the four windows leave
                                                uncorrected, as in release 1.4
r15/reset_mid_solve  30,333 7,752  0            nine resets inside a worst-tail
                                                window's pursuit slot
==================== ====== ====== ============ ================================

All five cases passed on both releases' RTL (``5 passed, 0 failed`` twice), and the
random-start resets passed at every seed (``reset-random-r15: 24 passed, 0 failed``:
release 1.4's three reset cases and ``r15/reset_mid_solve`` at six seeds). The sign-off
command's bench on release 1.5's RTL (``make bench-r15``, release 1.4's 12 locked
cases) passed with 15 of 15 items, with 22 cycles a pick iteration, 1,364 cycles of
latency and 448 cycles a slot.

3 Window 32,768
===============

``make long-status`` (release 1.4), ``make long-status-r15`` and ``make
long-status-mutant`` run ``tb/long_status_tb.sv``, a bench of its own outside the
locked files, over 14,683,667 cycles (32,772 windows), with the stimulus and the
expected status words written by the model (``scripts/long_status.py``). The mutant
is release 1.4's RTL with the egress's status select held at 0
(``r15/status_select_mutant.patch``), which survived every case of release 1.4.

================== ======= ================================================================
RTL                Result  Lines of the log
================== ======= ================================================================
release 1.4        pass    ``CHECKED window 32768 status 00058000 0a70d005 00000000``,
                           ``SUMMARY ... windows 32772 checked 14 of 14 ... failures 0``
release 1.5        pass    ``CHECKED window 32768 status 00058000 0b50d005 00000000``,
                           ``failures 0``
status-select      fail    ``MISMATCH window 32768 status word 0 cycle 14682188``,
mutant                     ``got 00058001 ..., expected 00058000``, ``failures 1``
================== ======= ================================================================

Status word 1 differs between the releases only in its pursuit cycles field, as the
specification allows. Each run took about one minute after the model's two-minute
stimulus, with the machine loaded by other runs.

4 Random windows
================

``make long-random`` runs 8,192 random windows with eight picks each through
``tb/long_random_tb.sv`` against the model (``scripts/long_random.py``), over
3,671,827 cycles. The mutant holds bit 1 of the solver's product ``product_qq_low``
at 0 (``r15/product_bit_mutant.patch``), a survivor of the changed modules' mutants
(section 5); the model, run with the same fault, predicts 26 changed windows, the first
window 106.

================== ======= ===============================================================
RTL                Result  Summary line
================== ======= ===============================================================
release 1.5        pass    ``windows 8192 of 8192 beats 2121728 failures 0``
release 1.4        pass    ``windows 8192 of 8192 beats 2121728 failures 0``
product-bit mutant fail    ``failures 664 failed windows 26 first 106``, as the model
                           predicts
================== ======= ===============================================================

5 Mutants and coverage of the changed modules
=============================================

``signoff run signoff/penkridge_cfr_15_changed.toml --only
lock,design,mutants,coverage -j 4`` (``make r15-changed``) draws mutants from the solver
and the pursuit controller alone and counts their coverage, with release 1.5's five
cases as an extra bench::

    PASS  coverage     13 of 13 items passed, 36 s
    PASS  mutants      14 of 14 items passed, 112 s
    lines      99.701 % (at least 90), 668 of 670 covered
    branches   98.881 % (at least 90), 265 of 268 covered
    all        86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control    85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are listed below, with what shows them or why nothing can.

===================================================== ==========================================
Survivor                                              Reason, as read from the RTL
===================================================== ==========================================
``u_pursuit_ctrl.reset_local_n`` stuck at 1           the unit's registered copy of the reset;
                                                      no output differs in any case
``u_solver.product_qq_low[1]`` stuck at 0             changes a result in 26 of 8,192 random
                                                      windows and in no case of the bench; the
                                                      long random run kills it (section 4)
``entry_valid[5]`` set stuck at 1                     a flag that only guards a read, which the
                                                      schedule never makes before the write
``diagonal_present[5]`` set inverted                  the same, for the diagonal of pick 5
``pivot_state == PIVOT_HOLD`` stuck at 1              the root request stays raised, which
                                                      changes the inverse root's activity but
                                                      no value
``u_solver.pursuit_seen`` inverted                    redundant with the pick count in the
                                                      logic that reads it
``lane_entries > 1`` stuck at 1                       where the fullest lane holds one entry,
                                                      the stream runs on with entry numbers at
                                                      or past each lane's count, which the
                                                      lanes mask (``stream_loaded`` in
                                                      ``cfr_update_lane``), so only reads of
                                                      the candidate file are added
===================================================== ==========================================

6 Not run or open
=================

- The long runs are outside CI and outside ``make signoff``.
- The survivors other than the product bit have no test that kills them; the reasons
  above were found by reading the RTL, not by a proof.
- The sign-off record of the development build was not compared with the release
  build file by file, since the development build was lost; run 1004 compares the
  release build's figures with the record.
