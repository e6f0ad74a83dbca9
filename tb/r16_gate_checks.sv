// ============================================================================
// r16_gate_checks.sv - release 1.6 in lockstep with release 1.5
// ============================================================================
//
// A second top beside a testbench, described in r16/checks/README.rst. The
// generated files r16_bank_checks.svh and r16_start_state.svh must be on the
// include path.

`timescale 1ns / 1ps

`ifndef R16_CHECKS_DUT
`define R16_CHECKS_DUT penkridge_cfr_tb.dut
`endif

module r16_gate_checks;

    localparam int REPORT_LINES = 20;
    localparam int RESET_CYCLES = 4;

    wire clk = `R16_CHECKS_DUT.clk;

    // ------------------------------------------------------------------------
    // Release 1.5
    // ------------------------------------------------------------------------

    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tuser;
    wire        m_axis_tlast;
    wire [7:0]  scan_out;

    penkridge_cfr15 shadow (
        .clk           (`R16_CHECKS_DUT.clk),
        .rst_n         (`R16_CHECKS_DUT.rst_n),
        .s_axis_tdata  (`R16_CHECKS_DUT.s_axis_tdata),
        .s_axis_tvalid (`R16_CHECKS_DUT.s_axis_tvalid),
        .s_axis_tuser  (`R16_CHECKS_DUT.s_axis_tuser),
        .s_axis_tlast  (`R16_CHECKS_DUT.s_axis_tlast),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (`R16_CHECKS_DUT.scan_en),
        .scan_in       (`R16_CHECKS_DUT.scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Cycles and arming
    // ------------------------------------------------------------------------

    // Edges are numbered from 0, as the testbench numbers its cycles. The
    // counters change after the edge, so every check of an edge sees them
    // as they were before it.
    longint unsigned cycle        = 0;
    longint unsigned armed_cycle  = 0;
    int              low_run      = 0;
    bit              armed        = 1'b0;
    bit              observe      = 1'b0;
    bit              random_start = 1'b0;

    // From a random start the simulator draws each block's registers and
    // memories apart, so release 1.6's start state is copied into release
    // 1.5 before the first edge. The copy covers every register of release
    // 1.5 that release 1.6 has under the same name or a name of banks.tsv.
    `include "r16_start_state.svh"

    initial begin
        observe      = $test$plusargs("gate_checks_observe");
        random_start = $test$plusargs("gate_checks_random_start");
        if (random_start) begin
            copy_start_state();
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (`R16_CHECKS_DUT.rst_n !== 1'b1) begin
            low_run <= low_run + 1;
        end else begin
            low_run <= 0;
            if (!armed && low_run >= RESET_CYCLES) begin
                armed       <= 1'b1;
                armed_cycle <= cycle + 1;
                $display("GATE CHECK armed from cycle %0d", cycle + 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------------

    int failures      = 0;
    int port_failures = 0;
    int beat_failures = 0;

    // The first failure stops the run through $error, except under
    // +gate_checks_observe, which only prints and counts, so that a mutant's
    // run also shows what the testbench itself finds.
    // Ports and banks print their first lines apart, so that a run full of
    // bank failures still shows what reached the ports.
    function automatic void failed(input string text, input int count);
        failures++;
        if (count <= REPORT_LINES) begin
            $display("GATE CHECK FAIL %s", text);
        end else if (count == REPORT_LINES + 1) begin
            $display("GATE CHECK FAIL further lines of this kind suppressed");
        end
        if (failures == 1 && !observe) begin
            $error("r16_gate_checks: %s", text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Output ports
    // ------------------------------------------------------------------------

    // A difference outside a valid beat fails as well, because the ports of
    // release 1.6 must equal release 1.5's in every cycle.
    function automatic void port_failed(input string port, input string new_value, input string old_value,
                                        input bit beat);
        port_failures++;
        beat_failures += beat;
        failed($sformatf("port %s cycle %0d %s: release 1.6 %s, release 1.5 %s", port, cycle,
                         beat ? "in a valid beat" : "outside valid beats", new_value, old_value), port_failures);
    endfunction

    always @(posedge clk) begin
        bit beat;
        if (armed) begin
            beat = `R16_CHECKS_DUT.m_axis_tvalid === 1'b1 || m_axis_tvalid === 1'b1;
            if (`R16_CHECKS_DUT.m_axis_tvalid !== m_axis_tvalid) begin
                port_failed("m_axis_tvalid", $sformatf("%b", `R16_CHECKS_DUT.m_axis_tvalid),
                            $sformatf("%b", m_axis_tvalid), beat);
            end
            if (`R16_CHECKS_DUT.m_axis_tdata !== m_axis_tdata) begin
                port_failed("m_axis_tdata", $sformatf("%h", `R16_CHECKS_DUT.m_axis_tdata),
                            $sformatf("%h", m_axis_tdata), beat);
            end
            if (`R16_CHECKS_DUT.m_axis_tuser !== m_axis_tuser) begin
                port_failed("m_axis_tuser", $sformatf("%b", `R16_CHECKS_DUT.m_axis_tuser),
                            $sformatf("%b", m_axis_tuser), beat);
            end
            if (`R16_CHECKS_DUT.m_axis_tlast !== m_axis_tlast) begin
                port_failed("m_axis_tlast", $sformatf("%b", `R16_CHECKS_DUT.m_axis_tlast),
                            $sformatf("%b", m_axis_tlast), beat);
            end
            if (`R16_CHECKS_DUT.scan_out !== scan_out) begin
                port_failed("scan_out", $sformatf("%h", `R16_CHECKS_DUT.scan_out),
                            $sformatf("%h", scan_out), beat);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    string           bank_name [int];
    string           bank_kind [int];
    longint unsigned bank_reads [int];
    int              bank_failures [int];

    function automatic void bank_failed(input int index, input string element, input string new_value,
                                        input string old_value);
        bank_failures[index]++;
        failed($sformatf("bank %s%s (%s) cycle %0d: release 1.6 %s, release 1.5 %s", bank_name[index], element,
                         bank_kind[index], cycle, new_value, old_value), failures + 1 - port_failures);
    endfunction

    `include "r16_bank_checks.svh"

    initial begin
        for (int index = 0; index < BANKS; index++) begin
            bank_reads[index]    = 0;
            bank_failures[index] = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    final begin
        for (int index = 0; index < BANKS; index++) begin
            $display("GATE CHECKS bank %s kind %s reads %0d failures %0d", bank_name[index], bank_kind[index],
                     bank_reads[index], bank_failures[index]);
        end
        $display("GATE CHECKS SUMMARY cycles %0d armed %0d from %0d banks %0d port failures %0d in valid beats %0d failures %0d",
                 cycle, armed, armed_cycle, BANKS, port_failures, beat_failures, failures);
        if (!armed) begin
            $display("GATE CHECKS FAIL: no reset of %0d cycles or more was seen", RESET_CYCLES);
        end else if (failures != 0) begin
            $display("GATE CHECKS FAIL");
        end else begin
            $display("GATE CHECKS PASS");
        end
    end

endmodule
