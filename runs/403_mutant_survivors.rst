===============================
Run 403: Surviving Mutants
===============================

1 Cause
=======

The first mutation check of the testbench caught 24 of 30 mutants over all modules,
below the 26 needed. The cases of the ``edges``, ``crowded`` and ``gram`` runs were
extended (commits e1b3e91 and fcf9501) with windows built against the reference
model, and the whole sign-off of run 402 then caught 29 of 30 (96.7%) over all
modules and 15 of 20 (75%) in control logic.

2 Caught by the added windows
=============================

The added stimulus and the mutant it exposes are listed below.

================================================ ==========================================
Stimulus                                         Mutant exposed
================================================ ==========================================
budget packet between a window's samples 0 and 1 window start taken at position 0 or 1
negative rounding ties in lane 1                 tie detection of the lane's rounding
re-fit amplitude of -131,055                     negative saturation bound of the amplitude
grouped kernel, list entry 17 decides the output replacement order of the candidate list
short kernel with R[0] below 1.0, eight picks    a residual bit of the solver's capture
close picks in lane 0 and in lane 1              the solver's Gram entry index
substitution sums just off a rounding tie        a bit of the solver's imaginary sum
================================================ ==========================================

3 Survivors
===========

The mutants that still survive in run 402 are listed below with the reason that no
legal stimulus shows them at an output.

=============================================== ============================================
Mutant                                          Reason
=============================================== ============================================
pursuit controller never reset                  until the next slot start it drives only
                                                units that are reset or idle, and then every
                                                register is loaded again; 339 minimum resets
                                                of run 405 showed no difference
``rows_retired + 1`` constant bit inverted      changes only the solver's issue priority, so
                                                only the pursuit-cycle field, held to a bound
``scale_valid`` also set for pivot sums         every user also checks the kind of the sum
loader read enable stuck at 1                   no other unit reads the loader's RAM in its
                                                slot, so only unused read data changes
egress second read stuck at 1                   the same word is read again, and only
                                                ``m_axis_tdata`` with TVALID low differs,
                                                which the specification leaves open
``pursuit_seen`` inverted                       backward substitution starts at most one
                                                cycle late, inside the pursuit-cycle bound
=============================================== ============================================

4 Not checked
=============

Resets at 36 points across a pursuit slot were tried in scratch cases against the
first survivor and did not expose it. They were not committed. The ``reset_sweep`` and
``reset_kernel`` cases of run 405 now hold minimum resets around a slot boundary, on
every output beat around a window's end and on every beat of both table packets.
