=====================================
Penkridge-CFR Integration Notes
=====================================

1 Block
=======

Penkridge-CFR is delivered as one hardened flat block, ``penkridge_cfr``, for the 16
transmit paths of the front-end ASIC. Each instance sits between the upconverter and
predistortion of its path. All instances are identical and take no parameter at the top.

2 Views
=======

The hand-off views are built by ``make`` from the repository. The table below lists each
view and its state in this release.

======================= ========================================= =========================
View                    Content                                   State
======================= ========================================= =========================
GDS                     the routed block, fake macros as cells    not built yet
LEF abstract            pins, obstructions, M7 bands left free    not built yet
Liberty                 one view per corner, written one corner   not built yet
                        per session
Netlist                 the final netlist with scan               not built yet
SPEF                    extracted parasitics per corner           not built yet
SDC                     ``func`` and ``shift`` modes              in ``constraints/``
======================= ========================================= =========================

A view that is not built yet is produced by the routing stage, which follows the placed
database of this release.

3 Pins
======

Pins stand on the die edges given below, in the order of their bits. Names and edges
are fixed by Penkridge-CFR Interface, section 1.

========== ====================================================================
Edge       Pins
========== ====================================================================
west       clk, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast
east       m_axis_tdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast
south      scan_en, scan_in, scan_out
========== ====================================================================

4 Routing over the block
========================

The block routes its signals on M1 to M7. One third of the M7 tracks are left free as
evenly spaced north-to-south bands for the neighbor-path buses that the top routes
across the block. The LEF abstract has no M7 obstruction in those bands. M8 and M9 carry
the block's power grid, and the top connects to its M9 straps.

5 Clock, reset and timing
=========================

The block has one clock, ``clk``, at 860.16 MHz in mission mode and 200 MHz in scan
shift. Port budgets are counted from the mean clock arrival at the block's registers.
Inputs may arrive up to 523 ps after the clock edge and outputs are needed 465 ps
before the next edge. The top must drive each input from a cell no stronger than
BUFx2_ASAP7_75t_L and load each output with at most 10 fF, as the block's timing
assumes.

``rst_n`` is synchronous and must be held low for at least 4 cycles. The block accepts a
stream beat in the first cycle in which ``rst_n`` is high. The first configuration
packet after reset is dropped up to its last beat, so the upstream sends a one-beat
packet first.

6 Power
=======

The block has one supply, VDD, and one ground, VSS, on M9 straps that the top's bumps or
grid reach. The static drop limit of 2% per rail is the block's share, and the top's own
drop comes on top of it.
