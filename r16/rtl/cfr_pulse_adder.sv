// ============================================================================
// cfr_pulse_adder.sv - pulse subtraction in place over the window
// ============================================================================

module cfr_pulse_adder (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        slot_start,
    input  logic [79:0] pursuit_descriptor,
    input  logic        taps_ready,
    input  logic        taps_armed,
    input  logic        taps_write_enable,
    input  logic [5:0]  taps_write_address,
    input  logic [27:0] taps_write_data,
    output logic        result_read_enable,
    output logic [3:0]  result_read_address,
    input  logic [43:0] result_read_data,
    output logic        adder_read_enable,
    output logic [1:0]  adder_read_ram,
    output logic [6:0]  adder_read_address,
    input  logic [63:0] adder_read_data,
    output logic        adder_write_enable,
    output logic [1:0]  adder_write_ram,
    output logic [6:0]  adder_write_address,
    output logic [63:0] adder_write_data,
    output logic [63:0] adder_write_mask,
    output logic [79:0] adder_descriptor
);

    // ========================================================================
    // Reset and slot tracking
    // ========================================================================

    logic reset_local_n;
    logic first_slot_seen;

    always_ff @(posedge clk) begin
        reset_local_n <= reset_n;
    end

    // The first slot after reset has no window in pursuit, so nothing is
    // corrected until the second slot start.
    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            first_slot_seen <= 1'b0;
        end else if (slot_start) begin
            first_slot_seen <= 1'b1;
        end
    end

    // ========================================================================
    // Descriptor and correction decision
    // ========================================================================

    logic [79:0] next_descriptor;
    logic        flag_uncorrected;
    logic        flag_unconfigured;
    logic        flag_pulse_write;
    logic [3:0]  pick_count;
    logic        correct_window;

    assign flag_unconfigured = pursuit_descriptor[41] | ~taps_ready;
    assign flag_pulse_write  = pursuit_descriptor[43] | taps_armed;
    assign flag_uncorrected  = pursuit_descriptor[40] | ~taps_ready | taps_armed;

    always_comb begin
        next_descriptor     = pursuit_descriptor;
        next_descriptor[40] = flag_uncorrected;
        next_descriptor[41] = flag_unconfigured;
        next_descriptor[43] = flag_pulse_write;
    end

    logic descriptor_clk;

    cfr_clock_gate u_descriptor_gate (
        .clk       (clk),
        .enable    (slot_start),
        .scan_en   (scan_en),
        .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
        if (slot_start) begin
            adder_descriptor <= next_descriptor;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            correct_window <= 1'b0;
        end else if (slot_start) begin
            correct_window <= first_slot_seen & ~flag_uncorrected & (pursuit_descriptor[49:46] != 4'd0);
        end
    end

    assign pick_count = adder_descriptor[49:46];

    // ========================================================================
    // Slot lead-in and result copy
    // ========================================================================

    logic        lead_active;
    logic [3:0]  lead_cycle;
    logic        capture_valid;
    logic [2:0]  capture_index;
    logic [7:0]  pick_position    [8];
    logic [17:0] pick_amplitude_i [8];
    logic [17:0] pick_amplitude_q [8];

    // lead_cycle is the slot cycle number from cycle 1 to 15
    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            lead_active <= 1'b0;
            lead_cycle  <= 4'd0;
        end else if (slot_start) begin
            lead_active <= 1'b1;
            lead_cycle  <= 4'd1;
        end else if (lead_active) begin
            lead_active <= (lead_cycle != 4'd15);
            lead_cycle  <= lead_cycle + 4'd1;
        end
    end

    // results are read in cycles 8 to 15, entry k in cycle 8 + k
    assign result_read_enable  = lead_active & lead_cycle[3];
    assign result_read_address = {adder_descriptor[0], lead_cycle[2:0]};

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= result_read_enable;
        end
    end

    always_ff @(posedge clk) begin
        capture_index <= lead_cycle[2:0];
    end

    logic result_clk;

    cfr_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (capture_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (capture_valid) begin
            pick_position[capture_index]    <= result_read_data[43:36];
            pick_amplitude_q[capture_index] <= result_read_data[35:18];
            pick_amplitude_i[capture_index] <= result_read_data[17:0];
        end
    end

    // ========================================================================
    // Tap sequencer
    // ========================================================================

    logic       run;
    logic [2:0] pick;
    logic [5:0] tap;
    logic [9:0] sample_index;
    logic [9:0] next_start;
    logic       run_begin;
    logic       last_tap;
    logic       final_pick;
    logic       issue_valid;

    // sample_index holds p_k - 24 + t in two's complement, from -24 to 278
    assign run_begin  = lead_active & (lead_cycle == 4'd15);
    assign last_tap   = (tap == 6'd47);
    assign final_pick = ({1'b0, pick} + 4'd1 >= pick_count) | (pick == 3'd7);

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            run  <= 1'b0;
            pick <= 3'd0;
            tap  <= 6'd0;
        end else if (run_begin) begin
            run  <= correct_window;
            pick <= 3'd0;
            tap  <= 6'd0;
        end else if (run) begin
            if (last_tap) begin
                run  <= ~final_pick;
                pick <= pick + 3'd1;
                tap  <= 6'd0;
            end else begin
                tap  <= tap + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        next_start <= {2'b00, pick_position[pick + 3'd1]} - 10'd24;
    end

    always_ff @(posedge clk) begin
        if (run_begin) begin
            sample_index <= {2'b00, pick_position[0]} - 10'd24;
        end else if (last_tap) begin
            sample_index <= next_start;
        end else begin
            sample_index <= sample_index + 10'd1;
        end
    end

    // taps that fall outside the window are skipped but keep their cycle
    assign issue_valid = run & (sample_index[9:8] == 2'b00);

    assign adder_read_enable  = issue_valid;
    assign adder_read_ram     = adder_descriptor[1:0];
    assign adder_read_address = sample_index[7:1];

    // ========================================================================
    // Pulse RAM
    // ========================================================================

    logic [27:0] tap_read_data;

    // The commit writes only in slots whose window is not corrected, so the
    // write never meets a read. It still takes the port first.
    cfr_pulse_ram u_pulse_ram (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (taps_write_enable | issue_valid),
        .write_enable (taps_write_enable),
        .address      (taps_write_enable ? taps_write_address : tap),
        .write_data   (taps_write_data),
        .read_data    (tap_read_data)
    );

    // ========================================================================
    // Datapath pipeline
    // ========================================================================

    // Each stage is clocked only when the stage before it holds a valid tap.

    // stage 1: read requests in flight, amplitude select
    logic               valid_1;
    logic [7:0]         index_1;
    logic signed [17:0] amplitude_i_1;
    logic signed [17:0] amplitude_q_1;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= issue_valid;
        end
    end

    logic stage_1_clk;

    cfr_clock_gate u_stage_1_gate (
        .clk       (clk),
        .enable    (issue_valid),
        .scan_en   (scan_en),
        .gated_clk (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        index_1       <= sample_index[7:0];
        amplitude_i_1 <= pick_amplitude_i[pick];
        amplitude_q_1 <= pick_amplitude_q[pick];
    end

    // stage 2: read data registered
    logic               valid_2;
    logic [7:0]         index_2;
    logic [63:0]        word_2;
    logic signed [13:0] tap_i_2;
    logic signed [13:0] tap_q_2;
    logic signed [17:0] amplitude_i_2;
    logic signed [17:0] amplitude_q_2;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    logic stage_2_clk;

    cfr_clock_gate u_stage_2_gate (
        .clk       (clk),
        .enable    (valid_1),
        .scan_en   (scan_en),
        .gated_clk (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        index_2       <= index_1;
        word_2        <= adder_read_data;
        tap_i_2       <= tap_read_data[13:0];
        tap_q_2       <= tap_read_data[27:14];
        amplitude_i_2 <= amplitude_i_1;
        amplitude_q_2 <= amplitude_q_1;
    end

    // stage 3: partial products
    // Each tap is split into a signed upper and an unsigned lower 7-bit half,
    // so the 18 x 14 products take two stages.
    logic               valid_3;
    logic [7:0]         index_3;
    logic [31:0]        sample_3;
    logic signed [24:0] product_ii_high_3;
    logic signed [24:0] product_qq_high_3;
    logic signed [24:0] product_iq_high_3;
    logic signed [24:0] product_qi_high_3;
    logic signed [25:0] product_ii_low_3;
    logic signed [25:0] product_qq_low_3;
    logic signed [25:0] product_iq_low_3;
    logic signed [25:0] product_qi_low_3;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    logic stage_3_clk;

    cfr_clock_gate u_stage_3_gate (
        .clk       (clk),
        .enable    (valid_2),
        .scan_en   (scan_en),
        .gated_clk (stage_3_clk)
    );

    always_ff @(posedge stage_3_clk) begin
        index_3           <= index_2;
        sample_3          <= index_2[0] ? word_2[63:32] : word_2[31:0];
        product_ii_high_3 <= amplitude_i_2 * $signed(tap_i_2[13:7]);
        product_qq_high_3 <= amplitude_q_2 * $signed(tap_q_2[13:7]);
        product_iq_high_3 <= amplitude_i_2 * $signed(tap_q_2[13:7]);
        product_qi_high_3 <= amplitude_q_2 * $signed(tap_i_2[13:7]);
        product_ii_low_3  <= amplitude_i_2 * $signed({1'b0, tap_i_2[6:0]});
        product_qq_low_3  <= amplitude_q_2 * $signed({1'b0, tap_q_2[6:0]});
        product_iq_low_3  <= amplitude_i_2 * $signed({1'b0, tap_q_2[6:0]});
        product_qi_low_3  <= amplitude_q_2 * $signed({1'b0, tap_i_2[6:0]});
    end

    // stage 4: complex product, exact
    logic               valid_4;
    logic [7:0]         index_4;
    logic [31:0]        sample_4;
    logic signed [32:0] product_i_4;
    logic signed [32:0] product_q_4;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            valid_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
        end
    end

    logic stage_4_clk;

    cfr_clock_gate u_stage_4_gate (
        .clk       (clk),
        .enable    (valid_3),
        .scan_en   (scan_en),
        .gated_clk (stage_4_clk)
    );

    always_ff @(posedge stage_4_clk) begin
        index_4     <= index_3;
        sample_4    <= sample_3;
        product_i_4 <= (33'(product_ii_high_3) <<< 7) + 33'(product_ii_low_3) - (33'(product_qq_high_3) <<< 7) - 33'(product_qq_low_3);
        product_q_4 <= (33'(product_iq_high_3) <<< 7) + 33'(product_iq_low_3) + (33'(product_qi_high_3) <<< 7) + 33'(product_qi_low_3);
    end

    // stage 5: rounding and forwarding match
    logic               valid_5;
    logic [7:0]         index_5;
    logic [31:0]        sample_5;
    logic signed [19:0] delta_i_5;
    logic signed [19:0] delta_q_5;
    logic [5:0]         forward_select_5;
    logic [5:0]         forward_match;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            valid_5 <= 1'b0;
        end else begin
            valid_5 <= valid_4;
        end
    end

    logic stage_5_clk;

    cfr_clock_gate u_stage_5_gate (
        .clk       (clk),
        .enable    (valid_4),
        .scan_en   (scan_en),
        .gated_clk (stage_5_clk)
    );

    always_ff @(posedge stage_5_clk) begin
        index_5          <= index_4;
        sample_5         <= sample_4;
        delta_i_5        <= round_product(product_i_4);
        delta_q_5        <= round_product(product_q_4);
        forward_select_5 <= newest_match(forward_match);
    end

    // stage 6: subtraction, result written this cycle
    logic               valid_6;
    logic [7:0]         index_6;
    logic [31:0]        result_6;
    logic [31:0]        sample_current;
    logic [15:0]        result_i;
    logic [15:0]        result_q;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            valid_6 <= 1'b0;
        end else begin
            valid_6 <= valid_5;
        end
    end

    assign result_i = subtract_saturate(sample_current[15:0], delta_i_5);
    assign result_q = subtract_saturate(sample_current[31:16], delta_q_5);

    logic stage_6_clk;

    cfr_clock_gate u_stage_6_gate (
        .clk       (clk),
        .enable    (valid_5),
        .scan_en   (scan_en),
        .gated_clk (stage_6_clk)
    );

    always_ff @(posedge stage_6_clk) begin
        index_6  <= index_5;
        result_6 <= {result_q, result_i};
    end

    // ========================================================================
    // Write-back and forwarding
    // ========================================================================

    assign adder_write_enable  = valid_6;
    assign adder_write_ram     = adder_descriptor[1:0];
    assign adder_write_address = index_6[7:1];
    assign adder_write_data    = {result_6, result_6};
    assign adder_write_mask    = index_6[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // A read sees only writes of earlier cycles, so a sample written up to six
    // cycles after its next read comes from these registers instead. Stage 6
    // and history entries 1 to 5 cover those six cycles.
    logic        history_valid [1:5];
    logic [7:0]  history_index [1:5];
    logic [31:0] history_value [1:5];

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            for (int entry = 1; entry <= 5; entry++) begin
                history_valid[entry] <= 1'b0;
            end
        end else begin
            history_valid[1] <= valid_6;
            for (int entry = 2; entry <= 5; entry++) begin
                history_valid[entry] <= history_valid[entry - 1];
            end
        end
    end

    // Entries shift together while any of them or stage 6 is valid, so each
    // valid entry holds the result that entered with its valid bit.
    logic history_enable;
    logic history_clk;

    assign history_enable = valid_6 | history_valid[1] | history_valid[2] | history_valid[3] | history_valid[4];

    cfr_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (history_enable),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk) begin
        history_index[1] <= index_6;
        history_value[1] <= result_6;
        for (int entry = 2; entry <= 5; entry++) begin
            history_index[entry] <= history_index[entry - 1];
            history_value[entry] <= history_value[entry - 1];
        end
    end

    // Matched one cycle ahead against the entries that will hold the newer
    // results when stage 5 uses them. Bit 0 is the most recent write.
    assign forward_match[0] = valid_5 & (index_5 == index_4);
    assign forward_match[1] = valid_6 & (index_6 == index_4);
    assign forward_match[2] = history_valid[1] & (history_index[1] == index_4);
    assign forward_match[3] = history_valid[2] & (history_index[2] == index_4);
    assign forward_match[4] = history_valid[3] & (history_index[3] == index_4);
    assign forward_match[5] = history_valid[4] & (history_index[4] == index_4);

    always_comb begin
        sample_current = forward_select_5 == 6'd0 ? sample_5 : 32'd0;
        sample_current = sample_current | ({32{forward_select_5[0]}} & result_6);
        for (int entry = 1; entry <= 5; entry++) begin
            sample_current = sample_current | ({32{forward_select_5[entry]}} & history_value[entry]);
        end
    end

    // ========================================================================
    // Arithmetic helpers
    // ========================================================================

    // rnd(v, 13) with ties away from zero, as an increment of the upper bits
    function automatic logic signed [19:0] round_product(input logic signed [32:0] value);
        logic round_up;
        round_up = value[12] & (~value[32] | (value[11:0] != 12'd0));
        return value[32:13] + {19'd0, round_up};
    endfunction

    // lowest set bit, the most recent write
    function automatic logic [5:0] newest_match(input logic [5:0] hits);
        return hits & ~(hits - 6'd1);
    endfunction

    function automatic logic [15:0] subtract_saturate(input logic [15:0] sample, input logic signed [19:0] delta);
        logic signed [20:0] difference;
        difference = 21'($signed(sample)) - 21'(delta);
        if (difference > 21'sd32767) begin
            return 16'h7fff;
        end
        if (difference < -21'sd32768) begin
            return 16'h8000;
        end
        return difference[15:0];
    endfunction

endmodule
