====================================================
Run 005: Constraints Read Again after the Clock Tree
====================================================

1 Cause
=======

The port budgets count from the mean clock arrival at the registers, which exists
only once the tree is built. ``flow/post_cts.tcl`` sets ``clock_tree_built``,
reads the flow constraints again, propagates the clock and then repairs timing
(``SKIP_CTS_REPAIR_TIMING = 1``). The hook was run once on the placed database of
run 004 (commit 8151f3d, stock clock tree settings) to see it work before routing.

2 Figures
=========

The constraints written after the step name a reference pin on every port delay::

    set_input_delay 523.0000 -clock [get_clocks {clk}] -max -add_delay
        -reference_pin [get_pins {u_config.g_staging[20].word[23]$_DFF_P_/CLK}] ...

The figures before and after the step are listed below.

============== =========== =========== =========== ========== ==================
Database       WNS ps      Hold ps     Cells       SLVT       Clock tree
============== =========== =========== =========== ========== ==================
3_place        +15.7       -12.9       74,362      5,804      ideal
4_cts          +41.3       +10.0       78,596      684        latency 239 to 256
                                                              ps, skew 16.3 ps
============== =========== =========== =========== ========== ==================

Repair found 3,344 endpoints below the hold margin of 10 ps and inserted 3,839
hold buffers. It resized 10,772 cells, of which 3,559 changed flavour, and most
SLVT cells of the placement went back to LVT.

3 Not checked
=============

The tree was built with the stock settings, without the clock-wire layer, the
macro clock pins on their own leaves or a skew bound. Both slacks are from the
flow's own timer with placement parasitics, not from sign-off.
