// ============================================================================
// cfr_update_lane.sv - correlation update lane with its kernel RAM
// ============================================================================

module cfr_update_lane #(
    parameter int LANE  = 0,
    parameter int LANES = 2
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,

    input  logic               kernel_write_enable,
    input  logic [7:0]         kernel_write_address,
    input  logic [31:0]        kernel_write_data,

    input  logic [4:0]         entry_count,
    input  logic               stream_enable,
    input  logic               stream_valid,
    input  logic [4:0]         stream_index,
    input  logic               stream_abort,
    input  logic [2:0]         pick_number,
    input  logic [7:0]         winner_position,
    input  logic signed [17:0] winner_c_i,
    input  logic signed [17:0] winner_c_q,

    output logic [4:0]         read_index,
    input  logic [7:0]         read_position,
    input  logic [17:0]        read_c_i,
    input  logic [17:0]        read_c_q,
    input  logic               read_pending,
    input  logic [2:0]         read_pick,

    output logic               write_enable,
    output logic [4:0]         write_index,
    output logic [17:0]        write_c_i,
    output logic [17:0]        write_c_q,
    output logic [35:0]        write_magnitude,

    output logic               gram_valid,
    output logic [2:0]         gram_row,
    output logic [2:0]         gram_column,
    output logic [15:0]        gram_i,
    output logic [15:0]        gram_q
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic reset_local_n;

    always_ff @(posedge clk) begin
        reset_local_n <= reset_n;
    end

    // ------------------------------------------------------------------------
    // Stream request
    // ------------------------------------------------------------------------

    logic [6:0] stream_entry;
    logic       stream_loaded;

    assign stream_entry  = 7'(stream_index) * 7'(LANES) + 7'(LANE);
    assign stream_loaded = stream_valid && (stream_entry < 7'(entry_count));
    assign read_index    = stream_index;

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    logic operand_valid;
    logic offset_valid;
    logic offset_gram;
    logic kernel_valid;
    logic kernel_gram;
    logic product_valid;
    logic rounded_valid;
    logic update_valid;
    logic square_valid;

    logic signed [8:0] distance;
    logic              winner_entry;

    logic [4:0]         operand_index;
    logic [7:0]         operand_position;
    logic signed [17:0] operand_c_i;
    logic signed [17:0] operand_c_q;
    logic               operand_pending;
    logic [2:0]         operand_pick;

    always_ff @(posedge clk) begin
        if (!reset_local_n || stream_abort) begin
            operand_valid <= 1'b0;
            offset_valid  <= 1'b0;
            offset_gram   <= 1'b0;
            kernel_valid  <= 1'b0;
            kernel_gram   <= 1'b0;
            product_valid <= 1'b0;
            rounded_valid <= 1'b0;
            update_valid  <= 1'b0;
            square_valid  <= 1'b0;
        end else begin
            operand_valid <= stream_loaded;
            offset_valid  <= operand_valid;
            offset_gram   <= operand_valid && (!operand_pending || winner_entry);
            kernel_valid  <= offset_valid;
            kernel_gram   <= offset_gram;
            product_valid <= kernel_valid;
            rounded_valid <= product_valid;
            update_valid  <= rounded_valid;
            square_valid  <= update_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Stage clocks
    // ------------------------------------------------------------------------

    // The operand stage opens with the controller's stream flop, which is set
    // a cycle ahead of every stream read. Each later stage opens with the
    // valid bit of the stage before it.
    logic operand_clk;
    logic offset_clk;
    logic kernel_clk;
    logic product_clk;
    logic rounded_clk;
    logic update_clk;
    logic square_clk;

    cfr_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (stream_enable),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    cfr_clock_gate u_offset_gate (
        .clk       (clk),
        .enable    (operand_valid),
        .scan_en   (scan_en),
        .gated_clk (offset_clk)
    );

    cfr_clock_gate u_kernel_gate (
        .clk       (clk),
        .enable    (offset_valid),
        .scan_en   (scan_en),
        .gated_clk (kernel_clk)
    );

    cfr_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (kernel_valid),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    cfr_clock_gate u_rounded_gate (
        .clk       (clk),
        .enable    (product_valid),
        .scan_en   (scan_en),
        .gated_clk (rounded_clk)
    );

    cfr_clock_gate u_update_gate (
        .clk       (clk),
        .enable    (rounded_valid),
        .scan_en   (scan_en),
        .gated_clk (update_clk)
    );

    cfr_clock_gate u_square_gate (
        .clk       (clk),
        .enable    (update_valid),
        .scan_en   (scan_en),
        .gated_clk (square_clk)
    );

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    always_ff @(posedge operand_clk) begin
        operand_index    <= stream_index;
        operand_position <= read_position;
        operand_c_i      <= read_c_i;
        operand_c_q      <= read_c_q;
        operand_pending  <= read_pending;
        operand_pick     <= read_pick;
    end

    // ------------------------------------------------------------------------
    // Kernel offset
    // ------------------------------------------------------------------------

    logic [7:0] kernel_address;

    assign distance       = signed'({1'b0, operand_position}) - signed'({1'b0, winner_position});
    assign winner_entry   = (distance == 9'sd0);
    assign kernel_address = distance[8] ? 8'(-distance) : distance[7:0];

    logic [4:0]         offset_index;
    logic               offset_conjugate;
    logic [2:0]         offset_column;
    logic signed [17:0] offset_c_i;
    logic signed [17:0] offset_c_q;

    always_ff @(posedge offset_clk) begin
        offset_index     <= operand_index;
        offset_conjugate <= distance[8];
        offset_column    <= winner_entry ? pick_number : operand_pick;
        offset_c_i       <= operand_c_i;
        offset_c_q       <= operand_c_q;
    end

    // ------------------------------------------------------------------------
    // Kernel RAM
    // ------------------------------------------------------------------------

    logic [31:0] kernel_word;

    cfr_kernel_ram u_kernel_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (kernel_write_enable),
        .write_address (kernel_write_address),
        .write_data    (kernel_write_data),
        .read_enable   (operand_valid),
        .read_address  (kernel_address),
        .read_data     (kernel_word)
    );

    // ------------------------------------------------------------------------
    // Kernel value, conjugated for negative offsets
    // ------------------------------------------------------------------------

    // The negated Q part saturates, so -32768 becomes 32767.
    logic [15:0] table_q;
    logic [15:0] conjugate_q;

    assign table_q     = kernel_word[31:16];
    assign conjugate_q = (table_q == 16'h8000) ? 16'h7fff : 16'(-table_q);

    logic [4:0]         kernel_index;
    logic [2:0]         kernel_column;
    logic signed [17:0] kernel_c_i;
    logic signed [17:0] kernel_c_q;
    logic signed [15:0] kernel_i;
    logic signed [15:0] kernel_q;

    always_ff @(posedge kernel_clk) begin
        kernel_index  <= offset_index;
        kernel_column <= offset_column;
        kernel_c_i    <= offset_c_i;
        kernel_c_q    <= offset_c_q;
        kernel_i      <= kernel_word[15:0];
        kernel_q      <= offset_conjugate ? conjugate_q : table_q;
    end

    assign gram_valid  = kernel_valid && kernel_gram;
    assign gram_row    = pick_number;
    assign gram_column = kernel_column;
    assign gram_i      = kernel_i;
    assign gram_q      = kernel_q;

    // ------------------------------------------------------------------------
    // Complex product, split kernel halves
    // ------------------------------------------------------------------------

    // Local copies of the amplitude, one for the high and one for the low
    // halves. The winner register in the file would otherwise drive every
    // multiplier of every lane. The copies load with the kernel stage, in the
    // cycle before the product stage uses them, which is at least two cycles
    // after the winner is read.
    logic signed [17:0] amplitude_high_i;
    logic signed [17:0] amplitude_high_q;
    logic signed [17:0] amplitude_low_i;
    logic signed [17:0] amplitude_low_q;

    always_ff @(posedge kernel_clk) begin
        amplitude_high_i <= winner_c_i;
        amplitude_high_q <= winner_c_q;
        amplitude_low_i  <= winner_c_i;
        amplitude_low_q  <= winner_c_q;
    end

    logic signed [8:0] kernel_i_high;
    logic signed [8:0] kernel_i_low;
    logic signed [8:0] kernel_q_high;
    logic signed [8:0] kernel_q_low;

    assign kernel_i_high = 9'(signed'(kernel_i[15:8]));
    assign kernel_i_low  = signed'({1'b0, kernel_i[7:0]});
    assign kernel_q_high = 9'(signed'(kernel_q[15:8]));
    assign kernel_q_low  = signed'({1'b0, kernel_q[7:0]});

    logic [4:0]         product_index;
    logic signed [17:0] product_c_i;
    logic signed [17:0] product_c_q;
    logic signed [26:0] product_ii_high;
    logic signed [26:0] product_ii_low;
    logic signed [26:0] product_qq_high;
    logic signed [26:0] product_qq_low;
    logic signed [26:0] product_iq_high;
    logic signed [26:0] product_iq_low;
    logic signed [26:0] product_qi_high;
    logic signed [26:0] product_qi_low;

    always_ff @(posedge product_clk) begin
        product_index   <= kernel_index;
        product_c_i     <= kernel_c_i;
        product_c_q     <= kernel_c_q;
        product_ii_high <= 27'(amplitude_high_i) * 27'(kernel_i_high);
        product_ii_low  <= 27'(amplitude_low_i) * 27'(kernel_i_low);
        product_qq_high <= 27'(amplitude_high_q) * 27'(kernel_q_high);
        product_qq_low  <= 27'(amplitude_low_q) * 27'(kernel_q_low);
        product_iq_high <= 27'(amplitude_high_i) * 27'(kernel_q_high);
        product_iq_low  <= 27'(amplitude_low_i) * 27'(kernel_q_low);
        product_qi_high <= 27'(amplitude_high_q) * 27'(kernel_i_high);
        product_qi_low  <= 27'(amplitude_low_q) * 27'(kernel_i_low);
    end

    // ------------------------------------------------------------------------
    // Product sum, rounded by 14
    // ------------------------------------------------------------------------

    // The 2^13 bias rounds ties up. A tie below zero is moved down by one in
    // the next stage, which gives ties away from zero.
    logic signed [35:0] real_sum;
    logic signed [35:0] imag_sum;

    assign real_sum = (36'(product_ii_high) <<< 8) + 36'(product_ii_low) - (36'(product_qq_high) <<< 8) - 36'(product_qq_low) + 36'sd8192;
    assign imag_sum = (36'(product_iq_high) <<< 8) + 36'(product_iq_low) + (36'(product_qi_high) <<< 8) + 36'(product_qi_low) + 36'sd8192;

    logic [4:0]         rounded_index;
    logic signed [17:0] rounded_c_i;
    logic signed [17:0] rounded_c_q;
    logic signed [21:0] rounded_i;
    logic signed [21:0] rounded_q;
    logic               rounded_i_tie;
    logic               rounded_q_tie;

    always_ff @(posedge rounded_clk) begin
        rounded_index <= product_index;
        rounded_c_i   <= product_c_i;
        rounded_c_q   <= product_c_q;
        rounded_i     <= real_sum[35:14];
        rounded_q     <= imag_sum[35:14];
        rounded_i_tie <= (real_sum[13:0] == 14'd0);
        rounded_q_tie <= (imag_sum[13:0] == 14'd0);
    end

    // ------------------------------------------------------------------------
    // Correlation update and saturation
    // ------------------------------------------------------------------------

    // Both candidate differences are formed at once, so the tie correction
    // only selects between them and stays off the carry chain.
    logic               real_correction;
    logic               imag_correction;
    logic signed [22:0] real_plain;
    logic signed [22:0] imag_plain;
    logic signed [22:0] real_raised;
    logic signed [22:0] imag_raised;
    logic signed [22:0] real_difference;
    logic signed [22:0] imag_difference;
    logic [17:0]        real_saturated;
    logic [17:0]        imag_saturated;

    assign real_correction = rounded_i_tie && (rounded_i[21] || (rounded_i == 22'sd0));
    assign imag_correction = rounded_q_tie && (rounded_q[21] || (rounded_q == 22'sd0));

    assign real_plain  = 23'(rounded_c_i) - 23'(rounded_i);
    assign imag_plain  = 23'(rounded_c_q) - 23'(rounded_q);
    assign real_raised = 23'(rounded_c_i) - 23'(rounded_i) + 23'sd1;
    assign imag_raised = 23'(rounded_c_q) - 23'(rounded_q) + 23'sd1;

    assign real_difference = real_correction ? real_raised : real_plain;
    assign imag_difference = imag_correction ? imag_raised : imag_plain;

    always_comb begin
        real_saturated = real_difference[17:0];
        if (real_difference[22:17] != {6{real_difference[17]}}) begin
            real_saturated = real_difference[22] ? 18'h20000 : 18'h1ffff;
        end
    end

    always_comb begin
        imag_saturated = imag_difference[17:0];
        if (imag_difference[22:17] != {6{imag_difference[17]}}) begin
            imag_saturated = imag_difference[22] ? 18'h20000 : 18'h1ffff;
        end
    end

    logic [4:0]         update_index;
    logic signed [17:0] update_c_i;
    logic signed [17:0] update_c_q;

    always_ff @(posedge update_clk) begin
        update_index <= rounded_index;
        update_c_i   <= real_saturated;
        update_c_q   <= imag_saturated;
    end

    // ------------------------------------------------------------------------
    // Squared magnitude, split correlation halves
    // ------------------------------------------------------------------------

    logic signed [8:0] update_i_high;
    logic signed [9:0] update_i_low;
    logic signed [8:0] update_q_high;
    logic signed [9:0] update_q_low;

    assign update_i_high = update_c_i[17:9];
    assign update_i_low  = signed'({1'b0, update_c_i[8:0]});
    assign update_q_high = update_c_q[17:9];
    assign update_q_low  = signed'({1'b0, update_c_q[8:0]});

    logic [4:0]         square_index;
    logic [17:0]        square_c_i;
    logic [17:0]        square_c_q;
    logic signed [17:0] square_i_high;
    logic signed [18:0] square_i_cross;
    logic [17:0]        square_i_low;
    logic signed [17:0] square_q_high;
    logic signed [18:0] square_q_cross;
    logic [17:0]        square_q_low;

    always_ff @(posedge square_clk) begin
        square_index   <= update_index;
        square_c_i     <= update_c_i;
        square_c_q     <= update_c_q;
        square_i_high  <= 18'(update_i_high) * 18'(update_i_high);
        square_i_cross <= 19'(update_i_high) * 19'(update_i_low);
        square_i_low   <= update_c_i[8:0] * update_c_i[8:0];
        square_q_high  <= 18'(update_q_high) * 18'(update_q_high);
        square_q_cross <= 19'(update_q_high) * 19'(update_q_low);
        square_q_low   <= update_c_q[8:0] * update_c_q[8:0];
    end

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------

    // The sum goes straight into the file entry, so the pick tree can read
    // the last entry of an iteration three cycles later.
    assign write_enable    = square_valid;
    assign write_index     = square_index;
    assign write_c_i       = square_c_i;
    assign write_c_q       = square_c_q;
    assign write_magnitude = (36'(square_i_high) <<< 18) + (36'(square_i_cross) <<< 10) + 36'(square_i_low)
                           + (36'(square_q_high) <<< 18) + (36'(square_q_cross) <<< 10) + 36'(square_q_low);

endmodule
