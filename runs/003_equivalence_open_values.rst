================================================
Run 003: Equivalence with Open Values in the RTL
================================================

1 Cause
=======

The first check of the full synthesized netlist against the RTL ended with exit 2
(no answer) after 264 s, with 87,380 compare points undecided and no relation
found between the registers (the log lines stand in the log excerpts of the tools
README).

The reference findings name values that the RTL leaves open: ``x`` constants in
the solver's operand selection, and reads past the end of arrays (``positions`` in the
loader, ``gram_present``, ``entry_valid``, ``entry_now``, ``entry_value`` and
``context_acc`` in the solver). Under ``golden_x: free`` the netlist has to match
the RTL whatever such an ``x`` holds, which it cannot and need not do.

2 Fix
=====

The equivalence script in ``tools/`` now reads the findings and sets ``golden_x: dont_care`` when
they name ``x``, undriven nets, ``full_case`` or ``parallel_case``, and prints them
(commit 8151f3d). A job with a named reset (``rst_n`` held 8 cycles) and
``golden_x: free`` was still open after 780 s and was stopped.

3 Figures
=========

The results are listed below.

================= ================= =========== ==================================
Netlist           golden_x          Time        Verdict
================= ================= =========== ==================================
synthesized       free              264 s       INCONCLUSIVE, exit 2
synthesized       dont_care         46 s        EQUIVALENT, exit 0
synthesized       (8151f3d)         45 s        EQUIVALENT, exit 0
globally placed   (8151f3d)         45 s        EQUIVALENT, exit 0, scan_out off
================= ================= =========== ==================================

The job was also seen to fail: on the small test design of the script's
development, a copy of the synthesized netlist with one ``NOR2x1`` changed to an
``OR2x2`` ended NOT-EQUIVALENT (exit 1) in 17 s.

4 Not checked
=============

Under ``dont_care`` the netlist is not compared where the RTL gives ``x``. The RTL
would need no such setting if those reads and constants were made defined.
