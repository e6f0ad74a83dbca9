// ============================================================================
// cfr_config.sv - packet decoder, settings and table writes
// ============================================================================

module cfr_config (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        slot_start,

    input  logic        beat_valid,
    input  logic        beat_user,
    input  logic        beat_last,
    input  logic [31:0] beat_data,

    output logic [15:0] threshold,
    output logic [3:0]  budget,
    output logic        settings_ready,
    output logic        packet_error,

    output logic        kernel_write_enable,
    output logic [7:0]  kernel_write_address,
    output logic [31:0] kernel_write_data,
    output logic        kernel_ready,
    output logic        kernel_beat,

    output logic        taps_write_enable,
    output logic [5:0]  taps_write_address,
    output logic [27:0] taps_write_data,
    output logic        taps_ready,
    output logic        taps_armed
);

    localparam int TAPS = 48;

    // Table events wait this many cycles, the latency of the ingress from a
    // sample to its boundary pulse, so that they keep their order with
    // slot_start. Threshold, budget and packet errors act at once, because the
    // ingress takes them by the arrival of its samples.
    localparam int TABLE_DELAY = 4;

    localparam logic [7:0] ITEM_THRESHOLD = 8'h01;
    localparam logic [7:0] ITEM_BUDGET    = 8'h02;
    localparam logic [7:0] ITEM_KERNEL    = 8'h03;
    localparam logic [7:0] ITEM_PULSE     = 8'h04;

    logic reset_local_n;

    always_ff @(posedge clk) begin
        reset_local_n <= reset_n;
    end

    // ========================================================================
    // Packet framing
    // ========================================================================

    logic       config_beat;
    logic       header_beat;
    logic       data_beat;
    logic       packet_end;
    logic       dropping;
    logic       packet_open;
    logic       item_threshold;
    logic       item_budget;
    logic       item_kernel;
    logic       item_pulse;
    logic [8:0] word_count;

    logic       header_threshold;
    logic       header_budget;
    logic       header_kernel;
    logic       header_pulse;

    assign config_beat = reset_local_n & beat_valid & beat_user & ~dropping;
    assign header_beat = config_beat & ~packet_open;
    assign data_beat   = config_beat & packet_open;
    assign packet_end  = config_beat & beat_last;

    assign header_threshold = header_beat & (beat_data[7:0] == ITEM_THRESHOLD);
    assign header_budget    = header_beat & (beat_data[7:0] == ITEM_BUDGET);
    assign header_kernel    = header_beat & (beat_data[7:0] == ITEM_KERNEL);
    assign header_pulse     = header_beat & (beat_data[7:0] == ITEM_PULSE);

    // beats up to the first TLAST after reset may belong to a cut packet
    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            dropping <= 1'b1;
        end else if (beat_valid && beat_user && beat_last) begin
            dropping <= 1'b0;
        end
    end

    // the word count stops at 511, so a very long packet never wraps to a
    // valid length
    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            packet_open    <= 1'b0;
            item_threshold <= 1'b0;
            item_budget    <= 1'b0;
            item_kernel    <= 1'b0;
            item_pulse     <= 1'b0;
            word_count     <= 9'd0;
        end else if (header_beat) begin
            packet_open    <= ~beat_last;
            item_threshold <= header_threshold;
            item_budget    <= header_budget;
            item_kernel    <= header_kernel;
            item_pulse     <= header_pulse;
            word_count     <= 9'd0;
        end else if (data_beat) begin
            packet_open <= ~beat_last;
            word_count  <= word_count + {8'd0, word_count != 9'd511};
        end
    end

    // ========================================================================
    // Packet checks
    // ========================================================================

    logic single_word;
    logic budget_in_range;
    logic threshold_good;
    logic budget_good;
    logic kernel_good;
    logic pulse_good;

    assign single_word     = data_beat & beat_last & (word_count == 9'd0);
    assign budget_in_range = (beat_data[31:4] == 28'd0) & (beat_data[3:0] != 4'd0)
                           & (beat_data[3:0] <= 4'd8);

    assign threshold_good = single_word & item_threshold;
    assign budget_good    = single_word & item_budget & budget_in_range;
    assign kernel_good    = data_beat & beat_last & item_kernel & (word_count == 9'd255);
    assign pulse_good     = data_beat & beat_last & item_pulse & (word_count == 9'd47);

    // ========================================================================
    // Threshold and budget
    // ========================================================================

    logic threshold_set;
    logic budget_set;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            threshold      <= 16'd0;
            budget         <= 4'd0;
            threshold_set  <= 1'b0;
            budget_set     <= 1'b0;
            settings_ready <= 1'b0;
            packet_error   <= 1'b0;
        end else begin
            if (threshold_good) begin
                threshold     <= beat_data[15:0];
                threshold_set <= 1'b1;
            end
            if (budget_good) begin
                budget     <= beat_data[3:0];
                budget_set <= 1'b1;
            end
            settings_ready <= (threshold_set | threshold_good) & (budget_set | budget_good);
            packet_error   <= packet_end & ~(threshold_good | budget_good | kernel_good | pulse_good);
        end
    end

    // ========================================================================
    // Table event delay
    // ========================================================================

    typedef struct packed {
        logic        kernel;
        logic        pulse;
        logic        header;
        logic        last;
        logic        good;
        logic        write;
        logic [7:0]  address;
        logic [31:0] data;
    } table_event_t;

    table_event_t arriving;
    table_event_t delayed [TABLE_DELAY];
    table_event_t current;

    logic delay_enable;
    logic delay_clk;

    always_comb begin
        arriving.kernel  = header_kernel | (data_beat & item_kernel);
        arriving.pulse   = header_pulse | (data_beat & item_pulse);
        arriving.header  = header_beat;
        arriving.last    = beat_last;
        arriving.good    = kernel_good | pulse_good;
        arriving.write   = data_beat & ((item_kernel & ~word_count[8])
                                      | (item_pulse & (word_count < 9'd48)));
        arriving.address = word_count[7:0];
        arriving.data    = beat_data;
    end

    // The delay line is clocked while any stage holds an event and during
    // reset. Its kind bits are zero whenever the gate is closed, which is
    // also their next value.
    always_comb begin
        delay_enable = ~reset_local_n | arriving.kernel | arriving.pulse;
        for (int k = 0; k < TABLE_DELAY; k++) begin
            delay_enable = delay_enable | delayed[k].kernel | delayed[k].pulse;
        end
    end

    cfr_clock_gate u_delay_gate (
        .clk       (clk),
        .enable    (delay_enable),
        .scan_en   (scan_en),
        .gated_clk (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        if (!reset_local_n) begin
            for (int k = 0; k < TABLE_DELAY; k++) begin
                delayed[k].kernel <= 1'b0;
                delayed[k].pulse  <= 1'b0;
            end
        end else begin
            delayed[0].kernel <= arriving.kernel;
            delayed[0].pulse  <= arriving.pulse;
            for (int k = 1; k < TABLE_DELAY; k++) begin
                delayed[k].kernel <= delayed[k-1].kernel;
                delayed[k].pulse  <= delayed[k-1].pulse;
            end
        end
    end

    always_ff @(posedge delay_clk) begin
        delayed[0].header  <= arriving.header;
        delayed[0].last    <= arriving.last;
        delayed[0].good    <= arriving.good;
        delayed[0].write   <= arriving.write;
        delayed[0].address <= arriving.address;
        delayed[0].data    <= arriving.data;
        for (int k = 1; k < TABLE_DELAY; k++) begin
            delayed[k].header  <= delayed[k-1].header;
            delayed[k].last    <= delayed[k-1].last;
            delayed[k].good    <= delayed[k-1].good;
            delayed[k].write   <= delayed[k-1].write;
            delayed[k].address <= delayed[k-1].address;
            delayed[k].data    <= delayed[k-1].data;
        end
    end

    assign current = delayed[TABLE_DELAY-1];

    // ========================================================================
    // Kernel table
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            kernel_write_enable <= 1'b0;
            kernel_beat         <= 1'b0;
            kernel_ready        <= 1'b0;
        end else begin
            kernel_write_enable <= current.kernel & current.write;
            kernel_beat         <= current.kernel;
            if (current.kernel && current.header) begin
                kernel_ready <= 1'b0;
            end else if (current.kernel && current.last && current.good) begin
                kernel_ready <= 1'b1;
            end
        end
    end

    logic kernel_write_clk;

    cfr_clock_gate u_kernel_write_gate (
        .clk       (clk),
        .enable    (current.kernel & current.write),
        .scan_en   (scan_en),
        .gated_clk (kernel_write_clk)
    );

    always_ff @(posedge kernel_write_clk) begin
        kernel_write_address <= current.address;
        kernel_write_data    <= current.data;
    end

    // ========================================================================
    // Pulse arm and readiness
    // ========================================================================

    // A commit starts with the arm held before this cycle's beat, so a beat
    // in the slot_start cycle counts as one of the new slot.
    logic commit_start;
    logic pulse_end_good;
    logic pulse_end_bad;

    assign commit_start   = slot_start & taps_armed;
    assign pulse_end_good = current.pulse & current.last & current.good;
    assign pulse_end_bad  = current.pulse & current.last & ~current.good;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            taps_armed <= 1'b0;
            taps_ready <= 1'b0;
        end else begin
            if (pulse_end_good) begin
                taps_armed <= 1'b1;
            end else if (commit_start || (current.pulse && current.header) || pulse_end_bad) begin
                taps_armed <= 1'b0;
            end
            if (pulse_end_bad) begin
                taps_ready <= 1'b0;
            end else if (commit_start) begin
                taps_ready <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Pulse staging
    // ========================================================================

    logic [TAPS-1:0] staging_load;
    logic [TAPS-1:0] staging_clk;
    logic [TAPS-1:0] commit_select;
    logic [27:0]     commit_term  [TAPS];

    for (genvar t = 0; t < TAPS; t++) begin : g_staging
        logic [27:0] word;

        assign staging_load[t] = current.pulse & current.write & (current.address[5:0] == 6'(t));

        cfr_clock_gate u_gate (
            .clk       (clk),
            .enable    (staging_load[t]),
            .scan_en   (scan_en),
            .gated_clk (staging_clk[t])
        );

        always_ff @(posedge staging_clk[t]) begin
            word <= current.data[27:0];
        end

        assign commit_term[t] = {28{commit_select[t]}} & word;
    end

    // ========================================================================
    // Commit
    // ========================================================================

    // Tap t is read in cycle t of the slot. A packet that opens in the slot
    // writes word t no earlier than cycle t + 1, so the copy always leads.
    logic [TAPS-2:0] commit_shift;
    logic [27:0]     commit_data;
    logic            commit_active;
    logic            commit_clk;

    assign commit_select = {commit_shift, commit_start};
    assign commit_active = commit_select != '0;

    // The shift register has a reset, so its gate is held open while reset
    // is asserted. Outside a commit it holds zeros, which is also its next
    // value.
    cfr_clock_gate u_commit_gate (
        .clk       (clk),
        .enable    (commit_active | ~reset_local_n),
        .scan_en   (scan_en),
        .gated_clk (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
        if (!reset_local_n) begin
            commit_shift <= '0;
        end else begin
            commit_shift <= commit_select[TAPS-2:0];
        end
    end

    always_comb begin
        commit_data = 28'd0;
        for (int t = 0; t < TAPS; t++) begin
            commit_data = commit_data | commit_term[t];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            taps_write_enable  <= 1'b0;
            taps_write_address <= 6'd0;
        end else begin
            taps_write_enable <= |commit_select;
            if (commit_start) begin
                taps_write_address <= 6'd0;
            end else if (commit_shift != '0) begin
                taps_write_address <= taps_write_address + 6'd1;
            end
        end
    end

    always_ff @(posedge commit_clk) begin
        taps_write_data <= commit_data;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // a staging word is never loaded while the commit still has to read it
    for (genvar t = 1; t < TAPS; t++) begin : g_commit_check
        always_ff @(posedge clk) begin
            if (reset_local_n) begin
                assert (!(staging_load[t] && (commit_select[t-1:0] != '0)));
            end
        end
    end

endmodule
