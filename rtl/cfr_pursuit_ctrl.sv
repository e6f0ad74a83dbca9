// ============================================================================
// cfr_pursuit_ctrl.sv - pick schedule, stop rule and pursuit status
// ============================================================================

module cfr_pursuit_ctrl #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  slot_start,

    input  logic [79:0]           fill_descriptor,
    input  logic                  kernel_ready,
    input  logic                  kernel_beat,

    output logic                  load_enable,
    output logic [1:0]            window_ram,
    input  logic [4:0]            entry_count,
    input  logic [3:0]            pick_budget,
    input  logic                  load_write,
    input  logic                  load_done,

    input  logic [4:0]            tree_index,
    input  logic                  tree_live,

    output logic                  select_read,
    output logic                  select_take,
    output logic [4:0]            select_index,
    output logic [2:0]            select_pick,
    input  logic [7:0]            winner_position,
    input  logic [17:0]           winner_c_i,
    input  logic [17:0]           winner_c_q,

    output logic                  stream_valid,
    output logic [4:0]            stream_index,
    output logic                  stream_abort,
    output logic [2:0]            pick_number,
    input  logic [LANES-1:0]      lane_write_enable,

    output logic                  solver_start,
    output logic                  solver_area,
    output logic                  pick_valid,
    output logic [2:0]            pick_index,
    output logic [7:0]            pick_position,
    output logic [17:0]           pick_amplitude_i,
    output logic [17:0]           pick_amplitude_q,
    output logic [LANES-1:0]      residual_valid,
    output logic [3*LANES-1:0]    residual_index,
    output logic [18*LANES-1:0]   residual_i,
    output logic [18*LANES-1:0]   residual_q,
    output logic                  pursuit_done,
    output logic [3:0]            pick_count,
    output logic                  pursuit_abort,
    input  logic                  solver_done,
    input  logic [7:0]            excluded,

    output logic [79:0]           pursuit_descriptor
);

    localparam int DEPTH = 24 / LANES;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_LOAD,
        STATE_SELECT,
        STATE_RESIDUAL,
        STATE_SOLVE
    } state_t;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic reset_local_n;

    always_ff @(posedge clk) begin
        reset_local_n <= reset_n;
    end

    // ------------------------------------------------------------------------
    // Slot decision
    // ------------------------------------------------------------------------

    state_t state;
    logic   busy;
    logic   window_runs;
    logic   abort;

    assign busy        = (state != STATE_IDLE);
    assign window_runs = !fill_descriptor[41] && kernel_ready && !kernel_beat;

    // A slot start while busy ends the old window too. It happens only when
    // the pursuit does not fit in the slot.
    assign abort = busy && (slot_start || kernel_beat);

    // ------------------------------------------------------------------------
    // Cycle counters
    // ------------------------------------------------------------------------

    logic [8:0] slot_cycle;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            slot_cycle <= '1;
        end else if (slot_start) begin
            slot_cycle <= 9'd1;
        end else if (slot_cycle != '1) begin
            slot_cycle <= slot_cycle + 9'd1;
        end
    end

    // fullest lane count
    logic [4:0] lane_entries_next;
    logic [4:0] lane_entries;

    always_comb begin
        lane_entries_next = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (entry_count > 5'(slot * LANES)) begin
                lane_entries_next = 5'(slot + 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    logic [5:0] select_timer;
    logic       select_now;
    logic       stop;
    logic       go;
    logic       finish;
    logic [3:0] pick_total;
    logic [3:0] residual_count;
    logic       residual_read;
    logic       iterating;
    logic [7:0] iteration_cycles;

    logic [7:0][4:0] pick_entry;

    assign select_now = (state == STATE_SELECT) && (select_timer == 6'd0) && !abort;
    assign stop       = (pick_total == pick_budget) || pick_total[3] || !tree_live;
    assign go         = select_now && !stop;
    assign finish     = select_now && stop;

    assign residual_read = (state == STATE_RESIDUAL) && (residual_count != pick_total) && !abort;

    assign select_read  = go || residual_read;
    assign select_take  = go;
    assign select_index = (state == STATE_RESIDUAL) ? pick_entry[residual_count[2:0]] : tree_index;
    assign select_pick  = pick_total[2:0];

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            state <= STATE_IDLE;
        end else if (slot_start) begin
            state <= window_runs ? STATE_LOAD : STATE_IDLE;
        end else if (abort) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_LOAD: begin
                    if (load_done) begin
                        state <= STATE_SELECT;
                    end
                end
                STATE_SELECT: begin
                    if (finish) begin
                        state <= STATE_RESIDUAL;
                    end
                end
                STATE_RESIDUAL: begin
                    if (residual_count == pick_total) begin
                        state <= STATE_SOLVE;
                    end
                end
                STATE_SOLVE: begin
                    if (solver_done) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign load_enable = (state == STATE_LOAD);

    // ------------------------------------------------------------------------
    // Pick bookkeeping
    // ------------------------------------------------------------------------

    // After the load, and after every pick, the next selection waits until
    // the pick tree has seen the last write into the file.
    always_ff @(posedge clk) begin
        if (!reset_local_n || slot_start) begin
            select_timer     <= '0;
            pick_total       <= '0;
            residual_count   <= '0;
            iterating        <= 1'b0;
            iteration_cycles <= '0;
        end else begin
            if (state == STATE_LOAD && load_done) begin
                select_timer <= 6'd3;
            end else if (go) begin
                select_timer <= 6'(lane_entries) + 6'd9;
            end else if (select_timer != 6'd0) begin
                select_timer <= select_timer - 6'd1;
            end

            if (go) begin
                pick_total <= pick_total + 4'd1;
            end

            if (residual_read) begin
                residual_count <= residual_count + 4'd1;
            end

            if (go) begin
                iterating <= 1'b1;
            end

            if (select_now) begin
                iteration_cycles <= 8'd1;
            end else if (iterating && iteration_cycles != '1) begin
                iteration_cycles <= iteration_cycles + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_LOAD && load_done) begin
            lane_entries <= lane_entries_next;
        end
        if (go) begin
            pick_entry[pick_total[2:0]] <= tree_index;
            pick_number                 <= pick_total[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Lane stream
    // ------------------------------------------------------------------------

    logic       stream_running;
    logic [4:0] stream_counter;

    always_ff @(posedge clk) begin
        if (!reset_local_n || abort || slot_start) begin
            stream_running <= 1'b0;
            stream_counter <= '0;
        end else if (go) begin
            stream_running <= (lane_entries > 5'd1);
            stream_counter <= (lane_entries > 5'd1) ? 5'd1 : 5'd0;
        end else if (stream_running) begin
            if (stream_counter == lane_entries - 5'd1) begin
                stream_running <= 1'b0;
                stream_counter <= '0;
            end else begin
                stream_counter <= stream_counter + 5'd1;
            end
        end
    end

    assign stream_valid = go || stream_running;
    assign stream_index = stream_counter;

    // ------------------------------------------------------------------------
    // Solver interface
    // ------------------------------------------------------------------------

    logic [LANES-1:0] residual_lane;

    always_comb begin
        residual_lane = '0;
        for (int entry = 0; entry < 24; entry++) begin
            if (select_index == 5'(entry)) begin
                residual_lane[entry % LANES] = 1'b1;
            end
        end
    end

    logic [2:0] residual_pick;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            solver_start   <= 1'b0;
            pick_valid     <= 1'b0;
            residual_valid <= '0;
            pursuit_done   <= 1'b0;
            pursuit_abort  <= 1'b0;
        end else begin
            solver_start   <= slot_start && window_runs;
            pick_valid     <= go;
            residual_valid <= residual_read ? residual_lane : '0;
            pursuit_done   <= (state == STATE_RESIDUAL) && (residual_count == pick_total) && !abort && !slot_start;
            pursuit_abort  <= abort;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_start) begin
            solver_area <= fill_descriptor[0];
        end
        residual_pick <= residual_count[2:0];
    end

    assign stream_abort     = pursuit_abort;
    assign pick_index       = pick_number;
    assign pick_position    = winner_position;
    assign pick_amplitude_i = winner_c_i;
    assign pick_amplitude_q = winner_c_q;
    assign residual_index   = {LANES{residual_pick}};
    assign residual_i       = {LANES{winner_c_i}};
    assign residual_q       = {LANES{winner_c_q}};
    assign pick_count       = pick_total;

    // ------------------------------------------------------------------------
    // Descriptor
    // ------------------------------------------------------------------------

    logic [39:0] window_fields;
    logic        flag_uncorrected;
    logic        flag_unconfigured;
    logic        flag_kernel_write;
    logic        flag_pulse_write;
    logic [1:0]  flag_other;
    logic [3:0]  result_picks;
    logic [7:0]  result_excluded;
    logic [7:0]  result_longest;
    logic [8:0]  result_cycles;
    logic [4:0]  spare_fields;
    logic        uncorrected;
    logic [28:0] result_fields;

    always_ff @(posedge clk) begin
        if (!reset_local_n) begin
            window_fields     <= '0;
            flag_uncorrected  <= 1'b0;
            flag_unconfigured <= 1'b0;
            flag_kernel_write <= 1'b0;
            flag_pulse_write  <= 1'b0;
            flag_other        <= '0;
            result_picks      <= '0;
            result_excluded   <= '0;
            result_longest    <= '0;
            result_cycles     <= '0;
            spare_fields      <= '0;
        end else if (slot_start) begin
            window_fields     <= fill_descriptor[39:0];
            flag_uncorrected  <= fill_descriptor[40];
            flag_unconfigured <= fill_descriptor[41] || !kernel_ready;
            flag_kernel_write <= fill_descriptor[42] || kernel_beat;
            flag_pulse_write  <= fill_descriptor[43];
            flag_other        <= fill_descriptor[45:44];
            result_picks      <= fill_descriptor[49:46];
            result_excluded   <= fill_descriptor[57:50];
            result_longest    <= fill_descriptor[65:58];
            result_cycles     <= fill_descriptor[74:66];
            spare_fields      <= fill_descriptor[79:75];
        end else begin
            if (kernel_beat) begin
                flag_kernel_write <= 1'b1;
            end
            if (select_now && iterating && iteration_cycles > result_longest) begin
                result_longest <= iteration_cycles;
            end
            if (finish) begin
                result_picks <= pick_total;
            end
            if (state == STATE_SOLVE && solver_done) begin
                result_excluded <= excluded;
                result_cycles   <= slot_cycle;
            end
        end
    end

    assign window_ram    = window_fields[1:0];
    assign uncorrected   = flag_uncorrected || flag_unconfigured || flag_kernel_write || flag_pulse_write;
    assign result_fields = uncorrected ? '0 : {result_cycles, result_longest, result_excluded, result_picks};

    assign pursuit_descriptor = {spare_fields, result_fields, flag_other, flag_pulse_write, flag_kernel_write, flag_unconfigured, uncorrected, window_fields};

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic [2:0] write_history;

    always_ff @(posedge clk) begin
        write_history <= {write_history[1:0], load_write || (|lane_write_enable)};
    end

    always_ff @(posedge clk) begin
        if (reset_local_n && select_now && iterating) begin
            iteration_bound: assert (iteration_cycles <= 8'(lane_entries) + 8'd10);
        end
        if (reset_local_n && select_now) begin
            selection_after_write: assert (write_history == 3'b000 && !load_write && lane_write_enable == '0);
        end
        if (reset_local_n && slot_start) begin
            pursuit_within_slot: assert (!busy);
        end
    end

endmodule
