// ============================================================================
// cfr_solver.sv - least-squares re-fit of the picked amplitudes
// ============================================================================

module cfr_solver #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                scan_en,

    input  logic                rsqrt_request,
    input  logic [31:0]         rsqrt_value,
    output logic                rsqrt_valid,
    output logic [16:0]         rsqrt_mantissa,
    output logic [4:0]          rsqrt_shift,

    input  logic                solver_start,
    input  logic                solver_area,

    input  logic                pick_valid,
    input  logic [2:0]          pick_index,
    input  logic [7:0]          pick_position,
    input  logic [17:0]         pick_amplitude_i,
    input  logic [17:0]         pick_amplitude_q,

    input  logic [LANES-1:0]    gram_valid,
    input  logic [3*LANES-1:0]  gram_row,
    input  logic [3*LANES-1:0]  gram_column,
    input  logic [16*LANES-1:0] gram_i,
    input  logic [16*LANES-1:0] gram_q,

    input  logic [LANES-1:0]    residual_valid,
    input  logic [3*LANES-1:0]  residual_index,
    input  logic [18*LANES-1:0] residual_i,
    input  logic [18*LANES-1:0] residual_q,

    input  logic                pursuit_done,
    input  logic [3:0]          pick_count,
    input  logic                pursuit_abort,
    output logic                solver_done,
    output logic [7:0]          excluded,

    input  logic                result_read_enable,
    input  logic [3:0]          result_read_address,
    output logic [43:0]         result_read_data
);

    // ------------------------------------------------------------------------
    // Types and constants
    // ------------------------------------------------------------------------

    localparam int ENTRIES      = 28;
    localparam int CONTEXTS     = 5;
    localparam int SUBSTITUTION = 4;
    localparam int SUM_WIDTH    = 40;

    localparam logic [1:0] KIND_ROW      = 2'd0;
    localparam logic [1:0] KIND_PIVOT    = 2'd1;
    localparam logic [1:0] KIND_FORWARD  = 2'd2;
    localparam logic [1:0] KIND_BACKWARD = 2'd3;

    localparam logic [1:0] BASE_ENTRY    = 2'd0;
    localparam logic [1:0] BASE_DIAGONAL = 2'd1;
    localparam logic [1:0] BASE_VECTOR   = 2'd2;

    localparam logic [1:0] PHASE_IDLE     = 2'd0;
    localparam logic [1:0] PHASE_FORWARD  = 2'd1;
    localparam logic [1:0] PHASE_BACKWARD = 2'd2;
    localparam logic [1:0] PHASE_FINISHED = 2'd3;

    localparam logic [1:0] PIVOT_IDLE = 2'd0;
    localparam logic [1:0] PIVOT_PIPE = 2'd1;
    localparam logic [1:0] PIVOT_HOLD = 2'd2;
    localparam logic [1:0] PIVOT_WAIT = 2'd3;

    localparam logic [17:0] PIVOT_FLOOR = 18'd4096;

    typedef struct packed {
        logic       final_term;
        logic       open;
        logic [2:0] context_id;
        logic [1:0] kind;
        logic [4:0] target;
        logic [2:0] scale;
    } op_t;

    // Packed lower-triangle index of L[row][column], row > column.
    function automatic logic [4:0] entry_index(input logic [2:0] row, input logic [2:0] column);
        logic [4:0] row_base;
        case (row)
            3'd2:    row_base = 5'd1;
            3'd3:    row_base = 5'd3;
            3'd4:    row_base = 5'd6;
            3'd5:    row_base = 5'd10;
            3'd6:    row_base = 5'd15;
            3'd7:    row_base = 5'd21;
            default: row_base = 5'd0;
        endcase
        return row_base + {2'b00, column};
    endfunction

    function automatic logic [SUM_WIDTH-1:0] widen_high(input logic [26:0] half);
        return {{(SUM_WIDTH-36){half[26]}}, half, 9'd0};
    endfunction

    function automatic logic [SUM_WIDTH-1:0] widen_low(input logic [26:0] half);
        return {{(SUM_WIDTH-27){half[26]}}, half};
    endfunction

    function automatic logic signed [17:0] saturate18(input logic signed [24:0] value);
        if (value > 25'sd131071) begin
            return 18'sd131071;
        end
        if (value < -25'sd131072) begin
            return -18'sd131072;
        end
        return value[17:0];
    endfunction

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    logic reset_n_q;
    logic clear;
    logic running;
    logic area;

    logic [3:0] picks_seen;
    logic [3:0] rows_started;
    logic [3:0] rows_retired;
    logic       pursuit_seen;
    logic [3:0] pick_total;

    logic [ENTRIES-1:0] gram_present;
    logic [ENTRIES-1:0] entry_valid;
    logic [7:0]         diagonal_present;
    logic [7:0]         inverse_valid;
    logic [7:0]         residual_present;
    logic [7:0]         forward_valid;
    logic [7:0]         backward_valid;
    logic [7:0]         excluded_mask;

    logic [ENTRIES-1:0] entry_now;
    logic [31:0]        gram_present_table;
    logic [31:0]        entry_valid_table;
    logic [31:0]        entry_now_table;
    logic [7:0]         forward_now;
    logic [7:0]         backward_now;
    logic [7:0]         inverse_soon;

    logic [3:0]          row_active;
    logic [2:0]          row_index [4];
    logic [2:0]          row_step  [4];
    logic [3:0]          row_term  [4];
    logic [CONTEXTS-1:0] context_open;

    logic [1:0] substitution_phase;
    logic [3:0] substitution_step;
    logic [3:0] substitution_term;

    logic [1:0]  pivot_state;
    logic [2:0]  pivot_row;
    logic [17:0] pivot_value;
    logic        pivot_low;
    logic [2:0]  pivot_age;

    // storage
    logic [35:0]            entry_value [ENTRIES];
    logic [35:0]            entry_table [32];
    logic [35:0]            entry_next  [ENTRIES];
    logic [ENTRIES-1:0]     entry_write;
    logic [ENTRIES-1:0]     entry_clock;

    logic [17:0]            inverse_value [8];
    logic [17:0]            inverse_next  [8];
    logic [7:0]             inverse_write;
    logic [7:0]             inverse_clock;

    logic [35:0]            vector_value [8];
    logic [35:0]            vector_next  [8];
    logic [7:0]             vector_write;
    logic [7:0]             vector_clock;

    logic [43:0]            pick_value [8];
    logic [7:0]             pick_write;
    logic [7:0]             pick_clock;

    logic [2*SUM_WIDTH-1:0] context_sum   [CONTEXTS];
    logic [2*SUM_WIDTH-1:0] context_table [8];
    logic [CONTEXTS-1:0]    context_write;
    logic [CONTEXTS-1:0]    context_clock;

    // lane capture
    logic [4:0]  gram_entry    [LANES];
    logic        gram_lower    [LANES];
    logic        gram_diagonal [LANES];
    logic [15:0] gram_conj     [LANES];
    logic [35:0] gram_data     [LANES];
    logic [2:0]  residual_slot [LANES];
    logic [35:0] residual_data [LANES];

    // issue candidates
    logic [CONTEXTS-1:0] candidate_ready;
    logic [CONTEXTS-1:0] candidate_final;
    logic [CONTEXTS-1:0] candidate_lane0;
    logic [CONTEXTS-1:0] candidate_lane1;
    logic [CONTEXTS-1:0] candidate_b0_vector;
    logic [CONTEXTS-1:0] candidate_b1_vector;
    logic [4:0]          candidate_a0         [CONTEXTS];
    logic [4:0]          candidate_b0         [CONTEXTS];
    logic [4:0]          candidate_a1         [CONTEXTS];
    logic [4:0]          candidate_b1         [CONTEXTS];
    logic [1:0]          candidate_base_kind  [CONTEXTS];
    logic [4:0]          candidate_base_index [CONTEXTS];
    op_t                 candidate_op         [CONTEXTS];

    logic [2:0] priority_order [CONTEXTS];
    logic       grant_valid;
    logic [2:0] grant_id;
    logic       issue;

    logic        issue_lane0;
    logic        issue_lane1;
    logic        issue_b0_vector;
    logic        issue_b1_vector;
    logic [4:0]  issue_a0;
    logic [4:0]  issue_b0;
    logic [4:0]  issue_a1;
    logic [4:0]  issue_b1;
    logic [1:0]  issue_base_kind;
    logic [4:0]  issue_base_index;
    op_t         issue_op;
    logic        forward_a0;
    logic        forward_b0;

    logic        start_row;
    logic        enter_backward;

    // fetch stage
    logic        fetch_valid;
    op_t         fetch_op;
    logic        fetch_lane0;
    logic        fetch_lane1;
    logic        fetch_b0_vector;
    logic        fetch_b1_vector;
    logic [4:0]  fetch_a0;
    logic [4:0]  fetch_b0;
    logic [4:0]  fetch_a1;
    logic [4:0]  fetch_b1;
    logic [1:0]  fetch_base_kind;
    logic [4:0]  fetch_base_index;

    // operand stage
    logic        operand_valid;
    op_t         operand_op;
    logic [35:0] operand_a [2];
    logic [35:0] operand_b [2];
    logic [35:0] operand_base;
    logic        operand_base_vector;

    // product stage, halves of each real product split at bit 9 of b
    logic        product_valid;
    op_t         product_op;
    logic [26:0] product_ii_low  [2];
    logic [26:0] product_ii_high [2];
    logic [26:0] product_qq_low  [2];
    logic [26:0] product_qq_high [2];
    logic [26:0] product_iq_low  [2];
    logic [26:0] product_iq_high [2];
    logic [26:0] product_qi_low  [2];
    logic [26:0] product_qi_high [2];
    logic [35:0] product_base;
    logic        product_base_vector;

    logic                        subtract_qq;
    logic                        subtract_iq;
    logic                        subtract_qi;
    logic [SUM_WIDTH-1:0]        correction_re;
    logic [SUM_WIDTH-1:0]        correction_im;
    logic signed [SUM_WIDTH-1:0] start_re;
    logic signed [SUM_WIDTH-1:0] start_im;
    logic signed [SUM_WIDTH-1:0] total_re;
    logic signed [SUM_WIDTH-1:0] total_im;

    // sum stage
    logic                 sum_valid;
    logic [1:0]           sum_kind;
    logic [4:0]           sum_target;
    logic [2:0]           sum_scale;
    logic [SUM_WIDTH-1:0] sum_re;
    logic [SUM_WIDTH-1:0] sum_im;

    logic signed [24:0] rounded_re;
    logic signed [24:0] rounded_im;
    logic [17:0]        pivot_candidate;

    // scale stage
    logic        scale_valid;
    logic [1:0]  scale_kind;
    logic [4:0]  scale_target;
    logic [17:0] scale_i;
    logic [17:0] scale_q;
    logic [17:0] scale_inverse;

    // result stage
    logic        result_valid;
    logic [1:0]  result_kind;
    logic [4:0]  result_target;
    logic [26:0] result_i_low;
    logic [26:0] result_i_high;
    logic [26:0] result_q_low;
    logic [26:0] result_q_high;
    logic        result_i_negative;
    logic        result_q_negative;

    logic signed [36:0] result_i_sum;
    logic signed [36:0] result_q_sum;
    logic [17:0]        result_i;
    logic [17:0]        result_q;
    logic [35:0]        result_value;

    // amplitude and write stages
    logic               amplitude_valid;
    logic [2:0]         amplitude_index;
    logic [35:0]        amplitude_correction;
    logic signed [18:0] amplitude_i_sum;
    logic signed [18:0] amplitude_q_sum;
    logic [43:0]        amplitude_word;

    logic               write_valid;
    logic               write_last;
    logic [5:0]         write_address;
    logic [63:0]        write_data;

    // inverse square root
    logic        root_request;
    logic        root_tag;
    logic [31:0] root_value;
    logic        root_valid;
    logic        root_valid_tag;
    logic [16:0] root_mantissa;
    logic [4:0]  root_shift;
    logic        pivot_request;
    logic [25:0] inverse_scaled;
    logic [17:0] inverse_result;
    logic        inverse_write_enable;

    // ------------------------------------------------------------------------
    // Reset and window control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        reset_n_q <= reset_n;
    end

    assign clear = !reset_n_q || solver_start || pursuit_abort;

    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            running <= 1'b0;
        end else if (solver_start) begin
            running <= 1'b1;
        end else if (pursuit_abort) begin
            running <= 1'b0;
        end else if (pursuit_done && pick_count == 4'd0) begin
            running <= 1'b0;
        end else if (write_valid && write_last) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (solver_start) begin
            area <= solver_area;
        end
    end

    // One pulse answers every completion, abort and pursuit_done that finds
    // the solver idle, so the pursuit controller never waits on a dead window.
    always_ff @(posedge clk) begin
        if (!reset_n_q || solver_start) begin
            solver_done <= 1'b0;
        end else if (pursuit_abort) begin
            solver_done <= running;
        end else if (pursuit_done && (!running || pick_count == 4'd0)) begin
            solver_done <= 1'b1;
        end else begin
            solver_done <= running && write_valid && write_last;
        end
    end

    assign excluded = excluded_mask;

    always_ff @(posedge clk) begin
        if (clear) begin
            picks_seen   <= 4'd0;
            pursuit_seen <= 1'b0;
            pick_total   <= 4'd0;
        end else if (running) begin
            if (pick_valid) begin
                picks_seen <= picks_seen + 4'd1;
            end
            if (pursuit_done) begin
                pursuit_seen <= 1'b1;
                pick_total   <= pick_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane capture
    // ------------------------------------------------------------------------

    // The conjugate of a kernel entry saturates, so -32768 becomes 32767.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            gram_entry[lane]    = entry_index(gram_row[3*lane +: 3], gram_column[3*lane +: 3]);
            gram_lower[lane]    = running && gram_valid[lane] && gram_column[3*lane +: 3] < gram_row[3*lane +: 3];
            gram_diagonal[lane] = running && gram_valid[lane] && gram_column[3*lane +: 3] == gram_row[3*lane +: 3];
            gram_conj[lane]     = gram_q[16*lane +: 16] == 16'h8000 ? 16'h7fff : -gram_q[16*lane +: 16];
            gram_data[lane]     = {{2{gram_conj[lane][15]}}, gram_conj[lane], {2{gram_i[16*lane+15]}}, gram_i[16*lane +: 16]};
            residual_slot[lane] = residual_index[3*lane +: 3];
            residual_data[lane] = {residual_q[18*lane +: 18], residual_i[18*lane +: 18]};
        end
    end

    // ------------------------------------------------------------------------
    // Flags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            gram_present     <= '0;
            entry_valid      <= '0;
            diagonal_present <= '0;
            inverse_valid    <= '0;
            residual_present <= '0;
            forward_valid    <= '0;
            backward_valid   <= '0;
            excluded_mask    <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (gram_lower[lane]) begin
                    gram_present[gram_entry[lane]] <= 1'b1;
                end
                if (gram_diagonal[lane]) begin
                    diagonal_present[gram_row[3*lane +: 3]] <= 1'b1;
                end
                if (running && residual_valid[lane]) begin
                    residual_present[residual_slot[lane]] <= 1'b1;
                end
            end
            if (result_valid && result_kind == KIND_ROW) begin
                entry_valid[result_target] <= 1'b1;
            end
            if (result_valid && result_kind == KIND_FORWARD) begin
                forward_valid[result_target[2:0]] <= 1'b1;
            end
            if (result_valid && result_kind == KIND_BACKWARD) begin
                backward_valid[result_target[2:0]] <= 1'b1;
            end
            if (inverse_write_enable) begin
                inverse_valid[pivot_row] <= 1'b1;
                excluded_mask[pivot_row] <= pivot_low;
            end
        end
    end

    // Results in the last two stages count as present, because the operand
    // stage, a cycle after issue, takes the last one from the bypass.
    always_comb begin
        entry_now    = entry_valid;
        forward_now  = forward_valid;
        backward_now = backward_valid;
        if (scale_valid && scale_kind == KIND_ROW) begin
            entry_now[scale_target] = 1'b1;
        end
        if (scale_valid && scale_kind == KIND_FORWARD) begin
            forward_now[scale_target[2:0]] = 1'b1;
        end
        if (scale_valid && scale_kind == KIND_BACKWARD) begin
            backward_now[scale_target[2:0]] = 1'b1;
        end
        if (result_valid && result_kind == KIND_ROW) begin
            entry_now[result_target] = 1'b1;
        end
        if (result_valid && result_kind == KIND_FORWARD) begin
            forward_now[result_target[2:0]] = 1'b1;
        end
        if (result_valid && result_kind == KIND_BACKWARD) begin
            backward_now[result_target[2:0]] = 1'b1;
        end
    end

    // An inverse root is usable by an op issued now once the pivot request is
    // three cycles old, because the op reads it four stages later.
    always_comb begin
        inverse_soon = inverse_valid;
        if (pivot_state == PIVOT_WAIT && pivot_age >= 3'd3) begin
            inverse_soon[pivot_row] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Storage banks
    // ------------------------------------------------------------------------

    // L entries, holding the conjugated Gram entry until L replaces it
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_write[e] = 1'b0;
            entry_next[e]  = result_value;
            for (int lane = 0; lane < LANES; lane++) begin
                if (gram_lower[lane] && gram_entry[lane] == 5'(e)) begin
                    entry_write[e] = 1'b1;
                    entry_next[e]  = gram_data[lane];
                end
            end
            if (result_valid && result_kind == KIND_ROW && result_target == 5'(e)) begin
                entry_write[e] = 1'b1;
                entry_next[e]  = result_value;
            end
        end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        cfr_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_write[e]),
            .scan_en   (scan_en),
            .gated_clk (entry_clock[e])
        );

        logic [35:0] stored;

        always_ff @(posedge entry_clock[e]) begin
            stored <= entry_next[e];
        end

        assign entry_value[e] = stored;
    end

    // diagonal Gram entry, then inverse root of the pivot
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            inverse_write[k] = 1'b0;
            inverse_next[k]  = inverse_result;
            for (int lane = 0; lane < LANES; lane++) begin
                if (gram_diagonal[lane] && gram_row[3*lane +: 3] == 3'(k)) begin
                    inverse_write[k] = 1'b1;
                    inverse_next[k]  = gram_data[lane][17:0];
                end
            end
            if (inverse_write_enable && pivot_row == 3'(k)) begin
                inverse_write[k] = 1'b1;
                inverse_next[k]  = inverse_result;
            end
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_inverse
        cfr_clock_gate u_gate (
            .clk       (clk),
            .enable    (inverse_write[k]),
            .scan_en   (scan_en),
            .gated_clk (inverse_clock[k])
        );

        logic [17:0] stored;

        always_ff @(posedge inverse_clock[k]) begin
            stored <= inverse_next[k];
        end

        assign inverse_value[k] = stored;
    end

    // residual r, then y, then d
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            vector_write[k] = 1'b0;
            vector_next[k]  = result_value;
            for (int lane = 0; lane < LANES; lane++) begin
                if (running && residual_valid[lane] && residual_slot[lane] == 3'(k)) begin
                    vector_write[k] = 1'b1;
                    vector_next[k]  = residual_data[lane];
                end
            end
            if (result_valid && result_kind[1] && result_target[2:0] == 3'(k)) begin
                vector_write[k] = 1'b1;
                vector_next[k]  = result_value;
            end
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_vector
        cfr_clock_gate u_gate (
            .clk       (clk),
            .enable    (vector_write[k]),
            .scan_en   (scan_en),
            .gated_clk (vector_clock[k])
        );

        logic [35:0] stored;

        always_ff @(posedge vector_clock[k]) begin
            stored <= vector_next[k];
        end

        assign vector_value[k] = stored;
    end

    // position and pursuit amplitude of each pick
    for (genvar k = 0; k < 8; k++) begin : g_pick
        assign pick_write[k] = running && pick_valid && pick_index == 3'(k);

        cfr_clock_gate u_gate (
            .clk       (clk),
            .enable    (pick_write[k]),
            .scan_en   (scan_en),
            .gated_clk (pick_clock[k])
        );

        logic [43:0] stored;

        always_ff @(posedge pick_clock[k]) begin
            stored <= {pick_position, pick_amplitude_q, pick_amplitude_i};
        end

        assign pick_value[k] = stored;
    end

    // partial sums of the chains
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
        assign context_write[c] = product_valid && !product_op.final_term && product_op.context_id == 3'(c);

        cfr_clock_gate u_gate (
            .clk       (clk),
            .enable    (context_write[c]),
            .scan_en   (scan_en),
            .gated_clk (context_clock[c])
        );

        logic [2*SUM_WIDTH-1:0] stored;

        always_ff @(posedge context_clock[c]) begin
            stored <= {total_im, total_re};
        end

        assign context_sum[c] = stored;
    end

    // Views padded to a power of two, so that every index has a defined value
    assign gram_present_table = {{(32-ENTRIES){1'b0}}, gram_present};
    assign entry_valid_table  = {{(32-ENTRIES){1'b0}}, entry_valid};
    assign entry_now_table    = {{(32-ENTRIES){1'b0}}, entry_now};

    for (genvar e = 0; e < 32; e++) begin : g_entry_table
        if (e < ENTRIES) begin : g_used
            assign entry_table[e] = entry_value[e];
        end else begin : g_spare
            assign entry_table[e] = 36'd0;
        end
    end

    for (genvar c = 0; c < 8; c++) begin : g_context_table
        if (c < CONTEXTS) begin : g_used
            assign context_table[c] = context_sum[c];
        end else begin : g_spare
            assign context_table[c] = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Issue candidates
    // ------------------------------------------------------------------------

    // Each chain offers one op a cycle. The terms of a step, all but the last,
    // go first as a partial sum while the previous step is still in flight,
    // so the final op waits only for the term that depends on it.
    always_comb begin
        logic [2:0] k;
        logic [2:0] j;
        logic [3:0] term;
        logic       pivot;
        logic       terms_left;
        logic       base_ready;
        for (int c = 0; c < 4; c++) begin
            k          = row_index[c];
            j          = row_step[c];
            term       = row_term[c];
            pivot      = j == k;
            terms_left = term + 4'd1 < {1'b0, j};
            base_ready = pivot ? diagonal_present[k] : gram_present_table[entry_index(k, j)];

            candidate_final[c] = !terms_left;
            if (terms_left) begin
                candidate_ready[c] = row_active[c] && base_ready && entry_valid_table[entry_index(k, j - 3'd2)] && entry_valid_table[entry_index(j, j - 3'd2)];
            end else begin
                candidate_ready[c] = row_active[c] && (j >= 3'd2 || base_ready) && (j == 3'd0 || entry_now_table[entry_index(k, j - 3'd1)]) && (pivot ? pivot_state == PIVOT_IDLE : inverse_soon[j]);
            end

            candidate_b0_vector[c] = 1'b0;
            candidate_b1_vector[c] = 1'b0;
            if (terms_left) begin
                candidate_lane0[c] = 1'b1;
                candidate_lane1[c] = term + 4'd2 < {1'b0, j};
                candidate_a0[c]    = entry_index(k, term[2:0]);
                candidate_b0[c]    = entry_index(pivot ? k : j, term[2:0]);
                candidate_a1[c]    = entry_index(k, term[2:0] + 3'd1);
                candidate_b1[c]    = entry_index(pivot ? k : j, term[2:0] + 3'd1);
            end else begin
                candidate_lane0[c] = j != 3'd0;
                candidate_lane1[c] = 1'b0;
                candidate_a0[c]    = entry_index(k, j - 3'd1);
                candidate_b0[c]    = entry_index(pivot ? k : j, j - 3'd1);
                candidate_a1[c]    = candidate_a0[c];
                candidate_b1[c]    = candidate_b0[c];
            end

            candidate_base_kind[c]     = pivot ? BASE_DIAGONAL : BASE_ENTRY;
            candidate_base_index[c]    = pivot ? {2'b00, k} : entry_index(k, j);
            candidate_op[c].final_term = !terms_left;
            candidate_op[c].open       = context_open[c];
            candidate_op[c].context_id = 3'(c);
            candidate_op[c].kind       = pivot ? KIND_PIVOT : KIND_ROW;
            candidate_op[c].target     = pivot ? {2'b00, k} : entry_index(k, j);
            candidate_op[c].scale      = j;
        end

        k    = substitution_step[2:0];
        term = substitution_term;

        candidate_b0_vector[SUBSTITUTION]     = 1'b1;
        candidate_b1_vector[SUBSTITUTION]     = 1'b1;
        candidate_base_kind[SUBSTITUTION]     = BASE_VECTOR;
        candidate_base_index[SUBSTITUTION]    = {2'b00, k};
        candidate_op[SUBSTITUTION].open       = context_open[SUBSTITUTION];
        candidate_op[SUBSTITUTION].context_id = 3'(SUBSTITUTION);
        candidate_op[SUBSTITUTION].target     = {2'b00, k};
        candidate_op[SUBSTITUTION].scale      = k;

        if (substitution_phase == PHASE_BACKWARD) begin
            terms_left = term < pick_total;
            candidate_final[SUBSTITUTION] = !terms_left;
            if (terms_left) begin
                candidate_ready[SUBSTITUTION] = forward_valid[k];
            end else begin
                candidate_ready[SUBSTITUTION] = forward_valid[k] && ({1'b0, k} + 4'd1 >= pick_total || backward_now[k + 3'd1]);
            end
            if (terms_left) begin
                candidate_lane0[SUBSTITUTION] = 1'b1;
                candidate_lane1[SUBSTITUTION] = term + 4'd1 < pick_total;
                candidate_a0[SUBSTITUTION]    = entry_index(term[2:0], k);
                candidate_b0[SUBSTITUTION]    = {1'b0, term};
                candidate_a1[SUBSTITUTION]    = entry_index(term[2:0] + 3'd1, k);
                candidate_b1[SUBSTITUTION]    = {1'b0, term + 4'd1};
            end else begin
                candidate_lane0[SUBSTITUTION] = {1'b0, k} + 4'd1 < pick_total;
                candidate_lane1[SUBSTITUTION] = 1'b0;
                candidate_a0[SUBSTITUTION]    = entry_index(k + 3'd1, k);
                candidate_b0[SUBSTITUTION]    = {2'b00, k + 3'd1};
                candidate_a1[SUBSTITUTION]    = candidate_a0[SUBSTITUTION];
                candidate_b1[SUBSTITUTION]    = candidate_b0[SUBSTITUTION];
            end
            candidate_op[SUBSTITUTION].kind       = KIND_BACKWARD;
            candidate_op[SUBSTITUTION].final_term = !terms_left;
        end else begin
            terms_left = term + 4'd1 < substitution_step;
            candidate_final[SUBSTITUTION] = !terms_left;
            if (terms_left) begin
                candidate_ready[SUBSTITUTION] = substitution_phase == PHASE_FORWARD && !substitution_step[3] && residual_present[k] && entry_valid_table[entry_index(k, k - 3'd2)];
            end else begin
                candidate_ready[SUBSTITUTION] = substitution_phase == PHASE_FORWARD && !substitution_step[3] && (k >= 3'd2 || residual_present[k]) && inverse_soon[k] && (k == 3'd0 || forward_now[k - 3'd1]);
            end
            if (terms_left) begin
                candidate_lane0[SUBSTITUTION] = 1'b1;
                candidate_lane1[SUBSTITUTION] = term + 4'd2 < substitution_step;
                candidate_a0[SUBSTITUTION]    = entry_index(k, term[2:0]);
                candidate_b0[SUBSTITUTION]    = {1'b0, term};
                candidate_a1[SUBSTITUTION]    = entry_index(k, term[2:0] + 3'd1);
                candidate_b1[SUBSTITUTION]    = {1'b0, term + 4'd1};
            end else begin
                candidate_lane0[SUBSTITUTION] = k != 3'd0;
                candidate_lane1[SUBSTITUTION] = 1'b0;
                candidate_a0[SUBSTITUTION]    = entry_index(k, k - 3'd1);
                candidate_b0[SUBSTITUTION]    = {2'b00, k - 3'd1};
                candidate_a1[SUBSTITUTION]    = candidate_a0[SUBSTITUTION];
                candidate_b1[SUBSTITUTION]    = candidate_b0[SUBSTITUTION];
            end
            candidate_op[SUBSTITUTION].kind       = KIND_FORWARD;
            candidate_op[SUBSTITUTION].final_term = !terms_left;
        end
    end

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    // Final ops before partial sums, older rows before younger ones, and the
    // substitutions last.
    always_comb begin
        for (int n = 0; n < 4; n++) begin
            priority_order[n] = {1'b0, rows_retired[1:0] + 2'(n)};
        end
        priority_order[SUBSTITUTION] = 3'(SUBSTITUTION);

        grant_valid = 1'b0;
        grant_id    = 3'd0;
        for (int n = CONTEXTS - 1; n >= 0; n--) begin
            if (candidate_ready[priority_order[n]] && !candidate_final[priority_order[n]]) begin
                grant_valid = 1'b1;
                grant_id    = priority_order[n];
            end
        end
        for (int n = CONTEXTS - 1; n >= 0; n--) begin
            if (candidate_ready[priority_order[n]] && candidate_final[priority_order[n]]) begin
                grant_valid = 1'b1;
                grant_id    = priority_order[n];
            end
        end
    end

    assign issue = running && grant_valid;

    always_comb begin
        issue_lane0      = candidate_lane0[grant_id];
        issue_lane1      = candidate_lane1[grant_id];
        issue_b0_vector  = candidate_b0_vector[grant_id];
        issue_b1_vector  = candidate_b1_vector[grant_id];
        issue_a0         = candidate_a0[grant_id];
        issue_b0         = candidate_b0[grant_id];
        issue_a1         = candidate_a1[grant_id];
        issue_b1         = candidate_b1[grant_id];
        issue_base_kind  = candidate_base_kind[grant_id];
        issue_base_index = candidate_base_index[grant_id];
        issue_op         = candidate_op[grant_id];
    end

    // ------------------------------------------------------------------------
    // Chain state
    // ------------------------------------------------------------------------

    assign start_row      = running && rows_started < picks_seen && !row_active[rows_started[1:0]];
    assign enter_backward = substitution_phase == PHASE_FORWARD && pursuit_seen && substitution_step == pick_total;

    always_ff @(posedge clk) begin
        if (clear) begin
            rows_started       <= 4'd0;
            rows_retired       <= 4'd0;
            row_active         <= '0;
            context_open       <= '0;
            substitution_phase <= PHASE_IDLE;
            substitution_step  <= 4'd0;
            substitution_term  <= 4'd0;
            for (int c = 0; c < 4; c++) begin
                row_index[c] <= 3'd0;
                row_step[c]  <= 3'd0;
                row_term[c]  <= 4'd0;
            end
        end else begin
            if (running && substitution_phase == PHASE_IDLE) begin
                substitution_phase <= PHASE_FORWARD;
            end

            if (start_row) begin
                row_active[rows_started[1:0]] <= 1'b1;
                row_index[rows_started[1:0]]  <= rows_started[2:0];
                row_step[rows_started[1:0]]   <= 3'd0;
                row_term[rows_started[1:0]]   <= 4'd0;
                rows_started                  <= rows_started + 4'd1;
            end

            if (issue && grant_id != 3'(SUBSTITUTION)) begin
                if (!candidate_final[grant_id]) begin
                    row_term[grant_id[1:0]]   <= row_term[grant_id[1:0]] + 4'd2;
                    context_open[grant_id]    <= 1'b1;
                end else if (issue_op.kind == KIND_PIVOT) begin
                    row_active[grant_id[1:0]] <= 1'b0;
                    context_open[grant_id]    <= 1'b0;
                    rows_retired              <= rows_retired + 4'd1;
                end else begin
                    row_step[grant_id[1:0]]   <= row_step[grant_id[1:0]] + 3'd1;
                    row_term[grant_id[1:0]]   <= 4'd0;
                    context_open[grant_id]    <= 1'b0;
                end
            end

            if (issue && grant_id == 3'(SUBSTITUTION)) begin
                if (!candidate_final[SUBSTITUTION]) begin
                    substitution_term          <= substitution_term + 4'd2;
                    context_open[SUBSTITUTION] <= 1'b1;
                end else if (substitution_phase == PHASE_FORWARD) begin
                    substitution_step          <= substitution_step + 4'd1;
                    substitution_term          <= 4'd0;
                    context_open[SUBSTITUTION] <= 1'b0;
                end else if (substitution_step == 4'd0) begin
                    substitution_phase         <= PHASE_FINISHED;
                    context_open[SUBSTITUTION] <= 1'b0;
                end else begin
                    substitution_step          <= substitution_step - 4'd1;
                    substitution_term          <= substitution_step + 4'd1;
                    context_open[SUBSTITUTION] <= 1'b0;
                end
            end else if (enter_backward && pick_total != 4'd0) begin
                substitution_phase <= PHASE_BACKWARD;
                substitution_step  <= pick_total - 4'd1;
                substitution_term  <= pick_total + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fetch stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        fetch_op         <= issue_op;
        fetch_lane0      <= issue_lane0;
        fetch_lane1      <= issue_lane1;
        fetch_b0_vector  <= issue_b0_vector;
        fetch_b1_vector  <= issue_b1_vector;
        fetch_a0         <= issue_a0;
        fetch_b0         <= issue_b0;
        fetch_a1         <= issue_a1;
        fetch_b1         <= issue_b1;
        fetch_base_kind  <= issue_base_kind;
        fetch_base_index <= issue_base_index;
    end

    // ------------------------------------------------------------------------
    // Operand stage
    // ------------------------------------------------------------------------

    assign forward_a0 = result_valid && result_kind == KIND_ROW && result_target == fetch_a0;
    assign forward_b0 = result_valid && (fetch_b0_vector ? result_kind[1] && result_target[2:0] == fetch_b0[2:0] : result_kind == KIND_ROW && result_target == fetch_b0);

    always_ff @(posedge clk) begin
        if (clear) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        operand_op <= fetch_op;

        if (!fetch_lane0) begin
            operand_a[0] <= 36'd0;
        end else if (forward_a0) begin
            operand_a[0] <= result_value;
        end else begin
            operand_a[0] <= entry_table[fetch_a0];
        end

        if (!fetch_lane0) begin
            operand_b[0] <= 36'd0;
        end else if (forward_b0) begin
            operand_b[0] <= result_value;
        end else if (fetch_b0_vector) begin
            operand_b[0] <= vector_value[fetch_b0[2:0]];
        end else begin
            operand_b[0] <= entry_table[fetch_b0];
        end

        if (!fetch_lane1) begin
            operand_a[1] <= 36'd0;
            operand_b[1] <= 36'd0;
        end else begin
            operand_a[1] <= entry_table[fetch_a1];
            operand_b[1] <= fetch_b1_vector ? vector_value[fetch_b1[2:0]] : entry_table[fetch_b1];
        end

        case (fetch_base_kind)
            BASE_DIAGONAL: operand_base <= {18'd0, inverse_value[fetch_base_index[2:0]]};
            BASE_VECTOR:   operand_base <= vector_value[fetch_base_index[2:0]];
            default:       operand_base <= entry_table[fetch_base_index];
        endcase
        operand_base_vector <= fetch_base_kind == BASE_VECTOR;
    end

    // ------------------------------------------------------------------------
    // Product stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_op          <= operand_op;
        subtract_qq         <= operand_op.kind != KIND_FORWARD;
        subtract_iq         <= operand_op.kind == KIND_FORWARD || operand_op.kind == KIND_BACKWARD;
        subtract_qi         <= operand_op.kind != KIND_BACKWARD;
        product_base        <= operand_base;
        product_base_vector <= operand_base_vector;
        for (int lane = 0; lane < 2; lane++) begin
            product_ii_low[lane]  <= 27'($signed(operand_a[lane][17:0])  * $signed({1'b0, operand_b[lane][8:0]}));
            product_ii_high[lane] <= 27'($signed(operand_a[lane][17:0])  * $signed(operand_b[lane][17:9]));
            product_qq_low[lane]  <= 27'($signed(operand_a[lane][35:18]) * $signed({1'b0, operand_b[lane][26:18]}));
            product_qq_high[lane] <= 27'($signed(operand_a[lane][35:18]) * $signed(operand_b[lane][35:27]));
            product_iq_low[lane]  <= 27'($signed(operand_a[lane][17:0])  * $signed({1'b0, operand_b[lane][26:18]}));
            product_iq_high[lane] <= 27'($signed(operand_a[lane][17:0])  * $signed(operand_b[lane][35:27]));
            product_qi_low[lane]  <= 27'($signed(operand_a[lane][35:18]) * $signed({1'b0, operand_b[lane][8:0]}));
            product_qi_high[lane] <= 27'($signed(operand_a[lane][35:18]) * $signed(operand_b[lane][17:9]));
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate stage
    // ------------------------------------------------------------------------

    assign correction_re = SUM_WIDTH'(4) + (subtract_qq ? SUM_WIDTH'(4) : SUM_WIDTH'(0));
    assign correction_im = (subtract_iq ? SUM_WIDTH'(4) : SUM_WIDTH'(0)) + (subtract_qi ? SUM_WIDTH'(4) : SUM_WIDTH'(0));

    // Row and pivot steps use a * conj(b), forward steps a * b and backward
    // steps conj(a) * b, so only the signs of the cross products change. A
    // subtracted half product enters the sum inverted, and the ones that this
    // leaves out come back in one constant.
    always_comb begin
        if (product_op.open) begin
            start_re = context_table[product_op.context_id][SUM_WIDTH-1:0];
            start_im = context_table[product_op.context_id][2*SUM_WIDTH-1:SUM_WIDTH];
        end else if (product_base_vector) begin
            start_re = {{6{product_base[17]}}, product_base[17:0], 16'd0};
            start_im = {{6{product_base[35]}}, product_base[35:18], 16'd0};
        end else begin
            start_re = {{4{product_base[17]}}, product_base[17:0], 18'd0};
            start_im = {{4{product_base[35]}}, product_base[35:18], 18'd0};
        end

        total_re = start_re + correction_re;
        total_im = start_im + correction_im;
        for (int lane = 0; lane < 2; lane++) begin
            total_re = total_re + ~widen_high(product_ii_high[lane]) + ~widen_low(product_ii_low[lane]);
            total_re = total_re + (widen_high(product_qq_high[lane]) ^ {SUM_WIDTH{subtract_qq}}) + (widen_low(product_qq_low[lane]) ^ {SUM_WIDTH{subtract_qq}});
            total_im = total_im + (widen_high(product_iq_high[lane]) ^ {SUM_WIDTH{subtract_iq}}) + (widen_low(product_iq_low[lane]) ^ {SUM_WIDTH{subtract_iq}});
            total_im = total_im + (widen_high(product_qi_high[lane]) ^ {SUM_WIDTH{subtract_qi}}) + (widen_low(product_qi_low[lane]) ^ {SUM_WIDTH{subtract_qi}});
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= product_valid && product_op.final_term;
        end
    end

    always_ff @(posedge clk) begin
        sum_kind   <= product_op.kind;
        sum_target <= product_op.target;
        sum_scale  <= product_op.scale;
        sum_re     <= total_re;
        sum_im     <= total_im;
    end

    // ------------------------------------------------------------------------
    // Round stage
    // ------------------------------------------------------------------------

    // rnd(v, 16) as truncation plus a round-up bit, which a negative tie
    // does not get
    assign rounded_re = {sum_re[SUM_WIDTH-1], sum_re[SUM_WIDTH-1:16]} + 25'(sum_re[15] && (!sum_re[SUM_WIDTH-1] || sum_re[14:0] != 15'd0));
    assign rounded_im = {sum_im[SUM_WIDTH-1], sum_im[SUM_WIDTH-1:16]} + 25'(sum_im[15] && (!sum_im[SUM_WIDTH-1] || sum_im[14:0] != 15'd0));

    always_comb begin
        if (rounded_re < 25'sd0) begin
            pivot_candidate = 18'd0;
        end else if (rounded_re > 25'sd262143) begin
            pivot_candidate = 18'd262143;
        end else begin
            pivot_candidate = rounded_re[17:0];
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= sum_valid && sum_kind != KIND_PIVOT;
        end
    end

    always_ff @(posedge clk) begin
        scale_kind    <= sum_kind;
        scale_target  <= sum_target;
        scale_i       <= saturate18(rounded_re);
        scale_q       <= saturate18(rounded_im);
        scale_inverse <= inverse_value[sum_scale];
    end

    // ------------------------------------------------------------------------
    // Scale stages
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= scale_valid;
        end
    end

    always_ff @(posedge clk) begin
        result_kind       <= scale_kind;
        result_target     <= scale_target;
        result_i_low      <= 27'($signed(scale_i) * $signed({1'b0, scale_inverse[8:0]}));
        result_i_high     <= 27'($signed(scale_i) * $signed({1'b0, scale_inverse[17:9]}));
        result_q_low      <= 27'($signed(scale_q) * $signed({1'b0, scale_inverse[8:0]}));
        result_q_high     <= 27'($signed(scale_q) * $signed({1'b0, scale_inverse[17:9]}));
        result_i_negative <= scale_i[17];
        result_q_negative <= scale_q[17];
    end

    // rnd(s * inv, 15), the sign of the product being that of s
    assign result_i_sum = {result_i_high[26], result_i_high, 9'd0} + 37'($signed(result_i_low)) + 37'(16384) - 37'(result_i_negative);
    assign result_q_sum = {result_q_high[26], result_q_high, 9'd0} + 37'($signed(result_q_low)) + 37'(16384) - 37'(result_q_negative);
    assign result_i     = saturate18(25'(result_i_sum >>> 15));
    assign result_q     = saturate18(25'(result_q_sum >>> 15));
    assign result_value = {result_q, result_i};

    // ------------------------------------------------------------------------
    // Final amplitude and result write
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            amplitude_valid <= 1'b0;
        end else begin
            amplitude_valid <= result_valid && result_kind == KIND_BACKWARD;
        end
    end

    always_ff @(posedge clk) begin
        amplitude_index      <= result_target[2:0];
        amplitude_correction <= result_value;
    end

    assign amplitude_i_sum = $signed(pick_value[amplitude_index][17:0]) + $signed(amplitude_correction[17:0]);
    assign amplitude_q_sum = $signed(pick_value[amplitude_index][35:18]) + $signed(amplitude_correction[35:18]);
    assign amplitude_word  = {pick_value[amplitude_index][43:36], saturate18(25'(amplitude_q_sum)), saturate18(25'(amplitude_i_sum))};

    always_ff @(posedge clk) begin
        if (clear) begin
            write_valid <= 1'b0;
            write_last  <= 1'b0;
        end else begin
            write_valid <= amplitude_valid;
            write_last  <= amplitude_valid && amplitude_index == 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= {2'b00, area, amplitude_index};
        write_data    <= {20'd0, amplitude_word};
    end

    // ------------------------------------------------------------------------
    // Pivot and inverse root
    // ------------------------------------------------------------------------

    assign pivot_request = pivot_state == PIVOT_HOLD && !rsqrt_request;

    always_ff @(posedge clk) begin
        if (clear) begin
            pivot_state <= PIVOT_IDLE;
            pivot_age   <= 3'd0;
        end else begin
            case (pivot_state)
                PIVOT_IDLE: begin
                    if (issue && issue_op.final_term && issue_op.kind == KIND_PIVOT) begin
                        pivot_state <= PIVOT_PIPE;
                    end
                end
                PIVOT_PIPE: begin
                    if (sum_valid && sum_kind == KIND_PIVOT) begin
                        pivot_state <= PIVOT_HOLD;
                    end
                end
                PIVOT_HOLD: begin
                    if (pivot_request) begin
                        pivot_state <= PIVOT_WAIT;
                        pivot_age   <= 3'd1;
                    end
                end
                default: begin
                    pivot_age <= pivot_age + 3'd1;
                    if (pivot_age == 3'd6) begin
                        pivot_state <= PIVOT_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (issue && issue_op.final_term && issue_op.kind == KIND_PIVOT) begin
            pivot_row <= issue_op.target[2:0];
        end
        if (sum_valid && sum_kind == KIND_PIVOT) begin
            pivot_value <= pivot_candidate;
            pivot_low   <= pivot_candidate < PIVOT_FLOOR;
        end
    end

    assign root_request = rsqrt_request || pivot_request;
    assign root_tag     = !rsqrt_request;
    assign root_value   = rsqrt_request ? rsqrt_value : {14'd0, pivot_value};

    cfr_rsqrt u_rsqrt (
        .clk         (clk),
        .reset_n     (reset_n),
        .request     (root_request),
        .request_tag (root_tag),
        .value       (root_value),
        .valid       (root_valid),
        .valid_tag   (root_valid_tag),
        .mantissa    (root_mantissa),
        .shift       (root_shift)
    );

    assign rsqrt_valid    = root_valid && !root_valid_tag;
    assign rsqrt_mantissa = root_mantissa;
    assign rsqrt_shift    = root_shift;

    // inv = rnd(y * 2^(e/2), 8). An excluded pick gets zero and keeps the L
    // entries of its row, because a zero inverse root removes every later use
    // of them from the results.
    assign inverse_scaled       = ({9'd0, root_mantissa} << root_shift[4:1]) + 26'd128;
    assign inverse_result       = pivot_low ? 18'd0 : 18'(inverse_scaled >> 8);
    assign inverse_write_enable = pivot_state == PIVOT_WAIT && pivot_age == 3'd6;

    // ------------------------------------------------------------------------
    // Active-set RAM
    // ------------------------------------------------------------------------

    // Words 0 to 15 hold the two result areas. The Cholesky scratch stays in
    // the register banks above, because the chains read four operands a
    // cycle, so words 16 to 63 are left unused. Only bits 43:0 of a result
    // word are defined.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] result_word;
    /* verilator lint_on UNUSEDSIGNAL */

    cfr_active_ram u_active_ram (
        .clk           (clk),
        .read_enable   (result_read_enable),
        .read_address  ({2'b00, result_read_address}),
        .read_data     (result_word),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    ({64{1'b1}})
    );

    assign result_read_data = result_word[43:0];

endmodule
