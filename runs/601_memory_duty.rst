==================================================
Run 601: Memory Port Duty Before the Clock Gates
==================================================

1 Cause
=======

The first ECO is to put a clock gate in front of each of the 13 memory clock pins
(``eco/memory_clock_gates.patch``) and bring the sign-off's power on the workload to at
most 50.0 mW. Release 1.0 gave 62.38 mW (run 501). This run measures, before anything
changes, how often each memory port actually reads or writes in the RTL, and where the
62.38 mW goes. It was run on commit 76838e4, with the files of this run not yet
committed. The RTL, macro models, testbench and cases there are those of release 1.0
(no difference from 34b195d).

2 Method
========

``tb/memory_duty_monitor.sv`` is a second top beside the locked testbench, which stays
unchanged. It reads the block through hierarchical references (``penkridge_cfr_tb.dut``
by default). At every rising edge of ``clk`` it counts each port's enable as the macro
samples it: ``ce_in`` for a one-port macro, ``ren_in`` for ``rclk`` and ``wen_in`` for
``wclk``. It also counts the role selects of ``cfr_window_bank`` (``ingress_hit``,
``loader_hit``, ``adder_read_hit``, ``adder_write_hit``, ``egress_hit``), the read and
write cycles of the one-port macros (``we_in``), the cycles in which an enable is
unknown, and the rising edges that reach each clock pin. It prints one line per window,
pin and role at the end of the run. If a path is wrong, elaboration stops, so a missing
signal can never be counted as no access.

``scripts/memory_duty.py`` runs the cases in the simulator. The command is ``memory_duty_run``
in ``tools/simulation.mk``, reached through its target ``memory-duty-case``. The script
writes ``memory_duty.csv`` and ``memory_duty.rst`` into the build folder
(``make memory-duty`` writes them under ``$(BUILD)/duty``). It fails if a run does not
end with ``BENCH PASS``, if a monitor line is missing, if the roles of a window RAM port
do not add up to its enable, if an enable is unknown in the steady part, or if a pin has
no access in the steady part of the workload. ``--design`` takes another design JSON,
and ``--build`` gives the folder that stands for ``build/`` in that JSON's file paths.

The cycles are numbered as the testbench numbers them (cycle *c* is the edge that
samples stimulus line *c*). Two windows are counted:

- **steady**: from the first cycle with an ingress write into a window RAM (the first
  sample of window 0) to the last stimulus cycle. The testbench's idle tail of 512
  cycles is left out. This is cycles 319 to 9,423 (9,105 cycles) of ``workload``, 319 to
  6,544 (6,226) of ``crowded``, and 321 to 13,160 (12,840) of ``random``. Each case has
  one epoch, so no reset falls inside the steady part.
- **whole run**: every edge, from cycle 0 to 9,935 of ``workload`` (9,936 cycles). This
  includes reset, the configuration packets and the tail. It is the span that the
  sign-off's power check took its activity from: 9,936 cycles at the testbench's
  1.162 ns make ``workload_ns`` = 11,545.632 ns. So the power estimates of section 5 use
  this window.

``crowded`` (40 candidates, kernel reloads) and ``random`` (random settings, tables and
offered pattern) are busier in configuration and lighter in correction than the
workload.

The same counts came out of Verilator 5.046 with a wrapper top that holds both the
testbench and the monitor (``+define+MEMORY_DUTY_DUT=duty_top.bench.dut``). The only
difference was the count of unknown enables, which a two-state simulator cannot have:
4 cycles after time 0 in the four-state simulator, none in Verilator.

3 Duty per pin and role
=======================

The three tables below give the steady part of each case, in percent of its cycles.
"No access" is the share of cycles that a gate on that pin would remove. The roles of
a window RAM are filling (ingress writes), pursuit (loader reads), correction (pulse
adder reads on ``rclk``, its writes on ``wclk``) and draining (egress reads). In every
case the roles add up to the enable, and no two roles met on one port in one cycle.

``workload``, cycles 319 to 9,423:

