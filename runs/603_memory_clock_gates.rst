==============================================
Run 603: Memory Clock Gates on the Routed Block
==============================================

1 Change
========

The first ECO puts a clock gate in front of each of the 13 memory clock pins, so that
a memory is clocked only in the cycles in which that port reads or writes (run 601). The
RTL change is ``eco/memory_clock_gates.patch``, which ``make eco-rtl`` applies to a copy
of the frozen RTL. Each gate is the block's wrapper ``cfr_clock_gate``, enabled by the
port's own enable (``ren_in``, ``wen_in`` or ``ce_in``) with ``scan_en`` as its test
enable. The locked testbench, the mutants and coverage pass on the patched copy with the
six survivors of run 403 and no new one.

The layout change is a scripted stage on the routed 1.0 database (``make eco-finish``):

- ``flow/eco_gates.tcl`` reads 1.0's database before its final report, takes out the
  fillers around each memory's leaf buffer, creates the 13 gates under the names that
  synthesis gives them, connects them and legalizes them with every 1.0 cell locked.
- ``flow/eco_route.tcl`` routes the changed nets again, incrementally in global and
  detailed routing, and fills the gaps.
- The flow's final report and GDS step then run as for 1.0.

The run was made at commit b221660 in the build folder of the 1.0 database of run 501.
The three stages take 2 minutes on 4 threads.

2 Where each gate takes its clock
=================================

Run 106 clocks each memory pin from a leaf buffer of its own, about 50 ps ahead of the
registers that exchange data with it, because the memories need 50 ps of hold at every
input. A gate adds its delay to that path, so the question was where to take its clock.

The first form put the gate between the leaf buffer and the memory pin. It came out 45
to 58 ps late against 1.0 with the leaf where it was (ICGx3, placement estimate). Moving
the leaf's input one or two levels up the tree brought the pins back, but the extra load
and wire on those upper nets moved the other registers' clocks too: the setup estimate
fell from 30.7 to 20.0 ps for one pin moved two levels, and to -43 ps with several leaves
on one upper net. That form was dropped.

