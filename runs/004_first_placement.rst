==========================================
Run 004: First Placement of the Full Block
==========================================

1 Cause
=======

First pass of the full RTL through ``make flow-ci`` and ``make place`` at commit
8151f3d, in a clean copy of the commit, with the committed floorplan scripts.
Timing is read at the slow corner in ``func`` with the committed constraints: scan
flops swapped in and stitched, clock gates in, 5% and 10% derates, 35 ps setup
uncertainty, ideal clock.

2 Results
=========

The steps of ``flow-ci`` ended as listed below.

===================== ============ ===========================================
Step                  Result       Note
===================== ============ ===========================================
synthesis             done         70,566 cells, estimate +23 ps
floorplan, placement  done         73 s from synthesis to global placement
ci_checks func        FAIL         16 supply pins of ``scan_out_buffer_0..7``
                                   have no net
ci_checks shift       FAIL         the same 16 pins, run by hand after make
                                   stopped at func; check_setup clean
equivalence, synth.   pass         45 s
equivalence, placed   pass         45 s, scan_out taken off both sides
signoff --early       PARTIAL      sdc 20/20, constrained 19/19, exceptions 3/3,
                                   placement 2/2, 7 min
===================== ============ ===========================================

The scan output buffers are added by the stitch hook after global placement and
are not joined to VDD and VSS there. The check is right, and the fix belongs in
the stitch script (a ``global_connect`` after the insertion).

The figures after global and detailed placement are listed below.

==================== =========== =========== ============ =========== ==========
Database             WNS ps      TNS ps      Hold ps      Cells       SLVT
==================== =========== =========== ============ =========== ==========
3_3_place_gp         -0.7        -0.7        not read     74,350      5,800
3_place              +15.7       0           -12.9        74,362      5,804
==================== =========== =========== ============ =========== ==========

Hold is not repaired before the clock tree. Standard-cell area after placement is
12,077.6 um2 (cell outlines), the final overflow of global placement 0.0995, and
SLVT cells are 7.8% of the total, all brought in by timing repair in layout.

3 Worst setup paths
===================

The five worst endpoints after detailed placement are listed below. Cells are
counted between the launching and the capturing flop.

==== ======== ============================================ ============================================ =====
#    Slack ps Start                                        End                                          Cells
==== ======== ============================================ ============================================ =====
1    +15.7    ``u_solver.u_rsqrt.h_4[2]``                  ``u_solver.u_rsqrt.newton_low_5[23]``        28
2    +21.9    ``u_loader.inverse_mantissa[9]``             ``u_loader.threshold_high[24]``              29
3    +22.2    ``u_solver.u_rsqrt.h_4[2]``                  ``u_solver.u_rsqrt.newton_low_5[24]``        28
4    +36.8    ``u_solver.u_rsqrt.y0_4[4]``                 ``u_solver.u_rsqrt.newton_high_5[24]``       28
5    +44.1    ``u_solver.u_rsqrt.square_2[1]``             ``u_solver.u_rsqrt.product_low_3[25]``       27
==== ======== ============================================ ============================================ =====

Path 1 is the Newton step of the inverse root, ``y0 * h``: a row of carry-save
full adders (16 ``FAx1``) behind the partial-product logic. Path 2 is the loader's
``T * y * 2^(e/2)`` product. Every path meets the period, with 15.7 ps to spare at
the worst, so the RTL needs no change for setup at this stage. The next endpoints,
down to +61 ps, lie in the loader's excess correlation, the solver's result
scaling and the pulse adder's products.

4 Not checked
=============

No routing was run. The clock tree and hold repair are in run 005.
