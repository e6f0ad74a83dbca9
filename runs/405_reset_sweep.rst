=========================================
Run 405: Minimum Resets at Every Beat
=========================================

1 Cause
=======

The ``reset`` case moves each of its resets until no output beat lies within a cycle
of the output stop, so no reset fell inside an output transfer, and the mutant
"pursuit controller never reset" survived run 402. The testbench also excused any
beat missing after ``rst_n`` was first sampled low, so a window cut by reset could
not have been judged.

2 Changes
=========

The rule was tightened first (commit 7023e29). Beats due in the first cycle with
``rst_n`` low and in the three cycles after it are sent as scheduled, and none
later (Penkridge-CFR Interface, section 5). The model already kept exactly those
beats, and a unit test now pins it. The testbench fails on any of them missing.

Two cases were added (commit 0bfb585). Every reset in them is exactly four cycles
long, and the sender goes on offering beats during it. Their reset points are listed
below.

============ =============================================================== =======
Case         Reset starts                                                    Resets
============ =============================================================== =======
reset_sweep  every cycle from the one before the boundary of window 3 to 27    29
             cycles after it, at the exact input rate. This covers the slot
             start in flight (it reaches the units 8 cycles after the
             boundary, the reset 3 cycles after ``rst_n``), and puts the
             reset, and the output stop four cycles later, on every beat
             from sample 252 of window 0 through its three status words to
             sample 3 of window 1
reset_sweep  kernel beats 255 and 256 and the cycle after the packet, pulse     6
             beats 47 and 48 and the cycle after the packet, each followed
             by traffic without that table, whose windows must report it
             unconfigured
reset_sweep  pulse beats 0 to 46                                               47
reset_sweep  one and three cycles after a minimum reset                         2
reset_kernel kernel beats 0 to 254, then configured traffic                   255
============ =============================================================== =======

The kernel sweep is a case of its own because the epoch field of the expected file
and the testbench hold 256 epochs. ``reset_sweep`` takes 58,808 cycles of the
testbench's 65,536 and runs in 0.85 s, ``reset_kernel`` 37,708 cycles in 0.43 s.
The bench now has 11 runs of the 12 that the sign-off allows.

``make reset-random`` (commits 9b73c1c and b6f3948) runs ``reset``, ``reset_sweep``
and ``reset_kernel`` in the simulator's two-state mode with every register and
memory of ``penkridge_cfr`` at random values, at seeds 1 to 6. It is part of
``make test`` and took 26 s.

3 Results
=========

Both new cases pass on the RTL in the testbench with no mismatch. At each of the 29
points the RTL sends every beat due before the fourth cycle after ``rst_n`` is first
sampled low and none later, and every window after a reset at a packet's last beats
reports the table unconfigured. The verdicts of the random starts are listed below.

====== ======= ============= ==============
Seed   reset   reset_sweep   reset_kernel
====== ======= ============= ==============
1      pass    pass          pass
2      pass    pass          pass
3      pass    pass          pass
4      pass    pass          pass
5      pass    pass          pass
6      pass    pass          pass
====== ======= ============= ==============

The checks were each seen to fail once on a bad input. With one bit of a sample
changed in line 5000 of ``reset_sweep.exp``, all four seeds tried failed::

    seed 1 reset_sweep: FAIL, see build/reset-random/reset_sweep.seed1.log
    MISMATCH epoch 72 window 0 beat 248 cycle 38360: got 1f7be5c5 user 0 last 0, expected 1f7be5d5 mask ffffffff user 0 last 0
    reset-random: 0 passed, 4 failed

With the simulator taken off the ``PATH``, the target failed with
``reset-random: 0 passed, 1 failed``. An RTL copy whose egress port registers take
the reset one cycle early, so that the beat due three cycles after ``rst_n`` falls is
lost, passed ``reset_sweep`` under the old rule (19 beats counted as cut) and failed
it under the new one::

    MISMATCH epoch 1 window 0 beat 244 missing in cycle 3596

The sign-off was run with ``--only lock,design,bench,coverage,mutants -j 4`` at
commit b6f3948 and gave ``SIGNOFF PARTIAL`` with all five checks passing. The
scores against run 402 are listed below.

=========================== ============== ==============
Figure                      Run 402        Run 405
=========================== ============== ==============
mutants caught, all         29 of 30       29 of 30
mutants caught, control     15 of 20       15 of 20
lines covered               99.5%          99.5%
branches covered            97.4%          97.4%
bench runs                  9              11
=========================== ============== ==============

4 Surviving reset mutant
========================

"Pursuit controller never reset" (``u_pursuit_ctrl.reset_local_n`` stuck at 1)
survives every run, including both new ones. A copy with that change also passed
``reset``, ``reset_sweep`` and ``reset_kernel`` from zeros and from ones, and
``reset_sweep`` and ``reset_kernel`` from random starts at seeds 1 to 4, all with
assertions dropped as in the mutation check. With assertions kept, the copy stopped
from ones on the window bank's schedule assertion in the first cycle, before the reset
reaches the units, where no output is judged.

The mutant changes the controller only between a reset and the first slot start
after it. In that time the controller finishes a pick loop on stale entries, or holds
its load or solve state, because the loader and the solver it waits on are reset.
Its outputs then reach only units that ignore them: the loader starts a load only in
cycle 15 of a slot and waits for a slot start after its own reset, the solver takes
picks, residuals and Gram entries only while running, a table write takes the kernel RAM port from a lane read, and the
candidate file is cleared and loaded again for the next window. At the slot start
every controller register is loaded again. A held state raises an abort there, which
reaches the solver in the same cycle as ``solver_start``, and ``solver_start`` takes
priority. The resets at the boundary and in the 8 cycles after it, where a
slot start can reach the controller in the cycle before its reset does, showed no
difference either. The mutant therefore shows at no output beat, and the survivor
stays with this explanation.

5 Not checked
=============

The new cases ran on the RTL only, not on the synthesized or routed netlist. The
RTL's assertions are dropped in the random-start runs. Each unit gates them with its
own reset register, which holds a random value for the first three cycles, and with
assertions kept ``pursuit_within_slot`` or ``rsqrt_latency`` failed at the first clock
edge at seeds 4, 5, 7, 8, 10 and 12 of the ``reset`` case while the testbench
passed. All output points were swept at the exact input rate, so a boundary after a
longer slot, and resets longer than four cycles, are left to the ``reset`` case.

6 Commits
=========

The commits named in this record were made on the branch ``reset-sweep`` from
a3f13f3. They entered main as 68e612f (7023e29), 948ec5f (0bfb585), d5e3dff
(9b73c1c), 3b1bfa6 (b6f3948) and 564dc71 (cacbef3), with the same sources. The new
cases ran on both netlists of the closing layout in run 501.
