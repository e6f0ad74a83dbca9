=====================================
Penkridge-CFR Timing Constraints
=====================================

1 Design
========

Penkridge-CFR has one clock, ``clk``, and is timed in two modes: ``func`` (mission
mode) and ``shift`` (scan shift). Each mode has its own constraint file in
``constraints/``, and both source ``penkridge_cfr.common.sdc`` for the drivers,
loads, derates and port budgets. The files are written in the units of the ASAP7
libraries, picoseconds and femtofarads. The sign-off limits give the same values in
nanoseconds.

The files are listed below.

================================ ==============================================
File                             Content
================================ ==============================================
``penkridge_cfr.func.sdc``       clock at 1162.6 ps, scan_en held at 0, budgets
``penkridge_cfr.shift.sdc``      clock at 5000 ps, scan_en held at 1, budgets
``penkridge_cfr.common.sdc``     drivers, loads, derates, port delays
``penkridge_cfr.flow.sdc``       func as the layout flow reads it, scan_en free
================================ ==============================================

2 Clock
=======

2.1 Periods
-----------

The functional clock runs at 860.16 MHz, which carries the 491.52 Msps input as
four samples in every seven cycles. Its period is 1/860.16 MHz = 1162.6 ps. The
shift clock is 200 MHz (5000 ps).

The clock figures are listed below.

======================== ============ ============
Figure                   func         shift
======================== ============ ============
period                   1162.6 ps    5000 ps
setup uncertainty        35 ps        35 ps
hold uncertainty         8 ps         8 ps
scan_en                  0            1
======================== ============ ============

2.2 Uncertainty
---------------

The uncertainty values are the limits of the specification, the same in both
modes. Before the clock tree is built the clock is ideal, and the uncertainty is
the only allowance for skew and jitter. Once the tree exists, the flow propagates
the clock and reads the constraints again (section 5).

3 On-chip variation
===================

Every cell and net delay is derated by 5%: early paths by 0.95 and late paths by
1.05, on the clock and data paths alike. The four memory macros have a typical
Liberty view only, so their own delays (clock to read data) are derated by 10%
(0.90 and 1.10) through their library cells. The 10% does not apply to their
setup and hold values, because an early derate on a hold check would make it
smaller. Every figure that rests on the memory timing is therefore an estimate.

The derates are listed below.

====================== ========= ========= ===============================
Object                 Early     Late      Applied to
====================== ========= ========= ===============================
standard cells         0.95      1.05      cell delays
nets                   0.95      1.05      net delays
memory macros          0.90      1.10      cell delays of the four macros
====================== ========= ========= ===============================

4 Interface
===========

4.1 Drivers and loads
---------------------

Every input, the clock included, is driven by a ``BUFx2_ASAP7_75t_L``, and every
output drives 10 fF. These stand for the neighbouring blocks of the front-end ASIC.

4.2 Port budgets
----------------

The budgets are the specification's (interface document, section 4). They count
from the mean clock arrival at the registers, which the sign-off procedure
``at_mean_arrival`` finds: before the tree it gives ``-clock clk``, and after it
adds the register nearest the mean arrival as ``-reference_pin``. Every port except
``clk`` gets a maximum and a minimum delay. The func budgets are 45% (input) and
40% (output) of the period, and the shift budgets keep the same shares of theirs.

The budgets are listed below.

================= ============= ============= ====================================
Delay             func          shift         Ports
================= ============= ============= ====================================
input, maximum    523 ps        2250 ps       every input but ``clk``
input, minimum    0             0             every input but ``clk``
output, maximum   465 ps        2000 ps       every output
output, minimum   0             0             every output
================= ============= ============= ====================================

In ``func``, 523 ps of input delay leave 639.6 ps to the first register, less the
setup uncertainty, and 465 ps of output delay leave 697.6 ps from the last one.
Every input but ``scan_en`` is sampled by a register and every output comes from one,
so only a port buffer and a wire lie on these paths. ``scan_en`` drives the scan enables
of the flops and the test enables of the clock gates, and is held by case analysis in
each mode (section 6).

5 Constraints in the layout flow
================================

The flow reads ``penkridge_cfr.flow.sdc``, which sets ``scan_en_free`` and sources
the func file. The case analysis on ``scan_en`` is then left out, so that the
scan enable is timed as data and the shift paths (a flop output into the next
flop's scan input) receive hold repair in the same run as mission mode. Sign-off
holds ``scan_en`` by case analysis in each mode.

After clock tree synthesis the hook ``flow/post_cts.tcl`` sets
``clock_tree_built``, reads the flow constraints again and propagates the clock,
so that the port delays refer to the built tree. Timing is repaired only then
(``SKIP_CTS_REPAIR_TIMING = 1``).

6 Exceptions
============

The constraints hold no false path, multicycle path, maximum delay or clock group.
The only exceptions are the two case analyses below, each with its reason in a
comment above it in the file.

============ ============================= ============================================
Mode         Constraint                    Reason
============ ============================= ============================================
func         ``set_case_analysis 0``       scan shift is off in mission mode
             on ``scan_en``
shift        ``set_case_analysis 1``       every scan flop takes its scan input and
             on ``scan_en``                every clock gate is held open
============ ============================= ============================================

With ``scan_en`` at 1 the clock gates pass the clock through their test enable.
OpenSTA does not propagate a clock through an integrated clock gate whose enable
is held at 1, so a flow timer can leave the registers behind the gates unclocked
in ``shift``. The sign-off times them.
