// ============================================================================
// cfr_loader.sv - candidate sample reads and excess correlation
// ============================================================================

module cfr_loader (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         slot_start,

    input  logic [191:0] fill_positions,
    input  logic [4:0]   fill_count,
    input  logic [15:0]  fill_threshold,
    input  logic [3:0]   fill_budget,

    input  logic         load_enable,
    input  logic [1:0]   window_ram,

    output logic         loader_read_enable,
    output logic [1:0]   loader_read_ram,
    output logic [6:0]   loader_read_address,
    input  logic [63:0]  loader_read_data,

    output logic         rsqrt_request,
    output logic [31:0]  rsqrt_value,
    input  logic         rsqrt_valid,
    input  logic [16:0]  rsqrt_mantissa,
    input  logic [4:0]   rsqrt_shift,

    output logic         load_clear,
    output logic         load_write,
    output logic [4:0]   load_index,
    output logic [7:0]   load_position,
    output logic [17:0]  load_c_i,
    output logic [17:0]  load_c_q,
    output logic [35:0]  load_magnitude,
    output logic         load_done,

    output logic [4:0]   entry_count,
    output logic [3:0]   pick_budget
);

    // Stage s of the entry pipeline is registered s cycles after the cycle of
    // its window RAM read. The inverse root is requested from stage 3 and
    // captured in stage 10, and the file entry is written from stage 18.
    localparam int LAST = 18;
    localparam int X_LAST = 13;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic reset_local_n;

    always_ff @(posedge clk) begin
        reset_local_n <= reset_n;
    end

    // ------------------------------------------------------------------------
    // Window copy
    // ------------------------------------------------------------------------

    logic [23:0][7:0] positions;
    logic [15:0]      threshold;

    // AND-OR select, zero for an index past the list
    function automatic logic [7:0] position_of(input logic [23:0][7:0] list, input logic [4:0] index);
        position_of = '0;
        for (int entry = 0; entry < 24; entry++) begin
            position_of = position_of | ({8{index == 5'(entry)}} & list[entry]);
        end
    endfunction

    // The copy takes the ingress's outputs, so its leaves must not be later
    // than those of the ingress list.
    logic window_clk;

    cfr_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (slot_start),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (slot_start) begin
            positions   <= fill_positions;
            threshold   <= fill_threshold;
            entry_count <= fill_count;
            pick_budget <= fill_budget;
        end
    end

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------

    logic [4:0] slot_cycle;
    logic       start;
    logic [4:0] read_entry;
    logic [4:0] next_entry;
    logic       next_read;
    logic       read_half;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            slot_cycle <= '1;
        end else if (slot_start) begin
            slot_cycle <= 5'd1;
        end else if (slot_cycle != '1) begin
            slot_cycle <= slot_cycle + 5'd1;
        end
    end

    // first read in cycle 16 of the slot
    assign start      = load_enable && (slot_cycle == 5'd15);
    assign next_entry = start ? 5'd0 : read_entry + 5'd1;
    assign next_read  = start ? (entry_count != 5'd0) : (loader_read_enable && (next_entry < entry_count));

    always_ff @(posedge clk) begin
        if (!reset_local_n || !load_enable) begin
            loader_read_enable <= 1'b0;
            load_clear         <= 1'b0;
        end else begin
            loader_read_enable <= next_read;
            load_clear         <= start;
        end
    end

    logic [7:0] next_position;

    assign next_position = position_of(positions, next_entry);

    logic read_clk;

    cfr_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (next_read),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (next_read) begin
            read_entry          <= next_entry;
            loader_read_address <= next_position[7:1];
            read_half           <= next_position[0];
        end
    end

    always_ff @(posedge clk) begin
        loader_read_ram <= window_ram;
    end

    // ------------------------------------------------------------------------
    // Entry pipeline tags
    // ------------------------------------------------------------------------

    logic [LAST:0]      stage_valid;
    logic [LAST:0]      stage_load;
    logic [LAST:0]      stage_clk;
    logic [LAST:0][4:0] stage_index;
    logic               stage_half;

    always_ff @(posedge clk) begin
        if (!reset_local_n || !load_enable) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[LAST-1:0], loader_read_enable};
        end
    end

    // Stage s is clocked only behind a valid entry of stage s - 1. The index
    // and sample of each stage are registers of their own, one clock each.
    assign stage_load = {stage_valid[LAST-1:0], loader_read_enable};

    for (genvar stage = 0; stage <= LAST; stage++) begin : g_stage

        logic [4:0] index;

        cfr_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (stage_load[stage]),
            .scan_en   (scan_en),
            .gated_clk (stage_clk[stage])
        );

        if (stage == 0) begin : g_first
            always_ff @(posedge stage_clk[stage]) begin
                index <= read_entry;
            end
        end else begin : g_next
            always_ff @(posedge stage_clk[stage]) begin
                index <= stage_index[stage-1];
            end
        end

        assign stage_index[stage] = index;

    end

    always_ff @(posedge stage_clk[0]) begin
        stage_half <= read_half;
    end

    // ------------------------------------------------------------------------
    // Sample
    // ------------------------------------------------------------------------

    logic [31:0]           read_sample;
    logic [X_LAST:1][31:0] stage_sample;

    assign read_sample = stage_half ? loader_read_data[63:32] : loader_read_data[31:0];

    for (genvar stage = 1; stage <= X_LAST; stage++) begin : g_sample

        logic [31:0] sample;

        if (stage == 1) begin : g_first
            always_ff @(posedge stage_clk[stage]) begin
                sample <= read_sample;
            end
        end else begin : g_next
            always_ff @(posedge stage_clk[stage]) begin
                sample <= stage_sample[stage-1];
            end
        end

        assign stage_sample[stage] = sample;

    end

    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;

    assign sample_i = stage_sample[1][15:0];
    assign sample_q = stage_sample[1][31:16];

    // ------------------------------------------------------------------------
    // Squared magnitude of the sample
    // ------------------------------------------------------------------------

    logic signed [8:0] sample_i_high;
    logic signed [8:0] sample_i_low;
    logic signed [8:0] sample_q_high;
    logic signed [8:0] sample_q_low;

    assign sample_i_high = 9'(signed'(sample_i[15:8]));
    assign sample_i_low  = signed'({1'b0, sample_i[7:0]});
    assign sample_q_high = 9'(signed'(sample_q[15:8]));
    assign sample_q_low  = signed'({1'b0, sample_q[7:0]});

    logic signed [15:0] power_i_high;
    logic signed [17:0] power_i_cross;
    logic [15:0]        power_i_low;
    logic signed [15:0] power_q_high;
    logic signed [17:0] power_q_cross;
    logic [15:0]        power_q_low;

    always_ff @(posedge stage_clk[2]) begin
        power_i_high  <= 16'(sample_i_high) * 16'(sample_i_high);
        power_i_cross <= 18'(sample_i_high) * 18'(sample_i_low);
        power_i_low   <= sample_i[7:0] * sample_i[7:0];
        power_q_high  <= 16'(sample_q_high) * 16'(sample_q_high);
        power_q_cross <= 18'(sample_q_high) * 18'(sample_q_low);
        power_q_low   <= sample_q[7:0] * sample_q[7:0];
    end

    // m is at most 2^31, so the 32-bit sum is exact
    always_ff @(posedge clk) begin
        if (!reset_local_n || !load_enable) begin
            rsqrt_request <= 1'b0;
        end else begin
            rsqrt_request <= stage_valid[2];
        end
    end

    always_ff @(posedge stage_clk[3]) begin
        rsqrt_value <= (32'(power_i_high) <<< 16) + (32'(power_i_cross) <<< 9) + 32'(power_i_low)
                     + (32'(power_q_high) <<< 16) + (32'(power_q_cross) <<< 9) + 32'(power_q_low);
    end

    // ------------------------------------------------------------------------
    // Ratio of threshold to sample magnitude
    // ------------------------------------------------------------------------

    logic [16:0] inverse_mantissa;
    logic [3:0]  inverse_shift;

    always_ff @(posedge stage_clk[10]) begin
        inverse_mantissa <= rsqrt_mantissa;
        inverse_shift    <= rsqrt_shift[4:1];
    end

    logic [24:0] threshold_high;
    logic [23:0] threshold_low;
    logic [3:0]  threshold_shift;

    always_ff @(posedge stage_clk[11]) begin
        threshold_high  <= threshold * inverse_mantissa[16:8];
        threshold_low   <= threshold * inverse_mantissa[7:0];
        threshold_shift <= inverse_shift;
    end

    logic [32:0] scaled;
    logic [3:0]  scaled_shift;

    always_ff @(posedge stage_clk[12]) begin
        scaled       <= (33'(threshold_high) << 8) + 33'(threshold_low);
        scaled_shift <= threshold_shift;
    end

    // Bits 13 and up of the shifted product. A product of 2^31 or more
    // rounds to at least 2^17 and is clamped.
    logic [34:0] shifted;
    logic [17:0] shifted_rounded;
    logic [17:0] ratio;

    assign shifted         = 35'((48'(scaled) << scaled_shift) >> 13);
    assign shifted_rounded = 18'((19'(shifted[17:0]) + 19'd1) >> 1);

    always_ff @(posedge stage_clk[13]) begin
        ratio <= (shifted[34:18] != 17'd0) ? 18'h20000 : shifted_rounded;
    end

    // ------------------------------------------------------------------------
    // Excess correlation
    // ------------------------------------------------------------------------

    // x * (2^17 - ratio) is formed as x * 2^17 - x * ratio
    logic signed [15:0] excess_x_i;
    logic signed [15:0] excess_x_q;
    logic signed [9:0]  ratio_high;
    logic signed [9:0]  ratio_low;

    assign excess_x_i = stage_sample[X_LAST][15:0];
    assign excess_x_q = stage_sample[X_LAST][31:16];
    assign ratio_high = signed'({1'b0, ratio[17:9]});
    assign ratio_low  = signed'({1'b0, ratio[8:0]});

    logic signed [25:0] excess_i_high;
    logic signed [25:0] excess_i_low;
    logic signed [25:0] excess_q_high;
    logic signed [25:0] excess_q_low;
    logic signed [15:0] excess_i;
    logic signed [15:0] excess_q;

    always_ff @(posedge stage_clk[14]) begin
        excess_i_high <= 26'(excess_x_i) * 26'(ratio_high);
        excess_i_low  <= 26'(excess_x_i) * 26'(ratio_low);
        excess_q_high <= 26'(excess_x_q) * 26'(ratio_high);
        excess_q_low  <= 26'(excess_x_q) * 26'(ratio_low);
        excess_i      <= excess_x_i;
        excess_q      <= excess_x_q;
    end

    // rounded by 16 with the bias 2^15, ties below zero corrected next
    logic signed [33:0] excess_sum_i;
    logic signed [33:0] excess_sum_q;

    assign excess_sum_i = (34'(excess_i) <<< 17) - (34'(excess_i_high) <<< 9) - 34'(excess_i_low) + 34'sd32768;
    assign excess_sum_q = (34'(excess_q) <<< 17) - (34'(excess_q_high) <<< 9) - 34'(excess_q_low) + 34'sd32768;

    logic signed [17:0] excess_rounded_i;
    logic signed [17:0] excess_rounded_q;
    logic               excess_tie_i;
    logic               excess_tie_q;

    always_ff @(posedge stage_clk[15]) begin
        excess_rounded_i <= excess_sum_i[33:16];
        excess_rounded_q <= excess_sum_q[33:16];
        excess_tie_i     <= (excess_sum_i[15:0] == 16'd0);
        excess_tie_q     <= (excess_sum_q[15:0] == 16'd0);
    end

    logic               correction_i;
    logic               correction_q;
    logic signed [18:0] corrected_i;
    logic signed [18:0] corrected_q;
    logic [17:0]        saturated_i;
    logic [17:0]        saturated_q;

    assign correction_i = excess_tie_i && (excess_rounded_i[17] || (excess_rounded_i == 18'sd0));
    assign correction_q = excess_tie_q && (excess_rounded_q[17] || (excess_rounded_q == 18'sd0));
    assign corrected_i  = 19'(excess_rounded_i) - 19'(correction_i);
    assign corrected_q  = 19'(excess_rounded_q) - 19'(correction_q);

    always_comb begin
        saturated_i = corrected_i[17:0];
        if (corrected_i[18] != corrected_i[17]) begin
            saturated_i = corrected_i[18] ? 18'h20000 : 18'h1ffff;
        end
    end

    always_comb begin
        saturated_q = corrected_q[17:0];
        if (corrected_q[18] != corrected_q[17]) begin
            saturated_q = corrected_q[18] ? 18'h20000 : 18'h1ffff;
        end
    end

    logic signed [17:0] correlation_i;
    logic signed [17:0] correlation_q;

    always_ff @(posedge stage_clk[16]) begin
        correlation_i <= saturated_i;
        correlation_q <= saturated_q;
    end

    // ------------------------------------------------------------------------
    // Squared magnitude of the correlation
    // ------------------------------------------------------------------------

    logic signed [8:0] correlation_i_high;
    logic signed [9:0] correlation_i_low;
    logic signed [8:0] correlation_q_high;
    logic signed [9:0] correlation_q_low;

    assign correlation_i_high = correlation_i[17:9];
    assign correlation_i_low  = signed'({1'b0, correlation_i[8:0]});
    assign correlation_q_high = correlation_q[17:9];
    assign correlation_q_low  = signed'({1'b0, correlation_q[8:0]});

    logic [17:0]        square_c_i;
    logic [17:0]        square_c_q;
    logic signed [17:0] square_i_high;
    logic signed [18:0] square_i_cross;
    logic [17:0]        square_i_low;
    logic signed [17:0] square_q_high;
    logic signed [18:0] square_q_cross;
    logic [17:0]        square_q_low;

    always_ff @(posedge stage_clk[17]) begin
        square_c_i     <= correlation_i;
        square_c_q     <= correlation_q;
        square_i_high  <= 18'(correlation_i_high) * 18'(correlation_i_high);
        square_i_cross <= 19'(correlation_i_high) * 19'(correlation_i_low);
        square_i_low   <= correlation_i[8:0] * correlation_i[8:0];
        square_q_high  <= 18'(correlation_q_high) * 18'(correlation_q_high);
        square_q_cross <= 19'(correlation_q_high) * 19'(correlation_q_low);
        square_q_low   <= correlation_q[8:0] * correlation_q[8:0];
    end

    // ------------------------------------------------------------------------
    // File load
    // ------------------------------------------------------------------------

    always_ff @(posedge stage_clk[LAST]) begin
        load_index     <= stage_index[LAST-1];
        load_position  <= position_of(positions, stage_index[LAST-1]);
        load_c_i       <= square_c_i;
        load_c_q       <= square_c_q;
        load_magnitude <= (36'(square_i_high) <<< 18) + (36'(square_i_cross) <<< 10) + 36'(square_i_low)
                        + (36'(square_q_high) <<< 18) + (36'(square_q_cross) <<< 10) + 36'(square_q_low);
    end

    assign load_write = stage_valid[LAST];

    // With no candidates the load is done at once.
    always_ff @(posedge clk) begin
        if (!reset_local_n || !load_enable) begin
            load_done <= 1'b0;
        end else begin
            load_done <= (start && entry_count == 5'd0) || (stage_valid[LAST-1] && stage_index[LAST-1] == entry_count - 5'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset_local_n && loader_read_enable) begin
            read_after_cycle_16: assert (slot_cycle >= 5'd16);
        end
        if (reset_local_n && stage_valid[9]) begin
            rsqrt_latency: assert (rsqrt_valid && !rsqrt_shift[0]);
        end
    end

endmodule
