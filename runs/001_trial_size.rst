=====================================
Run 001: Trial Size by Lane Count
=====================================

1 Cause
=======

The plan keeps ``LANES = 2`` unless another lane count comes nearer the estimate of
50,000 cells. The block was synthesized with 1, 2 and 3 lanes (``make trial-size``,
parameter override in the synthesis script) from commit 8151f3d, in a clean copy of
that commit.

2 Figures
=========

The counts below are from the synthesis reports. Cells and area include the eight
macros, and the slack is the synthesis estimate of the layout at 1162.6 ps.

========== ========= ========== ============ =========== ============ ==========
LANES      Cells     Std cells  Registers    Area um2    Std area um2 Slack ps
========== ========= ========== ============ =========== ============ ==========
1          65,190    65,183     13,715       11,646.5    9,897.2      +6
2          70,566    70,558     14,508       12,792.0    10,698.7     +23
3          78,297    78,288     15,301       14,073.7    11,636.4     +21
========== ========= ========== ============ =========== ============ ==========

Each lane adds about 6,000 to 7,700 cells. A build with every module kept apart
(same settings, commit 49473d9, not part of the flow) put the cells of the two-lane
block as follows: solver 22,868, candidate file 8,311, ingress 7,087, loader 6,740,
pick tree 5,953, pulse adder 5,607, each update lane about 5,150, configuration
2,871, inverse root 1,992, egress 1,036, window bank 1,011, pursuit controller 747
and top 314.

3 Decision
==========

One lane comes nearest 50,000 cells, but it breaks the pursuit slot: the design
review (finding 10) showed one lane needing 456 of 448 cycles. ``LANES`` therefore
stays at 2. The two-lane block is 41% over the size estimate and under the ceiling
of 100,000 cells in the limits. The surplus lies mostly in the solver and in
registers (14,508 flops, all scan flops after the swap), so a reduction is a matter
for the RTL, not for the lane count.

4 Not checked
=============

The lane counts 1 and 3 were synthesized only, not placed or simulated.
