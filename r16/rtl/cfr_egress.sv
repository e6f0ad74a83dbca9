// ============================================================================
// cfr_egress.sv - window drain and status packet
// ============================================================================

module cfr_egress #(
    parameter int DRAIN_DELAY = 16
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        slot_start,
    // descriptor bits 79:75 are zero and not stored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [79:0] adder_descriptor,
    // verilator lint_on UNUSEDSIGNAL
    output logic        egress_read_enable,
    output logic [1:0]  egress_read_ram,
    output logic [6:0]  egress_read_address,
    input  logic [63:0] egress_read_data,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast
);

    // ========================================================================
    // Reset and slot tracking
    // ========================================================================

    logic       reset_local_n;
    logic [1:0] slots_seen;

    always_ff @(posedge clk) begin
        reset_local_n <= reset_n;
    end

    // The first three slots after reset carry no window to drain.
    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            slots_seen <= 2'd0;
        end else if (slot_start && slots_seen != 2'd2) begin
            slots_seen <= slots_seen + 2'd1;
        end
    end

    // ========================================================================
    // Pending window
    // ========================================================================

    // The previous drain can still send its status words in the first cycles
    // of the new slot, so the new descriptor waits here until its own drain
    // begins.
    logic [74:0] pending_descriptor;
    logic        pending_valid;
    logic        pending_clk;

    cfr_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (slot_start),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        if (slot_start) begin
            pending_descriptor <= adder_descriptor[74:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            pending_valid <= 1'b0;
        end else if (slot_start) begin
            pending_valid <= (slots_seen == 2'd2);
        end
    end

    // Drain cycle 0 is slot cycle DRAIN_DELAY - 3, so that sample 0 leaves the
    // port registers DRAIN_DELAY cycles after slot_start.
    localparam int BEGIN_CYCLE = DRAIN_DELAY - 4;

    if (BEGIN_CYCLE < 1 || BEGIN_CYCLE > 31) begin : g_delay_check
        $error("DRAIN_DELAY must lie between 5 and 35");
    end

    // lead_cycle is the slot cycle number from cycle 1 to BEGIN_CYCLE
    logic       lead_active;
    logic [4:0] lead_cycle;
    logic       drain_begin;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            lead_active <= 1'b0;
            lead_cycle  <= 5'd0;
        end else if (slot_start) begin
            lead_active <= 1'b1;
            lead_cycle  <= 5'd1;
        end else if (lead_active) begin
            lead_active <= (lead_cycle != 5'(BEGIN_CYCLE));
            lead_cycle  <= lead_cycle + 5'd1;
        end
    end

    assign drain_begin = lead_active & (lead_cycle == 5'(BEGIN_CYCLE));

    // ========================================================================
    // Drain sequencer
    // ========================================================================

    // Drain cycle c runs from 0 to 447. Sample i is issued in
    // c = 7 * (i div 4) + (i mod 4) and status word w in c = 445 + w, and each
    // reaches the port three cycles later.
    logic [74:0] drain_descriptor;
    logic        drain_running;
    logic        drain_valid;
    logic [8:0]  drain_cycle;
    logic [2:0]  drain_phase;
    logic [7:0]  drain_sample;
    logic        issue_sample;
    logic        issue_status;
    logic        issue_read;
    logic [1:0]  status_index;
    logic        drain_clk;

    cfr_clock_gate u_drain_gate (
        .clk       (clk),
        .enable    (drain_begin),
        .scan_en   (scan_en),
        .gated_clk (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
        if (drain_begin) begin
            drain_descriptor <= pending_descriptor;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            drain_running <= 1'b0;
            drain_valid   <= 1'b0;
            drain_cycle   <= 9'd0;
            drain_phase   <= 3'd0;
            drain_sample  <= 8'd0;
        end else if (drain_begin) begin
            drain_running <= 1'b1;
            drain_valid   <= pending_valid;
            drain_cycle   <= 9'd0;
            drain_phase   <= 3'd0;
            drain_sample  <= 8'd0;
        end else if (drain_running) begin
            drain_running <= (drain_cycle != 9'd447);
            drain_cycle   <= drain_cycle + 9'd1;
            drain_phase   <= (drain_phase == 3'd6) ? 3'd0 : drain_phase + 3'd1;
            if (issue_sample) begin
                drain_sample <= drain_sample + 8'd1;
            end
        end
    end

    assign issue_sample = drain_running & ~drain_phase[2] & (drain_cycle < 9'd445);
    assign issue_status = drain_running & (drain_cycle >= 9'd445);
    assign issue_read   = issue_sample & ~drain_phase[0];
    assign status_index = drain_cycle[1:0] - 2'd1;

    assign egress_read_enable  = drain_valid & issue_read;
    assign egress_read_ram     = drain_descriptor[1:0];
    assign egress_read_address = drain_sample[7:1];

    // ========================================================================
    // Status words
    // ========================================================================

    logic [31:0] status_word;
    logic        uncorrected;

    assign uncorrected = drain_descriptor[40];

    always_comb begin
        case (status_index)
            2'd0:    status_word = drain_descriptor[31:0];
            2'd1:    status_word = uncorrected ? 32'd0 : {3'd0, drain_descriptor[74:46]};
            default: status_word = {16'd0, drain_descriptor[39:32], 2'd0, drain_descriptor[45:40]};
        endcase
    end

    // ========================================================================
    // Output pipeline
    // ========================================================================

    // stage 1: read in flight
    logic        valid_1;
    logic        status_1;
    logic        read_1;
    logic        odd_1;
    logic        last_1;
    logic [31:0] status_word_1;
    logic        status_clk;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            valid_1 <= 1'b0;
            status_1 <= 1'b0;
            read_1 <= 1'b0;
        end else begin
            valid_1  <= drain_valid & (issue_sample | issue_status);
            status_1 <= issue_status;
            read_1   <= issue_read;
        end
    end

    always_ff @(posedge clk) begin
        odd_1  <= issue_sample & drain_sample[0];
        last_1 <= (issue_sample & (drain_sample == 8'd255)) | (issue_status & (status_index == 2'd2));
    end

    cfr_clock_gate u_status_gate (
        .clk       (clk),
        .enable    (issue_status),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always_ff @(posedge status_clk) begin
        status_word_1 <= status_word;
    end

    // stage 2: word register, holding a status word in its lower half
    logic        valid_2;
    logic        status_2;
    logic        odd_2;
    logic        last_2;
    logic [63:0] word_2;
    logic        word_clk;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            valid_2  <= 1'b0;
            status_2 <= 1'b0;
        end else begin
            valid_2  <= valid_1;
            status_2 <= status_1;
        end
    end

    // The port register reads odd_2 in every cycle, beat or not, so it stays
    // on the free-running clock.
    always_ff @(posedge clk) begin
        odd_2  <= odd_1;
        last_2 <= last_1;
    end

    cfr_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (status_1 | read_1),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        if (status_1) begin
            word_2 <= {32'd0, status_word_1};
        end else if (read_1) begin
            word_2 <= egress_read_data;
        end
    end

    // port registers
    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser  <= 1'b0;
            m_axis_tlast  <= 1'b0;
        end else begin
            m_axis_tvalid <= valid_2;
            m_axis_tuser  <= valid_2 & status_2;
            m_axis_tlast  <= valid_2 & last_2;
        end
    end

    // Release 1.4: the output range is symmetric. A sample part (I or Q) of
    // -32768 (16'h8000) leaves as -32767 (16'h8001), since -32768 has no
    // 16-bit negation; status words (status_2) leave unchanged. The change
    // sits at the port register alone, so that it can be made in the metal
    // layers from spare cells.
    logic [31:0] beat_2;

    assign beat_2 = odd_2 ? word_2[63:32] : word_2[31:0];

    function automatic logic [15:0] symmetric(input logic [15:0] part);
        return {part[15:1], part[0] | (part == 16'h8000)};
    endfunction

    always_ff @(posedge clk) begin
        m_axis_tdata <= status_2 ? beat_2 : {symmetric(beat_2[31:16]), symmetric(beat_2[15:0])};
    end

endmodule
