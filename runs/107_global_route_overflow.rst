=================================================
Run 107: Global Route Overflow Fixed at its Cause
=================================================

1 Cause
=======

Global routing of run 105 ended 80 tracks over the adjusted capacity on 77 edges,
with no edge short of real tracks. A rebuild of commit a3f13f3 gave the same figures
to the track. Most of the overflow lay on M2 and M3 around (148.2, 67.3) um, which
``make congestion-report`` (``flow/congestion_cells.tcl``) traced to the solver's
operand fetch. The box (143, 62) to (156, 74) um holds 574 cells at 54% of its
area, 278 of them OA332 AND-OR cells. Their inputs come from the table registers
(``u_solver.g_entry[*].stored``), the fetch selects (``fetch_a0`` to ``fetch_b1``,
``fetch_base_index``, up to 124 cells each) and the forwarding controls
(``result_target``, ``result_kind``, ``result_valid``, 206 cells each). Their outputs
go to ``operand_a`` and ``operand_b`` between 164 and 199 um east. These are the five
36-bit read ports of the 28-entry table, built as AND-OR multiplexers with up to
eight inputs a cell, so the cluster asks more low-layer tracks than its area holds.

The picture below marks the edges over the adjusted capacity in red, the fan-in
cone of the operand registers in yellow, the operand registers in green and the
table registers in cyan (``runs/107_congestion_before.png``, commit a3f13f3).

.. image:: 107_congestion_before.png

2 Attempts
==========

Each attempt ran from the floorplan to global routing with seed 1 of global
placement. The figures after the router's repairs are listed below.

=== ================================================ =========== ======= ======== ======= =========
No  Change                                           Over        Tight   Wire um  Setup   Hold ps
                                                     (tracks on  area    (router) ps at   at GR
                                                     edges)                       GR
=== ================================================ =========== ======= ======== ======= =========
0   none (a3f13f3)                                   80 on 77    106%    730,952  +29.3   +10.0
1   operand multiplexer cone padded, 2 sites         63 on 63    105%    738,945  +46.9   +10.0
2   the same, 4 sites                                38 on 37    94%     727,918  +28.1   +10.0
3   2 and detailed placement padded 1 site           52 on 52    99%     737,547  +36.1   +10.1
4   2 and full adders padded 1 site                  28 on 28    93%     730,090  +48.8   +10.0
5   2 and full adders padded 2 sites                 52 on 52    103%    750,469  +33.9   +10.0
6   4 and placement's routing target 0.85            39 on 39    92%     732,967  +36.8   +10.0
7   4 and repair of the edges left over (7cd53d5)    0           (none)  734,766  +48.8   +10.0
=== ================================================ =========== ======= ======== ======= =========

The cone of attempt 1 holds 3,474 cells in front of 197 operand registers, found by
query from the registers' names (``flow/placement_padding.tcl``). With 4 sites the
hot spot left the solver, and the edges still over were single tracks on M2 scattered
over the die. Of the 383 cells around them, 86 were FAx1 full adders, which make up
7.5% of the block's cells. Padding the adders by one site took a third of the rest
away; two sites spread the placement so far that the wire grew by 20,000 um and the
solver's spot came back. Padding in detailed placement and a lower routing target
for global placement made it worse. A first try at adder padding by master changed
nothing, because global placement takes padding by instance only (tools README).

Seeds 2 and 3 of attempt 4 ended at 45 on 45 and 35 on 35, so single tracks of this
kind were left in every draw. The router ends its rounds once no edge is short of
real tracks, which is why they remain. Attempt 7 adds a step after global routing
(``flow/route_congestion_repair.tcl``) that pads the cells within 1.2 um of each edge
still over, by two more sites each round, places them again in their rows and routes
only their nets. On seed 1 the rounds went 28, 19, 10 (12 tracks), 6, 6 (7 tracks),
3, 3, 2, 1, 1 and then none::

    congestion repair: round 10, 1 edges, 30 cells padded
    congestion repair: 0 edges left over the adjusted capacity

A round whose route stores no congestion markers writes a report that still holds
the old markers, and a first version of the step padded cells for an edge that was
no longer over. The step now clears the markers before each route.

The step was also run on the placements of seeds 2 and 3, from their own trees. The
results are listed below, with two gentler forms of the step that were tried on
seeds 1 and 3 and not kept.

=============================================== ============= ============= ==========
Form of the step                                Seed 1        Seed 2        Seed 3
=============================================== ============= ============= ==========
padding 2 sites more each round (kept)          0 (round 10)  0 (round 8)   5 left,
                                                                            setup -143
                                                                            ps
padding 2 sites more each round, at most 6      6 left        not run       15 left
reach 0.6 um more each round, padding at most 4 2 left        not run       4 left
=============================================== ============= ============= ==========

The bounded forms stop improving once the same cells are padded again. The kept form
reaches no overflow on the project's placement (seed 1) and on seed 2, but on seed 3 it
pushed cells so far that setup at global routing failed by 143 ps. The step therefore
ends the flow with an error when setup fails after its rounds, which it did on seed 3::

    Error: global_route.tcl, 121 congestion repair: setup fails after the rounds, at -143.41160583496094

3 Result
========

The routed block of attempt 7 (commit 7cd53d5, ``make final``) is compared below with
run 105, both from the flow's own reports.

================================== ==================== ====================
Figure                             Run 105 (75b5308)    Run 107 (7cd53d5)
================================== ==================== ====================
tracks over the adjusted capacity  80 on 77 edges       0
setup, func, slow                  +38.9 ps             +47.2 ps
hold, func, fast                   +7.2 ps              +6.3 ps
hold buffers after the tree        4,502                4,501
hold buffers at global route       1,138                1,248
detailed route violations          0                    0
M7 bands                           empty                empty
================================== ==================== ====================

The picture of the same kind after the fix is ``runs/107_congestion_after.png``, with
the full adders in orange and no edge marked.

4 Not checked
=============

The step is not robust against another placement: a change that moves the placement
can leave edges over or stop the flow at the setup guard, and the overflow figure
then has to be judged again. The hold slack at the fast corner fell by 0.9 ps, as the
repair moves cells after the hold repair of the step. The sign-off figures of this
layout are those of the closing run.
