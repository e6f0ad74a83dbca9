// ============================================================================
// cfr_ingress.sv - sample intake, peak search and candidate list
// ============================================================================

module cfr_ingress (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         beat_valid,
    input  logic         beat_user,
    /* verilator lint_off UNUSEDSIGNAL */
    // TLAST of a sample beat carries no meaning
    input  logic         beat_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  beat_data,

    input  logic [15:0]  threshold,
    input  logic [3:0]   budget,
    input  logic         settings_ready,
    input  logic         packet_error,

    output logic         boundary,
    output logic [79:0]  fill_descriptor,
    output logic [191:0] fill_positions,
    output logic [4:0]   fill_count,
    output logic [15:0]  fill_threshold,
    output logic [3:0]   fill_budget,

    output logic         ingress_write_enable,
    output logic [1:0]   ingress_write_ram,
    output logic [6:0]   ingress_write_address,
    output logic [63:0]  ingress_write_data,
    output logic [63:0]  ingress_write_mask
);

    localparam int LIST_SIZE = 24;

    logic reset_local_n;

    always_ff @(posedge clk) begin
        reset_local_n <= reset_n;
    end

    // ========================================================================
    // Rate rule
    // ========================================================================

    // accept_history[k] holds the accept of cycle t-1-k. rate_open is the
    // verdict for the current cycle, formed a cycle ahead so that the accept
    // is a single gate behind the beat register.
    logic       sample_offered;
    logic       sample_accept;
    logic       sample_overrun;
    logic       rate_open;
    logic [4:0] accept_history;
    logic [2:0] recent_count;

    assign sample_offered = reset_local_n & beat_valid & ~beat_user;
    assign sample_accept  = sample_offered & rate_open;
    assign sample_overrun = sample_offered & ~rate_open;

    assign recent_count = 3'(accept_history[0]) + 3'(accept_history[1]) + 3'(accept_history[2])
                        + 3'(accept_history[3]) + 3'(accept_history[4]);

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            accept_history <= 5'd0;
            rate_open      <= 1'b1;
        end else begin
            accept_history <= {accept_history[3:0], sample_accept};
            rate_open      <= sample_accept ? (recent_count < 3'd3) : (recent_count < 3'd4);
        end
    end

    // ========================================================================
    // Position and window number
    // ========================================================================

    logic [7:0]  position;
    logic [15:0] window_number;
    logic        window_start;
    logic        window_end;

    assign window_start = sample_accept & (position == 8'd0);
    assign window_end   = sample_accept & (position == 8'd255);

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            position      <= 8'd0;
            window_number <= 16'd0;
        end else if (sample_accept) begin
            position <= position + 8'd1;
            if (window_end) begin
                window_number <= window_number + 16'd1;
            end
        end
    end

    // ========================================================================
    // Window settings and status
    // ========================================================================

    logic [15:0] window_threshold;
    logic [3:0]  window_budget;
    logic        window_ready;
    logic        window_error;
    logic [7:0]  window_overrun;
    logic        window_clk;

    cfr_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (window_start),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (window_start) begin
            window_threshold <= threshold;
            window_budget    <= budget;
            window_ready     <= settings_ready;
        end
    end

    // A packet error pulse follows its last beat by one cycle. The overrun
    // count needs no saturation, because at most three samples are dropped
    // for every four accepted, which keeps it below 200 in a window.
    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            window_error   <= 1'b0;
            window_overrun <= 8'd0;
        end else if (window_end) begin
            window_error   <= 1'b0;
            window_overrun <= 8'd0;
        end else begin
            window_error   <= window_error | packet_error;
            window_overrun <= window_overrun + {7'd0, sample_overrun};
        end
    end

    // ========================================================================
    // Window RAM write
    // ========================================================================

    logic [31:0] write_sample;
    logic        write_odd;
    logic        sample_clk;

    cfr_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (sample_accept),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            ingress_write_enable <= 1'b0;
        end else begin
            ingress_write_enable <= sample_accept;
        end
    end

    always_ff @(posedge sample_clk) begin
        if (sample_accept) begin
            ingress_write_ram     <= window_number[1:0];
            ingress_write_address <= position[7:1];
            write_sample          <= beat_data;
            write_odd             <= position[0];
        end
    end

    assign ingress_write_data = {write_sample, write_sample};
    assign ingress_write_mask = {{32{write_odd}}, {32{~write_odd}}};

    // ========================================================================
    // Squared magnitude, partial products
    // ========================================================================

    // Each part splits into a signed high byte h and an unsigned low byte l,
    // x^2 = 2^16 h^2 + 2^9 h l + l^2, so the first stage holds 8-bit products.
    logic signed [7:0]  sample_i_high;
    logic signed [7:0]  sample_q_high;
    logic signed [8:0]  sample_i_low;
    logic signed [8:0]  sample_q_low;

    logic               square_valid;
    logic [7:0]         square_position;
    logic               square_first;
    logic               square_last;
    logic [14:0]        square_i_high;
    logic [14:0]        square_q_high;
    logic signed [15:0] square_i_cross;
    logic signed [15:0] square_q_cross;
    logic [15:0]        square_i_low;
    logic [15:0]        square_q_low;

    assign sample_i_high = beat_data[15:8];
    assign sample_q_high = beat_data[31:24];
    assign sample_i_low  = {1'b0, beat_data[7:0]};
    assign sample_q_low  = {1'b0, beat_data[23:16]};

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= sample_accept;
        end
    end

    always_ff @(posedge sample_clk) begin
        square_position <= position;
        square_first    <= (position == 8'd0);
        square_last     <= (position == 8'd255);
        square_i_high   <= 15'(sample_i_high * sample_i_high);
        square_q_high   <= 15'(sample_q_high * sample_q_high);
        square_i_cross  <= 16'(sample_i_high * sample_i_low);
        square_q_cross  <= 16'(sample_q_high * sample_q_low);
        square_i_low    <= 16'(beat_data[7:0] * beat_data[7:0]);
        square_q_low    <= 16'(beat_data[23:16] * beat_data[23:16]);
    end

    // ========================================================================
    // Squared magnitude, sum
    // ========================================================================

    logic        magnitude_valid;
    logic [7:0]  magnitude_position;
    logic        magnitude_first;
    logic        magnitude_last;
    logic [31:0] magnitude;
    logic        magnitude_clk;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            magnitude_valid <= 1'b0;
        end else begin
            magnitude_valid <= square_valid;
        end
    end

    cfr_clock_gate u_magnitude_gate (
        .clk       (clk),
        .enable    (square_valid),
        .scan_en   (scan_en),
        .gated_clk (magnitude_clk)
    );

    // the sum is below 2^31, so modulo 2^32 arithmetic is exact
    always_ff @(posedge magnitude_clk) begin
        magnitude_position <= square_position;
        magnitude_first    <= square_first;
        magnitude_last     <= square_last;
        magnitude          <= {1'b0, square_i_high, 16'd0}
                            + {1'b0, square_q_high, 16'd0}
                            + {{7{square_i_cross[15]}}, square_i_cross, 9'd0}
                            + {{7{square_q_cross[15]}}, square_q_cross, 9'd0}
                            + {16'd0, square_i_low}
                            + {16'd0, square_q_low};
    end

    // ========================================================================
    // Threshold square
    // ========================================================================

    // Squares the threshold in force at sample 0, in step with that sample:
    // the partial squares as it arrives, their sum as it leaves the square
    // stage. Sample 0 is compared with the sum, which is then held for the
    // rest of the window.
    logic [15:0] threshold_high_square;
    logic [15:0] threshold_cross;
    logic [15:0] threshold_low_square;
    logic [31:0] threshold_square_live;
    logic [31:0] threshold_square_window;
    logic        threshold_enable;
    logic        threshold_clk;

    always_ff @(posedge window_clk) begin
        threshold_high_square <= threshold[15:8] * threshold[15:8];
        threshold_cross       <= threshold[15:8] * threshold[7:0];
        threshold_low_square  <= threshold[7:0] * threshold[7:0];
    end

    assign threshold_enable = (square_valid & square_first) | (magnitude_valid & magnitude_first);

    cfr_clock_gate u_threshold_gate (
        .clk       (clk),
        .enable    (threshold_enable),
        .scan_en   (scan_en),
        .gated_clk (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
        threshold_square_live <= {threshold_high_square, 16'd0}
                               + {7'd0, threshold_cross, 9'd0}
                               + {16'd0, threshold_low_square};
    end

    always_ff @(posedge threshold_clk) begin
        if (magnitude_valid && magnitude_first) begin
            threshold_square_window <= threshold_square_live;
        end
    end

    // ========================================================================
    // Peak decision
    // ========================================================================

    // Position n-1 is decided when sample n is here, position 255 also with
    // its own sample. Neighbours outside the window count as zero.
    logic [31:0] threshold_square;
    logic        magnitude_above;
    logic        magnitude_falls;
    logic        magnitude_rising;
    logic        peak_previous;
    logic        peak_last;

    logic [31:0] previous_magnitude;
    logic [7:0]  previous_position;
    logic        previous_above;
    logic        previous_rising;
    logic        previous_clk;

    assign threshold_square = magnitude_first ? threshold_square_live : threshold_square_window;
    assign magnitude_above  = magnitude > threshold_square;
    assign magnitude_falls  = previous_magnitude > magnitude;
    assign magnitude_rising = magnitude_first | ~magnitude_falls;

    assign peak_previous = magnitude_valid & ~magnitude_first & previous_above & previous_rising
                         & magnitude_falls;
    assign peak_last     = magnitude_valid & magnitude_last & magnitude_above & magnitude_rising;

    cfr_clock_gate u_previous_gate (
        .clk       (clk),
        .enable    (magnitude_valid),
        .scan_en   (scan_en),
        .gated_clk (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
        if (magnitude_valid) begin
            previous_magnitude <= magnitude;
            previous_position  <= magnitude_position;
            previous_above     <= magnitude_above;
            previous_rising    <= magnitude_rising;
        end
    end

    // ========================================================================
    // Candidate
    // ========================================================================

    logic        candidate_valid;
    logic        candidate_end;
    logic [31:0] candidate_value;
    logic [7:0]  candidate_position;
    logic        candidate_clk;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            candidate_valid <= 1'b0;
            candidate_end   <= 1'b0;
        end else begin
            candidate_valid <= peak_previous | peak_last;
            candidate_end   <= magnitude_valid & magnitude_last;
        end
    end

    cfr_clock_gate u_candidate_gate (
        .clk       (clk),
        .enable    (peak_previous | peak_last),
        .scan_en   (scan_en),
        .gated_clk (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
        candidate_value    <= peak_previous ? previous_magnitude : magnitude;
        candidate_position <= peak_previous ? previous_position : magnitude_position;
    end

    // ========================================================================
    // List placement
    // ========================================================================

    // The list is sorted by m descending, then position ascending. A new
    // candidate has the highest position so far, so it goes below every
    // entry with m at least its own, and the last entry is the one to lose.
    logic [31:0]          list_value    [LIST_SIZE];
    logic [7:0]           list_position [LIST_SIZE];
    logic [LIST_SIZE-1:0] list_occupied;
    logic [LIST_SIZE-1:0] list_ahead;
    logic [LIST_SIZE-1:0] stored_ahead;
    logic [LIST_SIZE-1:0] forward_ahead;
    logic                 pending_ahead;
    logic [7:0]           list_found;
    logic [7:0]           list_dropped;
    logic [4:0]           list_count;

    logic [7:0]           found_next;
    logic [7:0]           dropped_next;
    logic [4:0]           count_next;
    logic                 list_full;
    logic                 list_keeps;
    logic                 list_loses;

    logic                 insert_valid;
    logic                 insert_end;
    logic [LIST_SIZE-1:0] insert_ahead;
    logic [31:0]          insert_value;
    logic [7:0]           insert_position;
    logic                 insert_clk;
    logic                 list_clk;

    for (genvar i = 0; i < LIST_SIZE; i++) begin : g_ahead
        assign stored_ahead[i] = list_occupied[i] & (list_value[i] >= candidate_value);
    end

    // Candidates 253 and 255 are decided in consecutive cycles, so the
    // comparison can meet the previous candidate still on its way into the
    // list. Its placement is applied to the comparison bits as to the list.
    assign pending_ahead    = insert_value >= candidate_value;
    assign forward_ahead[0] = insert_ahead[0] ? stored_ahead[0] : pending_ahead;

    for (genvar i = 1; i < LIST_SIZE; i++) begin : g_forward
        always_comb begin
            if (insert_ahead[i]) begin
                forward_ahead[i] = stored_ahead[i];
            end else if (insert_ahead[i-1]) begin
                forward_ahead[i] = pending_ahead;
            end else begin
                forward_ahead[i] = stored_ahead[i-1];
            end
        end
    end

    assign list_ahead = insert_valid ? forward_ahead : stored_ahead;

    // ========================================================================
    // List counts
    // ========================================================================

    assign list_full    = (list_count == 5'(LIST_SIZE));
    assign list_keeps   = candidate_valid & ~list_full;
    assign list_loses   = candidate_valid & list_full;
    assign found_next   = list_found + {7'd0, candidate_valid};
    assign dropped_next = list_dropped + {7'd0, list_loses};
    assign count_next   = list_count + {4'd0, list_keeps};

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            list_found   <= 8'd0;
            list_dropped <= 8'd0;
            list_count   <= 5'd0;
        end else if (candidate_end) begin
            list_found   <= 8'd0;
            list_dropped <= 8'd0;
            list_count   <= 5'd0;
        end else if (candidate_valid) begin
            list_found   <= found_next;
            list_dropped <= dropped_next;
            list_count   <= count_next;
        end
    end

    // ========================================================================
    // List shift
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            insert_valid <= 1'b0;
            insert_end   <= 1'b0;
        end else begin
            insert_valid <= candidate_valid;
            insert_end   <= candidate_end;
        end
    end

    cfr_clock_gate u_insert_gate (
        .clk       (clk),
        .enable    (candidate_valid),
        .scan_en   (scan_en),
        .gated_clk (insert_clk)
    );

    always_ff @(posedge insert_clk) begin
        insert_ahead    <= list_ahead;
        insert_value    <= candidate_value;
        insert_position <= candidate_position;
    end

    // occupancy follows the entries, and clears after the last candidate
    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            list_occupied <= '0;
        end else if (insert_end) begin
            list_occupied <= '0;
        end else if (insert_valid) begin
            list_occupied <= {list_occupied[LIST_SIZE-2:0], 1'b1};
        end
    end

    cfr_clock_gate u_list_gate (
        .clk       (clk),
        .enable    (insert_valid),
        .scan_en   (scan_en),
        .gated_clk (list_clk)
    );

    // entries ahead of the new one hold, the next takes it, the rest move down
    always_ff @(posedge list_clk) begin
        if (!insert_ahead[0]) begin
            list_value[0]    <= insert_value;
            list_position[0] <= insert_position;
        end
    end

    for (genvar i = 1; i < LIST_SIZE; i++) begin : g_shift
        always_ff @(posedge list_clk) begin
            if (!insert_ahead[i]) begin
                if (insert_ahead[i-1]) begin
                    list_value[i]    <= insert_value;
                    list_position[i] <= insert_position;
                end else begin
                    list_value[i]    <= list_value[i-1];
                    list_position[i] <= list_position[i-1];
                end
            end
        end
    end

    // ========================================================================
    // Fill outputs
    // ========================================================================

    // Settings and status are taken at the 256th sample, the list counts with
    // the last candidate. The positions come straight from the list, which
    // holds still until the first candidate of the next window two cycles
    // after slot_start.
    logic [15:0] fill_window;
    logic [7:0]  fill_found;
    logic [7:0]  fill_dropped;
    logic [7:0]  fill_overrun;
    logic        fill_overrun_flag;
    logic        fill_error;
    logic        fill_unconfigured;
    logic        fill_clk;

    cfr_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (window_end | candidate_end),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        if (window_end) begin
            fill_window       <= window_number;
            fill_threshold    <= window_threshold;
            fill_budget       <= window_budget;
            fill_unconfigured <= ~window_ready;
            fill_error        <= window_error | packet_error;
            fill_overrun      <= window_overrun;
            fill_overrun_flag <= (window_overrun != 8'd0);
        end
    end

    always_ff @(posedge fill_clk) begin
        if (candidate_end) begin
            fill_found   <= found_next;
            fill_dropped <= dropped_next;
            fill_count   <= count_next;
        end
    end

    // Boundary is raised four cycles after the 256th sample is on the beat
    // inputs, once its list is complete. cfr_config holds table beats back by
    // the same four cycles to keep their order with slot_start.
    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            boundary <= 1'b0;
        end else begin
            boundary <= candidate_end;
        end
    end

    assign fill_descriptor = {34'd0,
                              fill_overrun_flag, fill_error, 2'b00,
                              fill_unconfigured, fill_unconfigured,
                              fill_overrun, fill_dropped, fill_found, fill_window};

    for (genvar i = 0; i < LIST_SIZE; i++) begin : g_positions
        assign fill_positions[8*i +: 8] = list_position[i];
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // the forwarding covers one window, so a window's first candidate must
    // find the previous window's last one already in the list
    always_ff @(posedge clk) begin
        if (reset_local_n) begin
            assert (!(candidate_valid && insert_valid && insert_end));
        end
    end

endmodule
