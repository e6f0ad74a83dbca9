=======================================================
Run 304: Floorplan and Placement of the Current Netlist
=======================================================

1 Cause
=======

The netlist in ``build/synth`` of 23:24 (70,333 cells, 14,508 registers, RTL of
commit f5c8e13) was placed with the floorplan scripts of commit 2c56ad2, through the
project's flow (``make -f flow/flow.mk export-place``) in a scratch build folder. The
figures of the floorplan document come from this run.

2 Figures
=========

The floorplan check passed every item, among them the ones listed below.

===================================== ===================================================
Item                                  Result
===================================== ===================================================
utilization                           50.4% (12,171 um2 cells and taps, 2,148 um2 macros,
                                      core 28,422 um2)
supply pins                           0 on no net
macros                                R0 or MY, on grid, pins facing 32.0 to 108.1 um
M7 reservation                        46 bands, 1,104 of 3,312 tracks, 1.504 um every
                                      4.608 um, nothing inside
scan                                  8 chains of 1,813 or 1,814 flops, all 14,508 flops,
                                      every SE on scan_en
===================================== ===================================================

The other checks and figures are listed below.

===================================== ===================================================
Check or figure                       Result
===================================== ===================================================
register-file distance                worst 37.15 um, 0 pairs over 60 um
SLVT share                            7.97% of 74,144 cells
setup and hold WNS, SS func, ideal    +30.8 ps, -13.2 ps
clocks
global placement overflow             0.1000
static drop estimate (activity 0.2,   68 mW; worst VDD 9.0 mV (1.28%), VSS 9.2 mV (1.32%);
ideal clocks, scripts/ir_estimate)    away from clock gates 6.6 and 8.3 mV at the pulse RAM
===================================== ===================================================

The chains start and end as the stitch reports them::

    # chain 0: 1814 flops, scan_out is scan_in as shifted
    # chain 4: 1813 flops, scan_out is scan_in inverted

``layout.png`` shows the registers of each unit (colours as in run 301) with the
macros, ports and M7 bands, and ``304_density.png`` the placement density.

A first run of the same netlist with the scripts of commit 71f6e8b left the 16 supply
pins of the eight scan output buffers on no net, which the floorplan check (extended
for it) reported. The stitch hook now joins them (commit 2c56ad2).

3 Not checked
=============

This run ends at detailed placement. Clock tree, routing and the sign-off of this
netlist belong to the routing stage.