=================== ======== =========== ==========================================
Pin                 Access % No access % By role, % of cycles
=================== ======== =========== ==========================================
window 0 ``rclk``   28.5     71.5        pursuit 1.3, correction 20.1, draining 7.0
window 0 ``wclk``   34.2     65.8        filling 14.1, correction 20.1
window 1 ``rclk``   27.2     72.8        pursuit 1.3, correction 20.3, draining 5.6
window 1 ``wclk``   34.3     65.7        filling 14.1, correction 20.3
window 2 ``rclk``   23.4     76.6        pursuit 1.3, correction 16.5, draining 5.6
window 2 ``wclk``   30.5     69.5        filling 14.1, correction 16.5
window 3 ``rclk``   23.1     76.9        pursuit 1.1, correction 16.4, draining 5.6
window 3 ``wclk``   27.6     72.4        filling 11.2, correction 16.4
kernel 0 ``clk``    20.0     80.0        read 20.0, write 0.0
kernel 1 ``clk``    20.0     80.0        read 20.0, write 0.0
active set ``rclk`` 1.7      98.3        (one user)
active set ``wclk`` 1.7      98.3        (one user)
pulse ``clk``       73.8     26.2        read 73.2, write 0.5
=================== ======== =========== ==========================================

``crowded``, cycles 319 to 6,544:

=================== ======== =========== ==========================================
Pin                 Access % No access % By role, % of cycles
=================== ======== =========== ==========================================
window 0 ``rclk``   22.4     77.6        pursuit 1.2, correction 15.1, draining 6.2
window 0 ``wclk``   27.4     72.6        filling 12.3, correction 15.1
window 1 ``rclk``   15.9     84.1        pursuit 0.4, correction 9.3, draining 6.2
window 1 ``wclk``   21.6     78.4        filling 12.3, correction 9.3
window 2 ``rclk``   7.3      92.7        pursuit 0.1, correction 3.1, draining 4.1
window 2 ``wclk``   15.4     84.6        filling 12.3, correction 3.1
window 3 ``rclk``   10.5     89.5        pursuit 0.3, correction 6.2, draining 4.1
window 3 ``wclk``   18.5     81.5        filling 12.3, correction 6.2
kernel 0 ``clk``    11.0     89.0        read 6.9, write 4.1
kernel 1 ``clk``    10.9     89.1        read 6.8, write 4.1
active set ``rclk`` 1.5      98.5        (one user)
active set ``wclk`` 0.7      99.3        (one user)
pulse ``clk``       34.4     65.6        read 33.6, write 0.8
=================== ======== =========== ==========================================

``random``, cycles 321 to 13,160:

=================== ======== =========== =========================================
Pin                 Access % No access % By role, % of cycles
=================== ======== =========== =========================================
window 0 ``rclk``   9.4      90.6        pursuit 0.5, correction 2.9, draining 6.0
window 0 ``wclk``   14.8     85.2        filling 12.0, correction 2.9
window 1 ``rclk``   9.9      90.1        pursuit 0.6, correction 4.3, draining 5.0
window 1 ``wclk``   16.3     83.7        filling 12.0, correction 4.3
window 2 ``rclk``   8.6      91.4        pursuit 0.6, correction 3.0, draining 5.0
window 2 ``wclk``   15.0     85.0        filling 12.0, correction 3.0
window 3 ``rclk``   9.0      91.0        pursuit 0.4, correction 3.6, draining 5.0
window 3 ``wclk``   13.6     86.4        filling 10.0, correction 3.6
kernel 0 ``clk``    5.0      95.0        read 3.0, write 2.0
kernel 1 ``clk``    5.0      95.0        read 3.0, write 2.0
active set ``rclk`` 1.4      98.6        (one user)
active set ``wclk`` 0.4      99.6        (one user)
pulse ``clk``       15.6     84.4        read 13.7, write 1.9
=================== ======== =========== =========================================

Over the 13 pins, the mean access share of the steady part is 26.6% in the workload,
15.2% in ``crowded`` and 9.5% in ``random``, and 24.8% over the workload's whole run.
Correction is the largest role of a window RAM, because each tap is a read and a write.
Pursuit reads only the 24 candidate words of a window. The workload writes its kernel
tables before its first sample (256 writes a lane in the whole run, none in the steady
part). The pulse RAM is the busiest pin, because it is read on every in-window tap of
every pick, and the active set is the least busy. The complete counts, with both
windows, are in ``memory_duty.csv``.

4 Power of release 1.0
======================

``scripts/power_by_unit.py`` (``make power-report SIGNOFF_DIR=...``) reads the 1.0
build's sign-off folder ``/var/cache/penkridge/build-release/signoff/penkridge_cfr``
(run 501: typical corner, func mode, the workload). Its groups are listed below, in mW.

