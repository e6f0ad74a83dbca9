====================================================
Run 102: Global Route Judged before Detailed Routing
====================================================

1 Cause
=======

Global routing is judged before detailed routing starts. The router stops with an
error when any edge of its grid is left short of tracks, which did not happen. It
still ends with edges over the capacity that the platform's layer adjustment
(25% of the tracks on M2 to M7, kept for detailed routing) leaves, and this run
looks for the cause of those.

2 Reports
=========

At commit 838a35b, after the repairs of the step, the router ended 131 tracks over
on 128 edges with no edge short of tracks, and then 126 tracks over the adjusted
capacity on 126 edges, all with free tracks. Its tightest area, (148.2, 67.3) to
(150.5, 69.5) um, stood at 105% of what detailed routing can fill. The router's own
lines stand in the log excerpts of the tools README.

The congestion by layer, before the repairs of the step, is listed below.

======= ============ ============ ======== =====================
Layer   Resource     Demand       Usage    Edges over adjusted
======= ============ ============ ======== =====================
M2      628,116      149,486      23.8%    53
M3      711,753      259,861      36.5%    59
M4      669,649      229,621      34.3%    0
M5      545,981      151,818      27.8%    11
M6      427,311      120,419      28.2%    3
M7      200,493      40,426       20.2%    5
======= ============ ============ ======== =====================

3 Congestion map
================

The marked edges of the congestion report were grouped by place. Two causes
stand out:

- Columns of edges with a capacity of one to four tracks run north to south at
  fixed x (for example 147.6, 151.1, 152.2 and 155.6 um), each beside an M9
  strap. The grid drops a via stack from every M2 rail to M9 under each strap,
  and the stacks take most of M3, M5 and M7 there, so one more wire overflows
  the adjusted capacity. A third of the marked tracks lie on such edges.
- The tightest area, 143 to 156 um by 66 to 70 um, lies in the solver's select
  logic: 331 OA332x1 cells, of nine pins each, in 22 by 14 um. Its cell
  density (0.55) is that of the block, but its pin density is about 10 per
  square micron. The repair buffers and hold buffers of the later steps are
  not in the placer's routing estimate (top 1% at 0.983 of its target).

The rest are single edges spread over the block, none of them more than two
tracks over.

4 Trials
========

Each trial was judged at global routing, with the flow's later steps unchanged,
on a build of commit c30ce3a with this task's hooks. The first trial ran before
the pin access hook of run 103 existed, and is compared with its own reference.
The results are listed below.

=============================================== =================== =========================
Trial                                           Tracks over         Outcome
=============================================== =================== =========================
reference without the pin access hook           128 on 124 edges
one free site beside eight- to ten-pin cells    125 on 121 edges    no gain: the cells had
(detailed placement after the tree)                                 room, pin density kept
reference with the pin access hook              126 on 122 edges
no non-default rule on the tree                 144 on 138 edges    worse, dropped
placer's routability target 0.9 (was 1.0)       122 on 119 edges    4 tracks; a placement
                                                                    setting, not applied
=============================================== =================== =========================

None of the trials removes the cause, which lies in the power grid's via stacks
and in global placement, both set in the floorplan step. Detailed routing ran
from the route as built and ended with no violation (run 103).

5 Not met
=========

The route ends with 126 tracks over the adjusted capacity on 126 edges, so the
aim of no overflow at global routing is not met by that measure. No edge is
short of tracks. The fixes belong to the floorplan step: via stacks from M2 to
M9 only at every second rail under the M9 straps, and a density screen over the
solver's select logic in global placement, for example. Neither was tried.
