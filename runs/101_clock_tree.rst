==========================================================
Run 101: Clock Tree with the Memories on the Register Tree
==========================================================

1 Cause
=======

Run 005 built the tree with the stock settings. The tree builder then puts the
13 memory clock pins (25 fF each) on a tree of their own, which clocks them ahead
of the registers that feed and read them, and it estimates clock wires at the
platform's 51 ohm/um. This run builds the tree for the registers alone and hangs
each memory clock pin on the register tree afterwards.

2 Settings
==========

The settings below are in ``flow/config.mk`` and the hooks named there.

=========================== ================================================== ========================
Item                        Setting                                            File
=========================== ================================================== ========================
clock wires                 M5 to M7, estimated at M5 (19 ohm/um)              ``cts_macro_clocks.tcl``
memory clock pins           off the net before the tree                        ``cts_macro_clocks.tcl``
tree cells                  BUFx4, x6f, x8, x12f, root BUFx16f, no inverters   ``config.mk``
skew bound                  25 ps (``-max_skew``)                              ``config.mk``
sink slew aim               80 ps at the slow corner, 24 sinks a leaf at most  ``config.mk``
non-default rule            upper half of the levels                           ``config.mk``
memory leaves               one buffer a pin, level and size chosen by arrival ``cts_macro_leaves.tcl``
repair                      after the constraints are read again, hold margin  ``post_cts.tcl``
                            10 ps
=========================== ================================================== ========================

Each memory leaf is driven from the net above the leaf buffer of the nearest
register that exchanges data with the pin (registers found through at most 12
cells from the pin's data, address and enable ports), or from the net one level
higher. The first try used the level above the leaf alone. Every pin then came
out late, with the largest buffer chosen, by +4.1 to +24.9 ps, because the new
buffer adds its own delay and a longer wire. With the higher level allowed too,
every pin lies within 5 ps of the mean of its registers.

3 Results
=========

The table below compares the tree of run 005 with this one, both on placement
parasitics at the slow corner. This run is the build at commit 838a35b.

================================ ======================= =======================
Figure                           Run 005 (stock)         Run 101
================================ ======================= =======================
insertion delay                  239 to 256 ps           266.0 to 277.8 ps
skew (tree builder)              16.3 ps                 11.8 ps
largest slew at a register       not read                32.4 ps
clock buffers                    not read                1,307 (1,061 leaves)
memory pins against registers    clocked on own tree     -3.6 to +5.0 ps
hold buffers after the tree      3,839                   4,406
setup WNS after repair           +41.3 ps                +46.6 ps
================================ ======================= =======================

The memory leaves as the hook printed them (``4_1_cts.log``)::

    macro                                   pin   leaf                 above  peers   mean ps   gap ps
    lane\[0\].u_lane.u_kernel_ram.u_macro   clk   BUFx8_ASAP7_75t_L        2     90     262.9     -3.0
    u_solver.u_active_ram.u_macro           rclk  BUFx12f_ASAP7_75t_L      2    358     264.5     -3.2
    u_window_bank.g_ram\[1\].u_ram.u_macro  wclk  BUFx8_ASAP7_75t_L        2     86     264.9     -3.6
    u_pulse_adder.u_pulse_ram.u_macro       clk   BUFx12f_ASAP7_75t_L      1     72     263.3     +5.0

The clock gates are kept, and the tree reaches them about 146 ps before the
last register (``CTS-0927``), since their own subtrees come after them. The
gating checks pay for that and still meet setup. Most hold buffers sit on the
scan paths, where a flop's output goes straight to the next flop's scan input.
After routing, with extracted parasitics, the memory pins lie within -8.0 and
+4.8 ps of the registers' mean arrival at the slow corner (run 104).

4 Not checked
=============

The memory leaves are balanced on placement parasitics at the slow corner only.
The insertion delay of this run is 27 ps longer than that of run 005, which used
the platform's clock wire value and no skew bound; the two were not compared at
the same settings.