============= ======= ======== ========= ======= ======= ====== ====== ===========
Group         Cells   Internal Switching Leakage Liberty Stated Total  report.json
============= ======= ======== ========= ======= ======= ====== ====== ===========
clock         1,279   1.969    3.201     0.005   5.175   0      5.175  5.175
sequential    14,508  9.936    0.470     0.040   10.446  0      10.446 10.446
combinational 172,115 1.231    2.256     0.065   3.552   0      3.552  3.552
macro         8       30.104   0.076     1.031   31.211  12.000 43.211 43.211
total         187,910 43.240   6.003     1.142   50.384  12.000 62.384 62.384
============= ======= ======== ========= ======= ======= ====== ====== ===========

The 62.38 mW total is made up as follows. The Liberty power of the 187,910 leaf
instances is 50.38 mW: 43.24 mW internal, 6.00 mW switching and 1.14 mW leakage, which
are ``report.json``'s three figures. On top of that comes the stated 1.5 mW of each of
the eight macros, 12.00 mW, which lies outside every Liberty view. ``macro_power_mw``
(43.21 mW) is the macros' Liberty power of 31.21 mW plus those 12.00 mW. The instance
sum equals ``power_mw`` less the stated power to the last digit, and each group equals
its figure in ``report.json``.

Of the macros' 31.21 mW, 30.10 mW is the internal power of their 13 clock pins. The
kit's views charge 1.345 pJ at every rise and every fall of a clock pin, with no
``when`` condition, which gives 2.315 mW a pin at the testbench's clock. Their leakage
adds 1.03 mW (0.129 mW a macro), and switching and data pin energy add 0.08 mW. The
power by unit is listed below, in mW of Liberty power (the 12 mW stated power is not in
it).

=================== ======= ===== ========== ============= ====== ====== =======
Unit                Cells   Clock Sequential Combinational Macro  Total  Share %
=================== ======= ===== ========== ============= ====== ====== =======
u_window_bank       10      0.000 0.006      0.000         19.100 19.105 37.9
u_solver            3,907   0.023 1.955      0.000         4.761  6.739  13.4
clock tree          1,171   5.133 0.000      0.000         0.000  5.133  10.2
u_pulse_adder       1,328   0.000 1.803      0.000         2.457  4.259  8.5
lane[1]             799     0.000 0.931      0.000         2.446  3.377  6.7
lane[0]             799     0.000 0.924      0.000         2.448  3.372  6.7
unassigned logic    55,045  0.000 0.000      2.680         0.000  2.680  5.3
u_loader            1,480   0.000 1.561      0.000         0.000  1.561  3.1
u_ingress           1,595   0.001 0.919      0.000         0.000  0.920  1.8
unassigned buffers  5,018   0.000 0.000      0.873         0.000  0.873  1.7
u_config            1,743   0.016 0.673      0.000         0.000  0.690  1.4
u_candidate_rf      2,062   0.002 0.500      0.000         0.000  0.502  1.0
u_pick_tree         425     0.000 0.426      0.000         0.000  0.426  0.8
u_egress            322     0.000 0.387      0.000         0.000  0.387  0.8
u_pursuit_ctrl      175     0.000 0.191      0.000         0.000  0.191  0.4
top level registers 108     0.000 0.170      0.000         0.000  0.170  0.3
fill and tap        111,923 0.000 0.000      0.000         0.000  0.000  0.0
=================== ======= ===== ========== ============= ====== ====== =======

A unit is the first part of an instance name. Only registers, macros, clock gates and
tie cells keep it. The synthesized gates are named ``_NNNNNN_`` in the flat netlist, so
the whole combinational logic of the units (2.68 mW) lies in "unassigned logic" and not
in its unit. "Clock tree" holds the clock group's instances without a unit: 1,158 tree
buffers and the 13 memory clock leaves (0.20 mW). "Unassigned buffers" holds the
layout's repair, hold, port and remap cells (5,018 cells, 0.87 mW). "Top level
registers" holds the port, reset and ``slot_start`` registers of ``penkridge_cfr``.

The memory macros are listed below, in mW.

