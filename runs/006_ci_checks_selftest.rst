==========================================
Run 006: Placement Checks on Broken Inputs
==========================================

1 Cause
=======

``flow/ci_checks.tcl`` must be seen to fail on each fault it is meant to catch.
``make ci-checks-selftest`` writes broken copies of the globally placed database
and of the constraints (``flow/ci_break.tcl``) and runs the checks on each. The
target passes only if every run fails and names its own fault. It was run on a
small test design of 1,931 cells with two macros, built in a scratch folder from
the committed scripts at commit 6bfee9c, because the full block's database still
had loose supply pins of its own (run 004).

2 Figures
=========

The faults and the messages they produced are listed below.

================ ===================================== ================================================
Fault            Broken input                          Message
================ ===================================== ================================================
sdc              false path to ``no_such_port``        constraint query matches nothing: get_ports
                                                       no_such_port
unconstrained    output delay of ``m_axis_tvalid``     check_setup in func: 1 output port missing
                 removed                               set_output_delay, 1 unconstrained endpoint
supply           VDD of the first macro disconnected   supply pin u_taps/VDD is unconnected
macro            second macro moved onto the first     macro u_window lies outside the core; macros
                                                       u_taps and u_window overlap
slvt             every third LVT cell swapped to SLVT  SLVT cells are 33.6% of the core cells, above 25%
================ ===================================== ================================================

The unbroken database passed in both modes (0 faults).

3 Not checked
=============

A macro off the manufacturing grid or in a rotated orientation, and a break in the
supply grid itself, were not tried.
