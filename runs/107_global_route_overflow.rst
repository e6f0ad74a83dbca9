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

The step was also run on the placements of seeds 2 and 3, from their own trees, and on
the build that adds the scan and memory clock changes of run 106. The forms of the step
that were tried are listed below with the edges left over.

================================================= ========== ========== ========== ==========
Form of the step                                  Seed 1     Seed 2     Seed 3     With run
                                                                                   106
================================================= ========== ========== ========== ==========
padding 2 sites more each round                   0          0          5, setup   1, setup
                                                                        -143 ps    -92 ps
the same, at most 6 sites                         6          not run    15         not run
reach 0.6 um more each round, at most 4 sites     2          not run    4          not run
2 sites more each round, cells under 150 ps of    not run    not run    not run    5
setup slack locked
the same, cells under 60 ps locked (kept)         not run    not run    not run    0
================================================= ========== ========== ========== ==========

The bounded forms stop improving once the same cells are padded again. Growing padding
alone pushed the cells of critical paths aside, so that setup at global routing failed
by 143 and 92 ps. In the kept form the cells within 6.2 um of an edge that have under
60 ps of setup slack are locked in place for each round and are not padded. On the
build with run 106 it padded 824, 397, 349, 185, 162 and 55 cells in six rounds and left
no edge over, with setup at global routing at +25.4 ps. The step also ends the flow with
an error when setup fails after its rounds, which it did on seed 3 before the cells were
locked::

    Error: global_route.tcl, 121 congestion repair: setup fails after the rounds, at -143.41160583496094

3 Result
========

The routed block at commit bf5dde0 (``make final``), which holds both the fixes of this
run and the scan and memory clock changes of run 106, is compared below with run 105,
both from the flow's own reports.

================================== ==================== ====================
Figure                             Run 105 (75b5308)    Commit bf5dde0
================================== ==================== ====================
tracks over the adjusted capacity  80 on 77 edges       0
setup, func, slow                  +38.9 ps             +36.7 ps
hold, func, fast                   +7.2 ps              +6.7 ps
hold, shift, fast                  +7.2 ps              +9.4 ps
detailed route violations          0                    0
M7 bands                           empty                empty
================================== ==================== ====================

Without run 106, at commit 7cd53d5, setup was +47.2 ps and hold +6.3 ps. The worst setup
path of bf5dde0 runs from the candidate file's ``pending`` flags to the pick tree's
``first_key``, away from the solver. The picture after the fix is
``runs/107_congestion_after.png`` (commit 7cd53d5), with the full adders in orange and
no edge marked.

4 Not checked
=============

The kept form of the step was run on one placement only. Another placement can leave
edges over or stop the flow at the setup guard, and the overflow figure then has to be
judged again. The repair moves cells after the hold repair of global routing, which
cost 0.9 ps of hold at the fast corner at 7cd53d5. The sign-off figures of this layout
are those of the closing run.