==================================== ================== ========= ======== ========= ======= ======= ====== =====
Instance                             Cell               Clock     Internal Switching Leakage Liberty Stated Total
==================================== ================== ========= ======== ========= ======= ======= ====== =====
``u_window_bank.g_ram[0]`` macro     fakeregfile_128x64 rclk wclk 4.632    0.019     0.129   4.780   1.500  6.280
``u_window_bank.g_ram[1]`` macro     fakeregfile_128x64 rclk wclk 4.632    0.013     0.129   4.774   1.500  6.274
``u_window_bank.g_ram[2]`` macro     fakeregfile_128x64 rclk wclk 4.632    0.011     0.129   4.772   1.500  6.272
``u_window_bank.g_ram[3]`` macro     fakeregfile_128x64 rclk wclk 4.632    0.014     0.129   4.774   1.500  6.274
``lane[0]`` kernel macro             fakeram7_256x32    clk       2.315    0.004     0.129   2.448   1.500  3.948
``lane[1]`` kernel macro             fakeram7_256x32    clk       2.315    0.002     0.129   2.446   1.500  3.946
``u_solver.u_active_ram`` macro      fakeregfile_64x64  rclk wclk 4.630    0.002     0.129   4.761   1.500  6.261
``u_pulse_adder.u_pulse_ram`` macro  fakeram7_64x28     clk       2.315    0.013     0.129   2.457   1.500  3.957
==================================== ================== ========= ======== ========= ======= ======= ====== =====

Every figure that includes the macros rests on their typical-only views, so it is an
estimate.

5 What the gates can save (estimate)
====================================

The saving of one gate is ``(1 - duty) x 2.315 mW``. The duty is the access share of its
pin over the workload's whole run, the span of the sign-off's power. This assumes what
the kit's views do: they charge the clock pin's internal energy at every clock edge,
whatever the enables. A gated pin then pays only in its access cycles. The sign-off's
power check does honour gated clocks: in the 1.0 activity, the flops behind the
candidate file's gates have a clock pin rate of 3.7e8 toggles/s against 1.72e9 for an
ungated flop, and 0.21 uW against about 1.1 uW of internal power. On the patched copy
of ``make eco-rtl``, the monitor counted exactly as many edges at each gated pin as
accesses in every steady part (section 6).

=============================== ====== ============ ============== ==========
Pin                             Duty % Internal now Internal gated Saved (mW)
=============================== ====== ============ ============== ==========
window 0 ``rclk``               26.1   2.316        0.605          1.711
window 0 ``wclk``               31.3   2.316        0.726          1.590
window 1 ``rclk``               24.9   2.316        0.577          1.739
window 1 ``wclk``               31.5   2.316        0.728          1.588
window 2 ``rclk``               21.4   2.316        0.496          1.819
window 2 ``wclk``               28.0   2.316        0.648          1.668
window 3 ``rclk``               21.1   2.316        0.489          1.826
window 3 ``wclk``               25.3   2.316        0.586          1.729
kernel 0 ``clk``                20.9   2.315        0.485          1.831
kernel 1 ``clk``                20.9   2.315        0.485          1.831
active set ``rclk``             1.5    2.315        0.035          2.280
active set ``wclk``             1.5    2.315        0.035          2.280
pulse ``clk``                   67.6   2.315        1.565          0.750
all 13 pins                     24.8   30.104       7.461          22.642
=============================== ====== ============ ============== ==========

Expected saving, on the workload at the typical corner, counting the memories' stated
1.5 mW each:

- The memories' clock pin internal power falls from 30.10 mW to about 7.46 mW, so the
  macros go from 43.21 mW to about 20.57 mW.
- ``power_mw`` falls from 62.38 mW to about 39.75 mW. This counts the 13 new gates at
  most 0.012 mW together (the largest clock gate of 1.0 draws 0.9 uW). With the duty of
  the steady part instead of the whole run it is 40.31 mW.
- So the target of at most 50.0 mW is reachable by the gates alone, with about 10 mW to
  spare, **on the kit's views**. It needs 12.38 mW saved, which means a mean duty of at
  most 58.9% over the 13 pins against 24.8% measured.

Both figures are estimates, because they rest on the memories' typical-only views.
They also rest on one property of those views: they charge energy at every edge,
whatever the enables. A real memory whose energy follows its enables already spends
little on an idle edge, so a gate in front of it would save less: only the energy that
an idle edge really costs. If an idle edge cost a fraction *f* of the views' 2.69 pJ a
cycle, the gates would save *f* x 22.6 mW, and the target would need *f* of at least
0.55. The stated 12 mW and the macros' 1.03 mW of leakage do not change with a gate.

6 Checks on bad input
=====================

Each check below failed on purpose, with exit code 1.

