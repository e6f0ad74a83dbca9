==============================================
Run 201: Control Outputs from an Unknown Start
==============================================

1 Cause
=======

The bench runs in two states, so it cannot show a control register that
reset leaves unknown. ``tb/xcheck_tb.sv`` starts the block with every register,
memory word and net unknown, holds ``rst_n`` low for the minimum of 4 cycles,
then configures the block and sends six windows at the specified rate. Data,
TUSER and TLAST stay unknown on every cycle without TVALID. The run fails if
``m_axis_tvalid``, ``m_axis_tuser`` or ``m_axis_tlast`` is unknown in any output
cycle from cycle 4 on (cycle 0 is the first that samples ``rst_n`` low), and also
if fewer than four windows drain or none of them is corrected with picks, so
that the traffic cannot quietly miss the datapath.

``make xcheck`` runs it in the four-state simulator on the RTL with the macro
models of ``macros/``, and on the synthesized netlist with the kit's cell models
and zero delay. ``make xcheck-selftest`` runs it on a copy of the RTL whose
egress port register of ``m_axis_tvalid`` has lost its reset line. The sources
were those of commit c30ce3a. The netlist was synthesized from them in a scratch
build folder.

2 Figures
=========

The runs are listed below.

================ ========= ======= ========= ============ =========== ======================
Run              Cycles    Beats   Windows   Corrected    Unknown     Result
                                                          data beats
================ ========= ======= ========= ============ =========== ======================
RTL              3,652     1,036   4         4            0           pass, under 1 s
netlist          3,652     1,036   4         4            0           pass, 2 s with build
RTL, no reset    3,652     1,036   4         4            0           fails in cycle 4
on tvalid
================ ========= ======= ========= ============ =========== ======================

The broken copy failed as it should::

    XCHECK cycle 4: tvalid x tuser 0 tlast 0
    XCHECK FAIL

The testbench was then made to fail also on unknown data in a beat with TVALID. The RTL,
synthesized and final netlist runs were repeated with it and found none. A copy of
the RTL whose egress takes unknown read data failed with 1,024 such beats.

As a probe, the netlist run was also made with ``rst_n`` low for one cycle
only. It then failed in 1,297 cycles, which shows that unknown values do travel
through the cell models rather than being settled by them. The testbench also
builds and passes in Verilator, where it has no unknown values to find.

3 Not checked
=============

The RTL run is optimistic where an ``if`` meets an unknown condition, so the
netlist run is the one that counts. A reset in mid-traffic and a reset longer
than 4 cycles were not run here (the bench's ``reset`` case covers them in two
states). The final netlist is run by ``make xcheck-final`` once the routed block
exists, and is recorded with the hand-off views.
