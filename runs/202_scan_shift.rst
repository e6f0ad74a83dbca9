=======================================
Run 202: Scan Shift through Every Chain
=======================================

1 Cause
=======

The sign-off does not trace the scan chains, and the placement checks follow
them only as a structure. ``make scan-check`` shifts a pattern through all eight
chains of a stitched netlist in the four-state simulator, with the kit's cell
models and zero delay, ``scan_en`` at 1, ``rst_n`` low and the stream inputs
unknown. ``scripts/check_scan_shift.py`` first reads the stitch report
(``scan_chains.txt``), checks that its chains hold every flop of the netlist and
that none is left without scan, and hands each chain's length and parity to
``tb/scan_shift_tb.sv``. Each chain is driven with its own 96 random bits. Every
flop starts unknown, so ``scan_out`` must still be unknown in the cycle before
the first bit can arrive, and must then give the pattern, inverted or not, in
each of the next 96 cycles.

The netlist was the placed netlist of commit c30ce3a, built in a scratch
folder. ``make scan-check-selftest`` ties the scan input of the middle flop of
chain 3 low in a copy of it.

2 Figures
=========

The chains and their results are listed below. Every SDFH inverts from SI to
QN and no inverter stands on the port paths, so a chain of odd length inverts.

========= ========= ============ ==================
Chain     Flops     scan_out     Bits matched
========= ========= ============ ==================
0 to 3    1,814     as shifted   96 of 96 each
4 to 7    1,813     inverted     96 of 96 each
========= ========= ============ ==================

The 14,508 flops of the chains are the 14,508 scan flops of the netlist. The run
took under 2 s with the build.

The cut chain failed as it should, with a known value one cycle early and 48 of
96 bits wrong::

    SCAN chain 3: known value 1 in cycle 1813, before the first bit can arrive
    SUMMARY chain 3 length 1814 as shifted, 48 of 96 bits matched
    SCAN FAIL

As a probe, the good netlist was also run with chain 0 given one flop more and
chain 5 one flop less than the report says. Both chains failed, so a chain off
by one in either direction is caught.

3 Not checked
=============

Capture (one cycle with ``scan_en`` low between shifts) is not run, so the
functional paths into the scan flops are not tested here. The shift runs with
zero delay, so hold on the shift paths is left to the sign-off's timing in the
``shift`` mode. The routed netlist is run once it exists, and is recorded with
the hand-off views.