- A wrong hierarchical path (``--dut-path penkridge_cfr_tb.dut_wrong``): the simulator stopped at
  elaboration on the undeclared path, and the
  script reported the simulation's exit code, no ``BENCH PASS`` and no monitor windows.
- An RTL copy with the active set's ``wen_in`` tied to ``1'b0`` (design JSON with
  absolute paths in the build folder): the script reported ``u_solver.u_active_ram.u_macro/wclk
  has no access in the steady part``, the testbench's ``MISMATCH`` lines and no
  ``BENCH PASS``. It also reported enables unknown in 1,536 to 6,912 steady cycles on the
  window RAMs and the pulse RAM, because the unwritten results carry X into the pulse
  adder's addresses.
- ``power_by_unit.py`` reported a missing file (``power/instances.tsv``, and
  ``report.json`` through ``make power-report`` on an empty folder) and an unparsed line
  (a row of four fields put in as line 1,000 of a copy of ``instances.tsv``). With
  ``--macro-mw 1.4`` it reported an instance sum 0.80 mW away from ``power_mw`` less
  the stated power.

The script also ran on the ECO's patched copy, made in the build folder by ``make
eco-rtl FLOW_BUILD=/var/cache/penkridge/h1`` and read through
``--design eco/penkridge_cfr_eco1.json --build /var/cache/penkridge/h1``. Without
``--build``, ``eco1.json``'s paths name ``build/eco1/rtl`` under the repository root.
All three cases passed the testbench with the gates. Every access and role count was
equal to those of 1.0. In every steady part, the edges at each gated pin equalled its
accesses: the gate lets through exactly the access cycles, and no access lost its edge.
Over the whole run each gated pin had 4 edges more than accesses, in the first four
cycles, when the enables are still unknown.

7 Not checked
=============

- The ECO itself. No gate was synthesized, placed or timed here, and no sign-off power
  was run on a gated netlist. The gates move the memory clock pins behind a gate
  delay, and those pins are clocked early on purpose (run 106). The gates' enables must
  also meet the gate's setup before the rising edge.
- The memory clock leaves and tree buffers keep toggling in front of the gates. Their
  load changes from a macro pin to a gate's clock pin, which this estimate ignores
  (0.20 mW for the 13 leaves now).
- The combinational power of each unit (2.68 mW), because the flat netlist lost the
  gates' unit names. Connectivity could assign it, and the script does not try.
- Any case other than the three above, and any activity of the netlist (the duty
  comes from the RTL; the ECO's gated netlist would need the sign-off's own activity
  run).

8 Commands
==========

Run from the root of the checkout at 76838e4, with ``H=/var/cache/penkridge/h1``::

    make memory-duty BUILD=$H                                   # 1.8 s, three cases
    make power-report BUILD=$H SIGNOFF_DIR=/var/cache/penkridge/build-release/signoff/penkridge_cfr
    python3 scripts/power_by_unit.py /var/cache/penkridge/build-release/signoff/penkridge_cfr \
        --duty $H/duty/memory_duty.csv --duty-window steady
    make eco-rtl FLOW_BUILD=$H
    python3 scripts/memory_duty.py --design eco/penkridge_cfr_eco1.json --build $H --out $H/eco1/duty
    python3 scripts/memory_duty.py --dut-path penkridge_cfr_tb.dut_wrong --cases workload --out $H/fail_path
    python3 scripts/memory_duty.py --design $H/tied/design.json --cases workload --out $H/tied/duty
    python3 scripts/power_by_unit.py $H/bad_signoff/missing
    python3 scripts/power_by_unit.py $H/bad_signoff/unparsed
    python3 scripts/power_by_unit.py /var/cache/penkridge/build-release/signoff/penkridge_cfr --macro-mw 1.4

The Verilator comparison was::

    verilator --binary --timing -Wno-fatal -j 4 --top-module duty_top \
        +define+MEMORY_DUTY_DUT=duty_top.bench.dut -Mdir $H/vl/obj2 -o tb \
        macros/*.v RTL_FILES tb/penkridge_cfr_tb.sv tb/memory_duty_monitor.sv $H/vl/duty_top.sv
    $H/vl/obj2/tb +test=workload +period_ns=1.1626 +memory_duty_to=9423

``RTL_FILES`` stands for the files of ``design.json``. ``$H/vl/duty_top.sv`` instantiates
``penkridge_cfr_tb bench`` and ``memory_duty_monitor monitor``.
