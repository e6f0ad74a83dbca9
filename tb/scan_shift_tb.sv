// ============================================================================
// scan_shift_tb.sv - shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Sizes and rules
    // ------------------------------------------------------------------------

    localparam real PERIOD_NS    = 5.0;
    localparam int  CHAINS       = 8;
    localparam int  MAX_LENGTH   = 4096;
    localparam int  PATTERN      = 96;
    localparam int  REPORT_LINES = 8;

    // ------------------------------------------------------------------------
    // Block under test
    // ------------------------------------------------------------------------

    logic        clk           = 1'b0;
    logic        rst_n         = 1'b0;
    logic [31:0] s_axis_tdata  = 'x;
    logic        s_axis_tvalid = 1'bx;
    logic        s_axis_tuser  = 1'bx;
    logic        s_axis_tlast  = 1'bx;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    logic        scan_en       = 1'b1;
    logic [7:0]  scan_in       = 'x;
    wire  [7:0]  scan_out;

    penkridge_cfr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Chains as stitched
    // ------------------------------------------------------------------------

    int length [CHAINS];
    bit invert [CHAINS];
    int longest = 0;

    // Every chain is driven with its own random bits, kept for the check.
    bit pattern [CHAINS][MAX_LENGTH + PATTERN];

    int failures = 0;
    int printed [CHAINS];
    int matched [CHAINS];

    function automatic void fail(input int chain, input string reason);
        failures++;
        if (printed[chain] < REPORT_LINES) begin
            $display("SCAN chain %0d: %s", chain, reason);
        end
        printed[chain]++;
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // Cycle c drives pattern bit c at the falling edge before rising edge c.
    // The bit leaves the chain's last flop after edge c + length - 1, so it
    // is read before edge c + length. All flops start unknown, which makes
    // the output unknown in the cycle before the first bit arrives.
    initial begin
        int cycle;
        logic expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
                    || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
                $display("SCAN FAIL");
                $fatal(1, "scan_shift_tb: +length%0d and +invert%0d are needed", chain, chain);
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("SCAN FAIL");
                $fatal(1, "scan_shift_tb: chain %0d length %0d out of range", chain, length[chain]);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
            printed[chain] = 0;
            matched[chain] = 0;
        end

        void'($urandom(5));
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int index = 0; index < MAX_LENGTH + PATTERN; index++) begin
                pattern[chain][index] = 1'($urandom_range(1));
            end
        end

        for (cycle = 0; cycle < longest + PATTERN; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle == length[chain] - 1 && !$isunknown(scan_out[chain])) begin
                    fail(chain, $sformatf("known value %b in cycle %0d, before the first bit can arrive",
                                          scan_out[chain], cycle));
                end
                if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
                    expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
                    if (scan_out[chain] !== expected) begin
                        fail(chain, $sformatf("cycle %0d: %b, expected %b", cycle, scan_out[chain], expected));
                    end else begin
                        matched[chain]++;
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SUMMARY chain %0d length %0d %s, %0d of %0d bits matched", chain, length[chain],
                     invert[chain] ? "inverted" : "as shifted", matched[chain], PATTERN);
        end
        if (failures == 0) begin
            $display("SCAN PASS");
            $finish;
        end else begin
            $display("SCAN FAIL");
            $fatal(1, "scan_shift_tb: %0d checks failed", failures);
        end
    end

endmodule