The kept form puts the gate ahead of the leaf buffer. The gate's clock pin takes the
leaf's place on its tree net, a load of the same size, and the routed net from the leaf
into the memory pin stays as it was. The gate then costs only its own delay into the
leaf's input, 18 to 31 ps at the slow corner. Each pin keeps its net or moves one level
up where its inputs' hold slack at the fast corner, less a reserve of 15 ps, does not
cover that delay. Three pins moved up (the pulse RAM, the active-set write port and
window RAM 2's write port), whose inputs had 19 to 28 ps of hold slack. The choice is
made one pin at a time on placement estimates, and a choice that costs the block's setup
slack counts against it. The table below lists the result as ``flow/eco_gates.tcl``
reports it, in ps against 1.0.

=================== ========= ===== ========= ========= =========
Pin                 Gate      Level Slow      Fast      Move (um)
=================== ========= ===== ========= ========= =========
kernel 0 ``clk``    ICGx1     0     +24.0     +12.8     0.27
kernel 1 ``clk``    ICGx1     0     +28.6     +14.5     0.27
pulse ``clk``       ICGx1     1     -14.5     -9.4      0.27
active ``wclk``     ICGx1     1     -15.8     -10.9     0.27
active ``rclk``     ICGx1     0     +28.5     +14.5     0.27
window 0 ``wclk``   ICGx1     0     +26.1     +13.4     0.54
window 0 ``rclk``   ICGx1     0     +18.1     +9.7      0.97
window 1 ``wclk``   ICGx2     0     +21.0     +11.2     0.27
window 1 ``rclk``   ICGx1     0     +20.0     +10.6     0.54
window 2 ``wclk``   ICGx1     1     -26.6     -18.4     0.27
window 2 ``rclk``   ICGx1     0     +30.8     +18.8     0.27
window 3 ``wclk``   ICGx2     0     +18.3     +8.2      0.27
window 3 ``rclk``   ICGx1     0     +30.5     +18.4     0.27
=================== ========= ===== ========= ========= =========

"Move" is the distance from the leaf buffer's corner to the gate's after legalization.
The picture ``603_gates_window_rams.png`` shows the gates of window RAMs 0 and 1 (red)
beside their leaf buffers, over the clock nets.

3 Routing
=========

The gate step changed 42 nets: the 13 gated nets into the leaves, the 13 tree nets that
the gates' clock pins joined, the enable nets and the scan enable nets. The global router
left an overflow of 20 tracks after their incremental route and routed them again with
the nets around that spot, so 76 nets were routed again in all (the sign-off's
``nets_rerouted``). Detailed routing ended with no violation after six passes (79, 23,
11, 10, 5 and 0 violations). 164 fillers were taken out around the leaves and the gaps
filled again. The router's own lines are quoted in the tools README.

4 Timing
========

The routed figures of the sign-off command (``build/signoff/eco-full``, run 604) are
listed below against release 1.0 (run 501).

============================== =========== ===========
Figure                         1.0         ECO
============================== =========== ===========
setup, SS, func                +47.8 ps    +44.8 ps
hold, FF, func and shift       +9.1 ps     +6.1 ps
setup, SS, shift               +2,472 ps   +2,470 ps
mean clock latency, SS         280.3 ps    283.7 ps
register clock skew            31.0 ps     35.3 ps
port register skew             11.7 ps     14.2 ps
clock slew at the registers    23.4 ps     23.5 ps
============================== =========== ===========

Setup lost 3.0 ps and hold 3.0 ps, both under the 10 ps that would need the paths
explained, and both are given here all the same. The worst setup path of 1.0 ran in the
pick tree (``first_key`` to ``second_index``), and that of the ECO runs in the solver
(``row_step[0][1]`` to ``row_step[3][0]``). It touches no memory. The registers' clocks
came 3.4 ps later on average, because the 13 tree nets that took a gate were routed
again, and the skew between the solver's registers grew with them. The worst hold path
of 1.0 ran between the lanes, and that of the ECO ends at a kernel RAM input:
``u_config.kernel_write_data[30]`` to ``wd_in`` of lane 1's kernel RAM. That pin's gate
kept its tree net, whose budget the placement estimate put at 38 ps, and the routed pin
is 16.6 ps later than in 1.0 at the fast corner.

The memory clock arrivals from ``make eco-paths`` are listed below, in ps, with the mean
arrival at the registers. Every pin stays ahead of the registers' mean, by 10 to 44 ps at
the fast corner against 18 to 34 ps in 1.0.

=================== ====== ====== ====== ======
Pin                 1.0 SS ECO SS 1.0 FF ECO FF
=================== ====== ====== ====== ======
kernel 0 ``clk``    222.9  248.1  134.3  147.6
kernel 1 ``clk``    230.3  261.2  141.2  157.8
pulse ``clk``       224.2  213.0  138.6  130.7
active ``rclk``     231.3  262.1  142.1  158.8
active ``wclk``     223.3  211.6  134.5  127.5
window 0 ``rclk``   224.6  243.4  137.2  147.1
window 0 ``wclk``   226.3  254.3  139.1  154.0
window 1 ``rclk``   226.4  247.3  138.9  149.9
window 1 ``wclk``   225.5  248.6  138.2  151.1
window 2 ``rclk``   222.1  253.8  136.3  155.7
window 2 ``wclk``   236.5  215.9  149.1  133.9
window 3 ``rclk``   224.6  256.7  139.0  158.3
window 3 ``wclk``   237.6  258.9  150.2  161.3
register mean       276.9  280.8  168.6  171.3
=================== ====== ====== ====== ======

Each gate's enable path at the slow corner has 470.5 ps of slack or more (window 1
``rclk``), against 529.4 ps or more into the memories' own enable pins in 1.0. The gate's
clock arrives about 62 ps ahead of its memory pin, so the gate sees the enable earlier
than the memory did. The kernel read paths of the pick loop, from each kernel RAM to the
lane's ``kernel_q`` registers, went from 316.1 to 294.4 ps of slack in lane 0 and from
357.5 to 324.2 ps in lane 1, because the kernel pins are clocked 25 and 31 ps later. These
figures come from the project's own routed timing (``flow/eco_paths.tcl``), whose worst
setup is 3 ps below the sign-off's in both builds.

5 Hold buffers and frozen figures
=================================

The ECO adds no hold buffer. ``make hold-report`` on the ECO block counts 966 buffers
in the same classes as run 501: ports 219, memory inputs 10, scan stitch 188, register to
register in one unit 338 and across units 211.

The sign-off's ``[frozen]`` check against the 1.0 DEF passes: 13 cells added, none
removed, moved or resized, 76 nets routed again, ports, pins, pin order and outline
unchanged. Its logic item excepts the eight memories, whose clock pins now take gated
clocks; the check names each memory with the gates in front of it.

6 Equivalence and repeat
========================

``make eco-equivalence`` proved the ECO's final netlist equal to the patched RTL
(exit 0, 1 minute), and the sign-off's ``equiv`` and ``rtl`` checks passed on it against
the patched copy's synthesis and RTL (run 604). The three ECO stages were run a second
time from the 1.0 database after their results had been lost (section 7) and gave the
same DEF, netlist and SPEF byte for byte. The GDS differs only in its time stamps.

7 What failed
=============

The first run of the ECO's own checks rebuilt the flow from synthesis into the ECO's
build folder. The read-in's inner make call does not inherit the old-file flags that
keep the ECO's final database, so it found the database out of date and ran the 1.0
stages on the patched netlist, which also removed the ECO's results. It was stopped by
hand. Since b221660 the ECO's folder takes its final database as given
(``FINAL_GIVEN``), and the checks ran again without a rebuild.

8 Not checked
=============

- The tree levels were chosen on placement estimates. The routed hold slack at lane 1's
  kernel RAM inputs (+6.1 ps) is smaller than that estimate gave.
- The ECO was taken to routing on the database of run 501 only.
- The memories' timing rests on their typical-only views, so the memory paths above are
  estimates.
