// ============================================================================
// xcheck_tb.sv - unknown control outputs after reset from an all-X start
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

    // ------------------------------------------------------------------------
    // Sizes and rules
    // ------------------------------------------------------------------------

    localparam real PERIOD_NS      = 1.1626;
    localparam int  RESET_CYCLES   = 4;
    localparam int  RESET_ACTS     = 4;
    localparam int  WINDOWS        = 6;
    localparam int  DRAINED        = WINDOWS - 2;
    localparam int  WINDOW_SAMPLES = 256;
    localparam int  WINDOW_BEATS   = 259;
    localparam int  TAIL_CYCLES    = 640;
    localparam int  REPORT_LINES   = 20;

    localparam logic [7:0] ITEM_THRESHOLD = 8'h01;
    localparam logic [7:0] ITEM_BUDGET    = 8'h02;
    localparam logic [7:0] ITEM_KERNEL    = 8'h03;
    localparam logic [7:0] ITEM_PULSE     = 8'h04;

    localparam logic [15:0] THRESHOLD = 16'd9000;

    // ------------------------------------------------------------------------
    // Block under test
    // ------------------------------------------------------------------------

    logic        clk           = 1'b0;
    logic        rst_n         = 1'b0;
    logic [31:0] s_axis_tdata  = 'x;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser  = 1'bx;
    logic        s_axis_tlast  = 1'bx;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    logic        scan_en       = 1'b0;
    logic [7:0]  scan_in       = '0;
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
    // Checks
    // ------------------------------------------------------------------------

    int cycle         = 0;
    int failures      = 0;
    int unknown_data  = 0;
    int beats         = 0;
    int status_beats  = 0;
    int last_beats    = 0;
    int status_index  = 0;
    int picks         = 0;
    int corrected     = 0;
    bit stimulus_done = 1'b0;

    function automatic void fail(input string reason);
        failures++;
        if (failures <= REPORT_LINES) begin
            $display("XCHECK %s", reason);
        end else if (failures == REPORT_LINES + 1) begin
            $display("XCHECK further lines suppressed");
        end
    endfunction

    // Output cycle c is what the rising edge of cycle c transfers, so the
    // outputs are read just before it. rst_n is first sampled low in cycle 0.
    always @(negedge clk) begin
        if (cycle >= RESET_ACTS) begin
            if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
                fail($sformatf("cycle %0d: tvalid %b tuser %b tlast %b", cycle,
                               m_axis_tvalid, m_axis_tuser, m_axis_tlast));
            end else if (m_axis_tvalid) begin
                beats++;
                status_beats += m_axis_tuser;
                last_beats   += m_axis_tlast;
                if ($isunknown(m_axis_tdata)) begin
                    unknown_data++;
                end else if (m_axis_tuser) begin
                    if (status_index == 1) begin
                        picks = int'(m_axis_tdata[3:0]);
                    end else if (status_index == 2 && !m_axis_tdata[0] && picks > 0) begin
                        corrected++;
                    end
                end
                if (m_axis_tuser) begin
                    status_index = m_axis_tlast ? 0 : status_index + 1;
                end
            end
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge before the rising edge that samples
    // them. Data, TUSER and TLAST stay unknown whenever TVALID is low.
    task automatic idle();
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = 1'bx;
        s_axis_tlast  = 1'bx;
        s_axis_tdata  = 'x;
    endtask

    task automatic beat(input logic user, input logic last, input logic [31:0] data);
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tuser  = user;
        s_axis_tlast  = last;
        s_axis_tdata  = data;
    endtask

    function automatic logic [31:0] kernel_entry(input int d);
        int real_part;
        int imaginary_part;
        real_part      = (d < 12) ? (16384 >> d) : 0;
        imaginary_part = (d > 0 && d < 6) ? -(1024 >> d) : 0;
        return {16'(imaginary_part), 16'(real_part)};
    endfunction

    function automatic logic [27:0] pulse_tap(input int t);
        int distance;
        int real_part;
        distance  = (t > 24) ? t - 24 : 24 - t;
        real_part = (distance < 10) ? (4096 >> distance) : 0;
        return {14'd0, 14'(real_part)};
    endfunction

    // Background near 1/8 of full scale, and a peak above the threshold at
    // about one position in twelve.
    function automatic logic [31:0] sample_word();
        int in_phase;
        int quadrature;
        in_phase   = int'($urandom_range(8000)) - 4000;
        quadrature = int'($urandom_range(8000)) - 4000;
        if ($urandom_range(11) == 0) begin
            in_phase   = ($urandom_range(1) == 0) ? 14000 + int'($urandom_range(12000)) : -14000 - int'($urandom_range(12000));
            quadrature = int'($urandom_range(16000)) - 8000;
        end
        return {16'(quadrature), 16'(in_phase)};
    endfunction

    initial begin
        void'($urandom(11));

        // reset of the minimum length, entered from the unknown state
        rst_n = 1'b0;
        repeat (RESET_CYCLES - 1) begin
            idle();
        end
        @(negedge clk);
        rst_n = 1'b1;
        s_axis_tvalid = 1'b1;
        s_axis_tuser  = 1'b1;
        s_axis_tlast  = 1'b1;
        s_axis_tdata  = 32'd0;

        // settings and tables, the first packet above being dropped
        beat(1'b1, 1'b0, {24'd0, ITEM_THRESHOLD});
        beat(1'b1, 1'b1, {16'd0, THRESHOLD});
        beat(1'b1, 1'b0, {24'd0, ITEM_BUDGET});
        beat(1'b1, 1'b1, 32'd8);
        idle();
        beat(1'b1, 1'b0, {24'd0, ITEM_KERNEL});
        for (int d = 0; d < 256; d++) begin
            beat(1'b1, d == 255, kernel_entry(d));
        end
        idle();
        beat(1'b1, 1'b0, {24'd0, ITEM_PULSE});
        for (int t = 0; t < 48; t++) begin
            beat(1'b1, t == 47, {4'd0, pulse_tap(t)});
        end
        repeat (8) begin
            idle();
        end

        // samples at the specified rate, four in every seven cycles
        for (int sample = 0; sample < WINDOWS * WINDOW_SAMPLES; sample++) begin
            beat(1'b0, 1'bx, sample_word());
            if (sample % 4 == 3) begin
                repeat (3) begin
                    idle();
                end
            end
        end
        repeat (TAIL_CYCLES) begin
            idle();
        end
        stimulus_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    initial begin
        wait (stimulus_done);
        @(posedge clk);
        if (beats != DRAINED * WINDOW_BEATS || status_beats != DRAINED * 3 || last_beats != DRAINED * 2) begin
            fail($sformatf("%0d beats, %0d status and %0d last, expected %0d windows", beats,
                           status_beats, last_beats, DRAINED));
        end
        if (unknown_data > 0) begin
            fail($sformatf("%0d beats with unknown data", unknown_data));
        end

        // traffic that never reaches the pursuit would leave the datapath idle
        if (corrected == 0) begin
            fail("no window was corrected with picks");
        end
        $display("SUMMARY cycles %0d beats %0d windows %0d corrected %0d unknown_data_beats %0d failures %0d",
                 cycle, beats, beats / WINDOW_BEATS, corrected, unknown_data, failures);
        if (failures == 0) begin
            $display("XCHECK PASS");
            $finish;
        end else begin
            $display("XCHECK FAIL");
            $fatal(1, "xcheck_tb: %0d checks failed", failures);
        end
    end

    // watchdog
    initial begin
        #(PERIOD_NS * (WINDOWS * WINDOW_SAMPLES * 2 + 2000 + TAIL_CYCLES));
        $display("XCHECK FAIL");
        $fatal(1, "xcheck_tb: watchdog expired in cycle %0d", cycle);
    end

endmodule
