// ============================================================================
// cfr_solver.sv - least-squares re-fit, factors in the active-set RAM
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

    localparam int ENTRIES     = 28;
    localparam int QUEUE_DEPTH = 6;
    localparam int PUSHES      = LANES + 1;
    localparam int SUM_WIDTH   = 40;

    localparam logic [5:0] ENTRY_WORDS    = 6'd16;
    localparam logic [5:0] RESIDUAL_WORDS = 6'd44;

    localparam logic [1:0] KIND_ROW      = 2'd0;
    localparam logic [1:0] KIND_PIVOT    = 2'd1;
    localparam logic [1:0] KIND_FORWARD  = 2'd2;
    localparam logic [1:0] KIND_BACKWARD = 2'd3;

    localparam logic [1:0] SOURCE_ZERO = 2'd0;
    localparam logic [1:0] SOURCE_RAM  = 2'd1;
    localparam logic [1:0] SOURCE_BANK = 2'd2;
    localparam logic [1:0] SOURCE_DIAG = 2'd3;

    localparam logic [2:0] PHASE_IDLE     = 3'd0;
    localparam logic [2:0] PHASE_ROWS     = 3'd1;
    localparam logic [2:0] PHASE_FORWARD  = 3'd2;
    localparam logic [2:0] PHASE_BACKWARD = 3'd3;
    localparam logic [2:0] PHASE_PICK     = 3'd4;
    localparam logic [2:0] PHASE_FINISHED = 3'd5;

    localparam logic [1:0] PIVOT_IDLE = 2'd0;
    localparam logic [1:0] PIVOT_PIPE = 2'd1;
    localparam logic [1:0] PIVOT_HOLD = 2'd2;
    localparam logic [1:0] PIVOT_WAIT = 2'd3;

    localparam logic [17:0] PIVOT_FLOOR = 18'd4096;

    typedef struct packed {
        logic       final_term;
        logic       open;
        logic [1:0] kind;
        logic [2:0] row;
        logic [2:0] column;
        logic [2:0] scale;
        logic [1:0] a_source;
        logic [1:0] b_source;
        logic [1:0] base_source;
        logic       base_vector;
        logic [2:0] bank_index;
    } op_t;

    typedef struct packed {
        logic [5:0]  address;
        logic [43:0] data;
    } queue_entry_t;

    // Packed lower-triangle index of L[row][column], row > column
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

    logic       pursuit_seen;
    logic [3:0] pick_total;

    logic [ENTRIES-1:0] gram_present;
    logic [ENTRIES-1:0] entry_valid;
    logic [7:0]         diagonal_present;
    logic [7:0]         residual_present;
    logic [7:0]         pick_present;
    logic [7:0]         inverse_valid;
    logic [7:0]         inverse_soon;
    logic [7:0]         excluded_mask;

    logic [31:0] gram_present_table;
    logic [31:0] entry_valid_table;

    // lane capture
    logic        gram_lower    [LANES];
    logic        gram_diagonal [LANES];
    logic [15:0] gram_conj     [LANES];
    logic [35:0] gram_data     [LANES];
    logic        residual_any;
    logic [2:0]  residual_slot;
    logic [35:0] residual_data;

    // write queue
    logic         [PUSHES-1:0]  push_valid;
    queue_entry_t               push_entry [PUSHES];
    queue_entry_t               queue_value [QUEUE_DEPTH];
    queue_entry_t               queue_next  [QUEUE_DEPTH];
    logic         [QUEUE_DEPTH-1:0] queue_write;
    logic         [QUEUE_DEPTH-1:0] queue_clock;
    logic [2:0]   queue_head;
    logic [2:0]   queue_tail;
    logic [2:0]   queue_count;
    logic [2:0]   push_count;
    logic         queue_pop;
    queue_entry_t queue_front;

    // banks
    logic [35:0] bank_value [8];
    logic [7:0]  bank_write;
    logic [7:0]  bank_clock;

    logic [17:0] inverse_value [8];
    logic [17:0] inverse_next  [8];
    logic [7:0]  inverse_write;
    logic [7:0]  inverse_clock;

    logic [2*SUM_WIDTH-1:0] context_sum;
    logic                   context_write;
    logic                   context_clock;

    // sequencer
    logic [2:0] phase;
    logic [3:0] step_row;
    logic [2:0] step_column;
    logic [3:0] step_term;
    logic [2:0] final_age;

    op_t        op;
    logic       op_valid;
    logic       op_ready;
    logic       op_reads_ram;
    logic [5:0] op_address;
    logic       op_dependent;
    logic       op_pick_read;
    logic       op_flag;
    logic [3:0] op_terms;
    logic       issue;
    logic       issue_arithmetic;
    logic       solver_read_enable;
    logic       enter_forward;

    // fetch stage
    logic        fetch_valid;
    logic        fetch_pick;
    logic [2:0]  fetch_pick_index;
    op_t         fetch_op;
    logic        bypass;
    logic [35:0] bank_operand;
    logic [35:0] ram_operand;
    logic [63:0] ram_word;

    // operand stage
    logic        operand_valid;
    op_t         operand_op;
    logic [35:0] operand_a;
    logic [35:0] operand_b;
    logic [35:0] operand_base;

    // product stage, halves of each real product split at bit 9 of b
    logic        product_valid;
    op_t         product_op;
    logic [26:0] product_ii_low;
    logic [26:0] product_ii_high;
    logic [26:0] product_qq_low;
    logic [26:0] product_qq_high;
    logic [26:0] product_iq_low;
    logic [26:0] product_iq_high;
    logic [26:0] product_qi_low;
    logic [26:0] product_qi_high;
    logic [35:0] product_base;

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
    logic [2:0]           sum_row;
    logic [2:0]           sum_column;
    logic [2:0]           sum_scale;
    logic [SUM_WIDTH-1:0] sum_re;
    logic [SUM_WIDTH-1:0] sum_im;

    logic signed [24:0] rounded_re;
    logic signed [24:0] rounded_im;
    logic [17:0]        pivot_candidate;

    // scale stage
    logic        scale_valid;
    logic [1:0]  scale_kind;
    logic [2:0]  scale_row;
    logic [2:0]  scale_column;
    logic [17:0] scale_i;
    logic [17:0] scale_q;
    logic [17:0] scale_inverse;

    // result stage
    logic        result_valid;
    logic [1:0]  result_kind;
    logic [2:0]  result_row;
    logic [2:0]  result_column;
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
    logic [2:0]         result_slot;

    // amplitude and write stages
    logic               amplitude_valid;
    logic [2:0]         amplitude_index;
    logic [35:0]        amplitude_correction;
    logic [43:0]        pick_word;
    logic [2:0]         pick_word_index;
    logic signed [18:0] amplitude_i_sum;
    logic signed [18:0] amplitude_q_sum;
    logic [43:0]        amplitude_word;

    logic        write_valid;
    logic        write_entry;
    logic        write_last;
    logic [5:0]  write_address;
    logic [43:0] write_data;

    logic        ram_write_enable;
    logic [5:0]  ram_write_address;
    logic [63:0] ram_write_data;
    logic        ram_read_enable;
    logic [5:0]  ram_read_address;

    // pivot and inverse square root
    logic [1:0]  pivot_state;
    logic [2:0]  pivot_row;
    logic [17:0] pivot_value;
    logic        pivot_low;
    logic [2:0]  pivot_age;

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
            pursuit_seen <= 1'b0;
            pick_total   <= 4'd0;
        end else if (running && pursuit_done) begin
            pursuit_seen <= 1'b1;
            pick_total   <= pick_count;
        end
    end

    // ------------------------------------------------------------------------
    // Lane capture
    // ------------------------------------------------------------------------

    // The conjugate of a kernel entry saturates, so -32768 becomes 32767.
    always_comb begin
        residual_any  = 1'b0;
        residual_slot = residual_index[2:0];
        residual_data = {residual_q[17:0], residual_i[17:0]};
        for (int lane = 0; lane < LANES; lane++) begin
            gram_lower[lane]    = running && gram_valid[lane] && gram_column[3*lane +: 3] < gram_row[3*lane +: 3];
            gram_diagonal[lane] = running && gram_valid[lane] && gram_column[3*lane +: 3] == gram_row[3*lane +: 3];
            gram_conj[lane]     = gram_q[16*lane +: 16] == 16'h8000 ? 16'h7fff : -gram_q[16*lane +: 16];
            gram_data[lane]     = {{2{gram_conj[lane][15]}}, gram_conj[lane], {2{gram_i[16*lane+15]}}, gram_i[16*lane +: 16]};
            if (running && residual_valid[lane]) begin
                residual_any  = 1'b1;
                residual_slot = residual_index[3*lane +: 3];
                residual_data = {residual_q[18*lane +: 18], residual_i[18*lane +: 18]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write queue
    // ------------------------------------------------------------------------

    // Gram entries, residuals and the picks' words wait here for the RAM's
    // write port, which the solver's own results take first. Residuals and
    // picks never arrive in a cycle with a Gram entry, but each has its own
    // push port all the same.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            push_valid[lane]         = gram_lower[lane];
            push_entry[lane].address = ENTRY_WORDS + {1'b0, entry_index(gram_row[3*lane +: 3], gram_column[3*lane +: 3])};
            push_entry[lane].data    = {8'd0, gram_data[lane]};
        end
        push_valid[LANES] = residual_any || (running && pick_valid);
        if (running && pick_valid) begin
            push_entry[LANES].address = {2'b00, area, pick_index};
            push_entry[LANES].data    = {pick_position, pick_amplitude_q, pick_amplitude_i};
        end else begin
            push_entry[LANES].address = RESIDUAL_WORDS + {3'd0, residual_slot};
            push_entry[LANES].data    = {8'd0, residual_data};
        end
    end

    assign queue_pop   = queue_count != 3'd0 && !write_valid;
    assign queue_front = queue_value[queue_head];

    always_comb begin
        logic [3:0] slot;
        slot       = 4'd0;
        push_count = 3'd0;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
            queue_write[e] = 1'b0;
            queue_next[e]  = push_entry[0];
        end
        for (int n = 0; n < PUSHES; n++) begin
            if (push_valid[n]) begin
                slot = {1'b0, queue_tail} + {1'b0, push_count};
                if (slot >= 4'(QUEUE_DEPTH)) begin
                    slot = slot - 4'(QUEUE_DEPTH);
                end
                queue_write[slot[2:0]] = 1'b1;
                queue_next[slot[2:0]]  = push_entry[n];
                push_count        = push_count + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [3:0] tail;
        logic [3:0] head;
        if (clear) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 3'd0;
        end else begin
            tail = {1'b0, queue_tail} + {1'b0, push_count};
            if (tail >= 4'(QUEUE_DEPTH)) begin
                tail = tail - 4'(QUEUE_DEPTH);
            end
            head = {1'b0, queue_head} + 4'(queue_pop);
            if (head >= 4'(QUEUE_DEPTH)) begin
                head = head - 4'(QUEUE_DEPTH);
            end
            queue_tail  <= tail[2:0];
            queue_head  <= head[2:0];
            queue_count <= queue_count + push_count - 3'(queue_pop);
        end
    end

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
        cfr_clock_gate u_gate (
            .clk       (clk),
            .enable    (queue_write[e]),
            .scan_en   (scan_en),
            .gated_clk (queue_clock[e])
        );

        queue_entry_t stored;

        always_ff @(posedge queue_clock[e]) begin
            stored <= queue_next[e];
        end

        assign queue_value[e] = stored;
    end

    // ------------------------------------------------------------------------
    // Flags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            gram_present     <= '0;
            entry_valid      <= '0;
            diagonal_present <= '0;
            residual_present <= '0;
            pick_present     <= '0;
            inverse_valid    <= '0;
            excluded_mask    <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (gram_diagonal[lane]) begin
                    diagonal_present[gram_row[3*lane +: 3]] <= 1'b1;
                end
            end
            if (queue_pop) begin
                if (queue_front.address >= ENTRY_WORDS && queue_front.address < RESIDUAL_WORDS) begin
                    gram_present[5'(queue_front.address - ENTRY_WORDS)] <= 1'b1;
                end
                if (queue_front.address >= RESIDUAL_WORDS) begin
                    residual_present[queue_front.address[2:0] - RESIDUAL_WORDS[2:0]] <= 1'b1;
                end
                if (queue_front.address < ENTRY_WORDS) begin
                    pick_present[queue_front.address[2:0]] <= 1'b1;
                end
            end
            if (write_valid && write_entry) begin
                entry_valid[5'(write_address - ENTRY_WORDS)] <= 1'b1;
            end
            if (inverse_write_enable) begin
                inverse_valid[pivot_row] <= 1'b1;
                excluded_mask[pivot_row] <= pivot_low;
            end
        end
    end

    assign gram_present_table = {{(32-ENTRIES){1'b0}}, gram_present};
    assign entry_valid_table  = {{(32-ENTRIES){1'b0}}, entry_valid};

    // An inverse root is usable by an op issued now once the pivot request is
    // three cycles old, because the op reads it four stages later.
    always_comb begin
        inverse_soon = inverse_valid;
        if (pivot_state == PIVOT_WAIT && pivot_age >= 3'd3) begin
            inverse_soon[pivot_row] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // V: the current row of L, then y, then d, each in place
    assign result_slot = result_kind == KIND_ROW ? result_column : result_row;

    for (genvar k = 0; k < 8; k++) begin : g_bank
        assign bank_write[k] = result_valid && result_kind != KIND_PIVOT && result_slot == 3'(k);

        cfr_clock_gate u_gate (
            .clk       (clk),
            .enable    (bank_write[k]),
            .scan_en   (scan_en),
            .gated_clk (bank_clock[k])
        );

        logic [35:0] stored;

        always_ff @(posedge bank_clock[k]) begin
            stored <= result_value;
        end

        assign bank_value[k] = stored;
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

    // partial sum of the step in the accumulate stage
    assign context_write = product_valid && !product_op.final_term;

    cfr_clock_gate u_context_gate (
        .clk       (clk),
        .enable    (context_write),
        .scan_en   (scan_en),
        .gated_clk (context_clock)
    );

    always_ff @(posedge context_clock) begin
        context_sum <= {total_im, total_re};
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // One op a cycle in program order: the rows as the picks arrive, then the
    // forward and backward steps. A step is its base op and one op per term,
    // and only its last term needs the step before it. After each backward
    // step one op reads the pick's word for the amplitude stage.
    always_comb begin
        logic [2:0] k;
        logic [2:0] j;
        logic [2:0] i;
        logic       base_op;

        k       = step_row[2:0];
        j       = step_column;
        base_op = step_term == 4'd0;

        op                = '0;
        op.row            = k;
        op.column         = j;
        op.open           = !base_op;
        op_valid          = 1'b0;
        op_reads_ram      = 1'b0;
        op_address        = '0;
        op_dependent      = 1'b0;
        op_pick_read      = 1'b0;
        op_flag           = 1'b1;
        op_terms          = 4'd0;
        i                 = 3'd0;

        case (phase)
            PHASE_ROWS: begin
                op_valid = !step_row[3];
                if (j == k) begin
                    // pivot k
                    op_terms      = {1'b0, k};
                    i             = 3'(step_term - 4'd1);
                    op.kind       = KIND_PIVOT;
                    op.scale      = k;
                    op.bank_index = base_op ? k : i;
                    if (base_op) begin
                        op.base_source = SOURCE_DIAG;
                        op_flag        = diagonal_present[k];
                    end else begin
                        op.a_source  = SOURCE_BANK;
                        op.b_source  = SOURCE_BANK;
                        op_dependent = step_term == op_terms;
                    end
                end else begin
                    // L[k][j]
                    op_terms      = {1'b0, j};
                    i             = 3'(step_term - 4'd1);
                    op.kind       = KIND_ROW;
                    op.scale      = j;
                    op.bank_index = i;
                    op_reads_ram  = 1'b1;
                    if (base_op) begin
                        op.base_source = SOURCE_RAM;
                        op_address     = ENTRY_WORDS + {1'b0, entry_index(k, j)};
                        op_flag        = gram_present_table[entry_index(k, j)];
                    end else begin
                        op.a_source  = SOURCE_BANK;
                        op.b_source  = SOURCE_RAM;
                        op_address   = ENTRY_WORDS + {1'b0, entry_index(j, i)};
                        op_flag      = entry_valid_table[entry_index(j, i)];
                        op_dependent = step_term == op_terms;
                    end
                end
            end
            PHASE_FORWARD: begin
                op_valid      = 1'b1;
                op_terms      = {1'b0, k};
                i             = 3'(step_term - 4'd1);
                op.kind       = KIND_FORWARD;
                op.scale      = k;
                op.bank_index = i;
                op_reads_ram  = 1'b1;
                if (base_op) begin
                    op.base_source = SOURCE_RAM;
                    op.base_vector = 1'b1;
                    op_address     = RESIDUAL_WORDS + {3'd0, k};
                    op_flag        = residual_present[k];
                end else begin
                    op.a_source  = SOURCE_RAM;
                    op.b_source  = SOURCE_BANK;
                    op_address   = ENTRY_WORDS + {1'b0, entry_index(k, i)};
                    op_flag      = entry_valid_table[entry_index(k, i)];
                    op_dependent = step_term == op_terms;
                end
            end
            PHASE_BACKWARD: begin
                op_valid      = 1'b1;
                op_terms      = pick_total - {1'b0, k} - 4'd1;
                i             = 3'(pick_total - step_term);
                op.kind       = KIND_BACKWARD;
                op.scale      = k;
                op.bank_index = base_op ? k : i;
                if (base_op) begin
                    op.base_source = SOURCE_BANK;
                    op.base_vector = 1'b1;
                    op_dependent   = {1'b0, k} == pick_total - 4'd1;
                end else begin
                    op.a_source  = SOURCE_RAM;
                    op.b_source  = SOURCE_BANK;
                    op_reads_ram = 1'b1;
                    op_address   = ENTRY_WORDS + {1'b0, entry_index(i, k)};
                    op_flag      = entry_valid_table[entry_index(i, k)];
                    op_dependent = step_term == op_terms;
                end
            end
            PHASE_PICK: begin
                op_valid     = 1'b1;
                op_pick_read = 1'b1;
                op_reads_ram = 1'b1;
                op_address   = {2'b00, area, k};
                op_flag      = pick_present[k];
            end
            default: begin
                op_valid = 1'b0;
            end
        endcase

        op.final_term = !op_pick_read && step_term == op_terms;

        op_ready = op_valid && op_flag && (!op_dependent || final_age >= 3'd5);
        if (op.final_term && op.kind == KIND_PIVOT) begin
            op_ready = op_ready && pivot_state == PIVOT_IDLE;
        end else if (op.final_term) begin
            op_ready = op_ready && inverse_soon[op.scale];
        end
    end

    // The pulse adder reads its results in cycles 8 to 15 of a slot, long
    // before the solver's first read, and keeps the port if both ever meet.
    assign issue              = running && op_ready && !(op_reads_ram && result_read_enable);
    assign issue_arithmetic   = issue && !op_pick_read;
    assign solver_read_enable = issue && op_reads_ram;
    assign enter_forward      = phase == PHASE_ROWS && pursuit_seen && step_row == pick_total && pick_total != 4'd0;

    always_ff @(posedge clk) begin
        if (clear) begin
            phase       <= PHASE_IDLE;
            step_row    <= 4'd0;
            step_column <= 3'd0;
            step_term   <= 4'd0;
            final_age   <= 3'd7;
        end else begin
            if (issue && op.final_term) begin
                final_age <= 3'd1;
            end else if (final_age != 3'd7) begin
                final_age <= final_age + 3'd1;
            end

            if (running && phase == PHASE_IDLE) begin
                phase <= PHASE_ROWS;
            end

            if (enter_forward) begin
                phase       <= PHASE_FORWARD;
                step_row    <= 4'd0;
                step_column <= 3'd0;
                step_term   <= 4'd0;
            end else if (issue) begin
                case (phase)
                    PHASE_ROWS: begin
                        if (!op.final_term) begin
                            step_term <= step_term + 4'd1;
                        end else if (step_column == step_row[2:0]) begin
                            step_row    <= step_row + 4'd1;
                            step_column <= 3'd0;
                            step_term   <= 4'd0;
                        end else begin
                            step_column <= step_column + 3'd1;
                            step_term   <= 4'd0;
                        end
                    end
                    PHASE_FORWARD: begin
                        if (!op.final_term) begin
                            step_term <= step_term + 4'd1;
                        end else if (step_row + 4'd1 == pick_total) begin
                            phase     <= PHASE_BACKWARD;
                            step_term <= 4'd0;
                        end else begin
                            step_row  <= step_row + 4'd1;
                            step_term <= 4'd0;
                        end
                    end
                    PHASE_BACKWARD: begin
                        if (!op.final_term) begin
                            step_term <= step_term + 4'd1;
                        end else begin
                            phase <= PHASE_PICK;
                        end
                    end
                    PHASE_PICK: begin
                        step_term <= 4'd0;
                        if (step_row == 4'd0) begin
                            phase <= PHASE_FINISHED;
                        end else begin
                            phase    <= PHASE_BACKWARD;
                            step_row <= step_row - 4'd1;
                        end
                    end
                    default: begin
                        phase <= phase;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fetch stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            fetch_valid <= 1'b0;
            fetch_pick  <= 1'b0;
        end else begin
            fetch_valid <= issue_arithmetic;
            fetch_pick  <= issue && op_pick_read;
        end
    end

    always_ff @(posedge clk) begin
        fetch_op         <= op;
        fetch_pick_index <= step_row[2:0];
    end

    // The newest result reaches the operand stage straight from the result
    // stage, a cycle before the bank holds it.
    assign bypass       = result_valid && result_kind != KIND_PIVOT && result_slot == fetch_op.bank_index;
    assign bank_operand = bypass ? result_value : bank_value[fetch_op.bank_index];
    assign ram_operand  = ram_word[35:0];

    // ------------------------------------------------------------------------
    // Operand stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        operand_op <= fetch_op;

        case (fetch_op.a_source)
            SOURCE_RAM:  operand_a <= ram_operand;
            SOURCE_BANK: operand_a <= bank_operand;
            default:     operand_a <= 36'd0;
        endcase

        case (fetch_op.b_source)
            SOURCE_RAM:  operand_b <= ram_operand;
            SOURCE_BANK: operand_b <= bank_operand;
            default:     operand_b <= 36'd0;
        endcase

        case (fetch_op.base_source)
            SOURCE_RAM:  operand_base <= ram_operand;
            SOURCE_BANK: operand_base <= bank_operand;
            SOURCE_DIAG: operand_base <= {18'd0, inverse_value[fetch_op.bank_index]};
            default:     operand_base <= 36'd0;
        endcase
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
        product_op      <= operand_op;
        subtract_qq     <= operand_op.kind != KIND_FORWARD;
        subtract_iq     <= operand_op.kind == KIND_FORWARD || operand_op.kind == KIND_BACKWARD;
        subtract_qi     <= operand_op.kind != KIND_BACKWARD;
        product_base    <= operand_base;
        product_ii_low  <= 27'($signed(operand_a[17:0])  * $signed({1'b0, operand_b[8:0]}));
        product_ii_high <= 27'($signed(operand_a[17:0])  * $signed(operand_b[17:9]));
        product_qq_low  <= 27'($signed(operand_a[35:18]) * $signed({1'b0, operand_b[26:18]}));
        product_qq_high <= 27'($signed(operand_a[35:18]) * $signed(operand_b[35:27]));
        product_iq_low  <= 27'($signed(operand_a[17:0])  * $signed({1'b0, operand_b[26:18]}));
        product_iq_high <= 27'($signed(operand_a[17:0])  * $signed(operand_b[35:27]));
        product_qi_low  <= 27'($signed(operand_a[35:18]) * $signed({1'b0, operand_b[8:0]}));
        product_qi_high <= 27'($signed(operand_a[35:18]) * $signed(operand_b[17:9]));
    end

    // ------------------------------------------------------------------------
    // Accumulate stage
    // ------------------------------------------------------------------------

    assign correction_re = SUM_WIDTH'(2) + (subtract_qq ? SUM_WIDTH'(2) : SUM_WIDTH'(0));
    assign correction_im = (subtract_iq ? SUM_WIDTH'(2) : SUM_WIDTH'(0)) + (subtract_qi ? SUM_WIDTH'(2) : SUM_WIDTH'(0));

    // Row and pivot steps use a * conj(b), forward steps a * b and backward
    // steps conj(a) * b, so only the signs of the cross products change. A
    // subtracted half product enters the sum inverted, and the ones that this
    // leaves out come back in one constant.
    always_comb begin
        if (product_op.open) begin
            start_re = context_sum[SUM_WIDTH-1:0];
            start_im = context_sum[2*SUM_WIDTH-1:SUM_WIDTH];
        end else if (product_op.base_vector) begin
            start_re = {{6{product_base[17]}}, product_base[17:0], 16'd0};
            start_im = {{6{product_base[35]}}, product_base[35:18], 16'd0};
        end else begin
            start_re = {{4{product_base[17]}}, product_base[17:0], 18'd0};
            start_im = {{4{product_base[35]}}, product_base[35:18], 18'd0};
        end

        total_re = start_re + correction_re;
        total_im = start_im + correction_im;
        total_re = total_re + ~widen_high(product_ii_high) + ~widen_low(product_ii_low);
        total_re = total_re + (widen_high(product_qq_high) ^ {SUM_WIDTH{subtract_qq}}) + (widen_low(product_qq_low) ^ {SUM_WIDTH{subtract_qq}});
        total_im = total_im + (widen_high(product_iq_high) ^ {SUM_WIDTH{subtract_iq}}) + (widen_low(product_iq_low) ^ {SUM_WIDTH{subtract_iq}});
        total_im = total_im + (widen_high(product_qi_high) ^ {SUM_WIDTH{subtract_qi}}) + (widen_low(product_qi_low) ^ {SUM_WIDTH{subtract_qi}});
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
        sum_row    <= product_op.row;
        sum_column <= product_op.column;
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
        scale_row     <= sum_row;
        scale_column  <= sum_column;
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
        result_row        <= scale_row;
        result_column     <= scale_column;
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
    // Final amplitude and writes
    // ------------------------------------------------------------------------

    // The pick's word is read in the cycle after the last term of its
    // backward step and is held until that step's amplitude stage.
    always_ff @(posedge clk) begin
        if (fetch_pick) begin
            pick_word       <= ram_word[43:0];
            pick_word_index <= fetch_pick_index;
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            amplitude_valid <= 1'b0;
        end else begin
            amplitude_valid <= result_valid && result_kind == KIND_BACKWARD;
        end
    end

    always_ff @(posedge clk) begin
        amplitude_index      <= result_row;
        amplitude_correction <= result_value;
    end

    assign amplitude_i_sum = $signed(pick_word[17:0]) + $signed(amplitude_correction[17:0]);
    assign amplitude_q_sum = $signed(pick_word[35:18]) + $signed(amplitude_correction[35:18]);
    assign amplitude_word  = {pick_word[43:36], saturate18(25'(amplitude_q_sum)), saturate18(25'(amplitude_i_sum))};

    // rows of L one cycle after their result, amplitudes one cycle later
    always_ff @(posedge clk) begin
        if (clear) begin
            write_valid <= 1'b0;
            write_entry <= 1'b0;
            write_last  <= 1'b0;
        end else begin
            write_valid <= amplitude_valid || (result_valid && result_kind == KIND_ROW);
            write_entry <= !amplitude_valid && result_valid && result_kind == KIND_ROW;
            write_last  <= amplitude_valid && amplitude_index == 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (amplitude_valid) begin
            write_address <= {2'b00, area, amplitude_index};
            write_data    <= amplitude_word;
        end else begin
            write_address <= ENTRY_WORDS + {1'b0, entry_index(result_row, result_column)};
            write_data    <= {8'd0, result_value};
        end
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
                    if (issue && op.final_term && op.kind == KIND_PIVOT) begin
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
        if (issue && op.final_term && op.kind == KIND_PIVOT) begin
            pivot_row <= op.row;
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

    // The solver's own writes take the port, and the queue waits.
    assign ram_write_enable  = write_valid || queue_pop;
    assign ram_write_address = write_valid ? write_address : queue_front.address;
    assign ram_write_data    = {20'd0, write_valid ? write_data : queue_front.data};

    assign ram_read_enable  = result_read_enable || solver_read_enable;
    assign ram_read_address = result_read_enable ? {2'b00, result_read_address} : op_address;

    cfr_active_ram u_active_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (ram_word),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .write_mask    ({64{1'b1}})
    );

    assign result_read_data = ram_word[43:0];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset_n_q) begin
            single_read: assert (!(result_read_enable && running && op_ready && op_reads_ram));
            // Occupancy after this cycle: the entry that leaves is read in the cycle in
            // which its slot may be written again, so the pop counts.
            queue_room: assert ({1'b0, queue_count} + {1'b0, push_count} - 4'(queue_pop) <= 4'(QUEUE_DEPTH));
            queue_pushes: assert (!(push_valid[LANES] && (|push_valid[LANES-1:0])) && !(residual_any && running && pick_valid));
            results_not_in_use: assert (!(result_read_enable && running && result_read_address[3] == area && pick_present != 8'd0));
            read_not_written: assert (!(solver_read_enable && ram_write_enable && op_address == ram_write_address));
            if (solver_read_enable && !op_pick_read && op_address >= ENTRY_WORDS && op_address < RESIDUAL_WORDS) begin
                scratch_written: assert (op.base_source == SOURCE_RAM ? gram_present_table[5'(op_address - ENTRY_WORDS)] && !entry_valid_table[5'(op_address - ENTRY_WORDS)] : entry_valid_table[5'(op_address - ENTRY_WORDS)]);
            end
            if (solver_read_enable && op_address >= RESIDUAL_WORDS) begin
                residual_written: assert (residual_present[op_address[2:0] - RESIDUAL_WORDS[2:0]]);
            end
            if (amplitude_valid) begin
                pick_word_in_place: assert (pick_word_index == amplitude_index);
            end
        end
    end

endmodule
