// ============================================================================
// penkridge_cfr.sv - top level of the peak canceller
// ============================================================================

module penkridge_cfr #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,
    input  logic        scan_en,
    // scan_in is connected by the scan stitching after placement
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    // ========================================================================
    // Drain timing
    // ========================================================================

    // The boundary sample reaches slot_start after three input registers,
    // four cycles of the ingress from beat to boundary and the slot_start
    // register. The egress makes up the rest of the drain offset.
    localparam int DRAIN_OFFSET     = 24;
    localparam int SLOT_START_DELAY = 8;

    // ========================================================================
    // Reset pipeline
    // ========================================================================

    logic reset_first_n;
    logic reset_second_n;

    always_ff @(posedge clk) begin
        reset_first_n  <= rst_n;
        reset_second_n <= reset_first_n;
    end

    // ========================================================================
    // Input registers
    // ========================================================================

    logic        port_valid;
    logic        port_user;
    logic        port_last;
    logic [31:0] port_data;
    logic        delay_valid;
    logic        delay_user;
    logic        delay_last;
    logic [31:0] delay_data;
    logic        beat_valid;
    logic        beat_user;
    logic        beat_last;
    logic [31:0] beat_data;

    // Beats are not reset here. Each unit drops them with its own reset
    // register, which lines up with the third stage.
    always_ff @(posedge clk) begin
        port_valid  <= s_axis_tvalid;
        port_user   <= s_axis_tuser;
        port_last   <= s_axis_tlast;
        port_data   <= s_axis_tdata;
        delay_valid <= port_valid;
        delay_user  <= port_user;
        delay_last  <= port_last;
        delay_data  <= port_data;
        beat_valid  <= delay_valid;
        beat_user   <= delay_user;
        beat_last   <= delay_last;
        beat_data   <= delay_data;
    end

    // ========================================================================
    // Slot start
    // ========================================================================

    logic boundary;
    logic slot_start;

    always_ff @(posedge clk) begin
        if (!reset_second_n) begin
            slot_start <= 1'b0;
        end else begin
            slot_start <= boundary;
        end
    end

    assign scan_out = 8'd0;

    // ========================================================================
    // Configuration
    // ========================================================================

    logic [15:0] threshold;
    logic [3:0]  budget;
    logic        settings_ready;
    logic        packet_error;
    logic        kernel_write_enable;
    logic [7:0]  kernel_write_address;
    logic [31:0] kernel_write_data;
    logic        kernel_ready;
    logic        kernel_beat;
    logic        taps_write_enable;
    logic [5:0]  taps_write_address;
    logic [27:0] taps_write_data;
    logic        taps_ready;
    logic        taps_armed;

    cfr_config u_config (
        .clk                  (clk),
        .reset_n              (reset_second_n),
        .scan_en              (scan_en),
        .slot_start           (slot_start),
        .beat_valid           (beat_valid),
        .beat_user            (beat_user),
        .beat_last            (beat_last),
        .beat_data            (beat_data),
        .threshold            (threshold),
        .budget               (budget),
        .settings_ready       (settings_ready),
        .packet_error         (packet_error),
        .kernel_write_enable  (kernel_write_enable),
        .kernel_write_address (kernel_write_address),
        .kernel_write_data    (kernel_write_data),
        .kernel_ready         (kernel_ready),
        .kernel_beat          (kernel_beat),
        .taps_write_enable    (taps_write_enable),
        .taps_write_address   (taps_write_address),
        .taps_write_data      (taps_write_data),
        .taps_ready           (taps_ready),
        .taps_armed           (taps_armed)
    );

    // ========================================================================
    // Ingress
    // ========================================================================

    logic [79:0]  fill_descriptor;
    logic [191:0] fill_positions;
    logic [4:0]   fill_count;
    logic [15:0]  fill_threshold;
    logic [3:0]   fill_budget;
    logic         ingress_write_enable;
    logic [1:0]   ingress_write_ram;
    logic [6:0]   ingress_write_address;
    logic [63:0]  ingress_write_data;
    logic [63:0]  ingress_write_mask;

    cfr_ingress u_ingress (
        .clk                   (clk),
        .reset_n               (reset_second_n),
        .scan_en               (scan_en),
        .beat_valid            (beat_valid),
        .beat_user             (beat_user),
        .beat_last             (beat_last),
        .beat_data             (beat_data),
        .threshold             (threshold),
        .budget                (budget),
        .settings_ready        (settings_ready),
        .packet_error          (packet_error),
        .boundary              (boundary),
        .fill_descriptor       (fill_descriptor),
        .fill_positions        (fill_positions),
        .fill_count            (fill_count),
        .fill_threshold        (fill_threshold),
        .fill_budget           (fill_budget),
        .ingress_write_enable  (ingress_write_enable),
        .ingress_write_ram     (ingress_write_ram),
        .ingress_write_address (ingress_write_address),
        .ingress_write_data    (ingress_write_data),
        .ingress_write_mask    (ingress_write_mask)
    );

    // ========================================================================
    // Window RAMs
    // ========================================================================

    logic        loader_read_enable;
    logic [1:0]  loader_read_ram;
    logic [6:0]  loader_read_address;
    logic [63:0] loader_read_data;
    logic        adder_read_enable;
    logic [1:0]  adder_read_ram;
    logic [6:0]  adder_read_address;
    logic [63:0] adder_read_data;
    logic        adder_write_enable;
    logic [1:0]  adder_write_ram;
    logic [6:0]  adder_write_address;
    logic [63:0] adder_write_data;
    logic [63:0] adder_write_mask;
    logic        egress_read_enable;
    logic [1:0]  egress_read_ram;
    logic [6:0]  egress_read_address;
    logic [63:0] egress_read_data;

    cfr_window_bank u_window_bank (
        .clk                   (clk),
        .reset_n               (reset_second_n),
        .ingress_write_enable  (ingress_write_enable),
        .ingress_write_ram     (ingress_write_ram),
        .ingress_write_address (ingress_write_address),
        .ingress_write_data    (ingress_write_data),
        .ingress_write_mask    (ingress_write_mask),
        .loader_read_enable    (loader_read_enable),
        .loader_read_ram       (loader_read_ram),
        .loader_read_address   (loader_read_address),
        .loader_read_data      (loader_read_data),
        .adder_read_enable     (adder_read_enable),
        .adder_read_ram        (adder_read_ram),
        .adder_read_address    (adder_read_address),
        .adder_read_data       (adder_read_data),
        .adder_write_enable    (adder_write_enable),
        .adder_write_ram       (adder_write_ram),
        .adder_write_address   (adder_write_address),
        .adder_write_data      (adder_write_data),
        .adder_write_mask      (adder_write_mask),
        .egress_read_enable    (egress_read_enable),
        .egress_read_ram       (egress_read_ram),
        .egress_read_address   (egress_read_address),
        .egress_read_data      (egress_read_data)
    );

    // ========================================================================
    // Pick loop
    // ========================================================================

    logic                       rsqrt_request;
    logic [31:0]                rsqrt_value;
    logic                       rsqrt_valid;
    logic [16:0]                rsqrt_mantissa;
    logic [4:0]                 rsqrt_shift;
    logic                       solver_start;
    logic                       solver_area;
    logic                       pick_valid;
    logic [2:0]                 pick_index;
    logic [7:0]                 pick_position;
    logic [17:0]                pick_amplitude_i;
    logic [17:0]                pick_amplitude_q;
    logic [LANES-1:0]           gram_valid;
    logic [3*LANES-1:0]         gram_row;
    logic [3*LANES-1:0]         gram_column;
    logic [16*LANES-1:0]        gram_i;
    logic [16*LANES-1:0]        gram_q;
    logic [LANES-1:0]           residual_valid;
    logic [3*LANES-1:0]         residual_index;
    logic [18*LANES-1:0]        residual_i;
    logic [18*LANES-1:0]        residual_q;
    logic                       pursuit_done;
    logic [3:0]                 pick_count;
    logic                       pursuit_abort;
    logic                       solver_done;
    logic [7:0]                 excluded;
    logic [79:0]                pursuit_descriptor;

    logic                       load_enable;
    logic [1:0]                 window_ram;
    logic                       load_clear;
    logic                       load_write;
    logic [4:0]                 load_index;
    logic [7:0]                 load_position;
    logic [17:0]                load_c_i;
    logic [17:0]                load_c_q;
    logic [35:0]                load_magnitude;
    logic                       load_done;
    logic [4:0]                 entry_count;
    logic [3:0]                 pick_budget;
    logic [LANES-1:0][4:0]      lane_read_index;
    logic [LANES-1:0][7:0]      lane_read_position;
    logic [LANES-1:0][17:0]     lane_read_c_i;
    logic [LANES-1:0][17:0]     lane_read_c_q;
    logic [LANES-1:0]           lane_read_pending;
    logic [LANES-1:0][2:0]      lane_read_pick;
    logic [LANES-1:0]           lane_write_enable;
    logic [LANES-1:0][4:0]      lane_write_index;
    logic [LANES-1:0][17:0]     lane_write_c_i;
    logic [LANES-1:0][17:0]     lane_write_c_q;
    logic [LANES-1:0][35:0]     lane_write_magnitude;
    logic                       select_read;
    logic                       select_take;
    logic [4:0]                 select_index;
    logic [2:0]                 select_pick;
    logic [7:0]                 winner_position;
    logic [17:0]                winner_c_i;
    logic [17:0]                winner_c_q;
    logic [23:0]                entry_pending;
    logic [23:0][35:0]          entry_magnitude;
    logic [23:0][7:0]           entry_position;
    logic [4:0]                 tree_index;
    logic                       tree_live;
    logic                       stream_valid;
    logic [4:0]                 stream_index;
    logic                       stream_abort;
    logic [2:0]                 pick_number;

    cfr_loader u_loader (
        .clk                 (clk),
        .reset_n             (reset_second_n),
        .slot_start          (slot_start),
        .fill_positions      (fill_positions),
        .fill_count          (fill_count),
        .fill_threshold      (fill_threshold),
        .fill_budget         (fill_budget),
        .load_enable         (load_enable),
        .window_ram          (window_ram),
        .loader_read_enable  (loader_read_enable),
        .loader_read_ram     (loader_read_ram),
        .loader_read_address (loader_read_address),
        .loader_read_data    (loader_read_data),
        .rsqrt_request       (rsqrt_request),
        .rsqrt_value         (rsqrt_value),
        .rsqrt_valid         (rsqrt_valid),
        .rsqrt_mantissa      (rsqrt_mantissa),
        .rsqrt_shift         (rsqrt_shift),
        .load_clear          (load_clear),
        .load_write          (load_write),
        .load_index          (load_index),
        .load_position       (load_position),
        .load_c_i            (load_c_i),
        .load_c_q            (load_c_q),
        .load_magnitude      (load_magnitude),
        .load_done           (load_done),
        .entry_count         (entry_count),
        .pick_budget         (pick_budget)
    );

    cfr_candidate_rf #(
        .LANES (LANES)
    ) u_candidate_rf (
        .clk                  (clk),
        .scan_en              (scan_en),
        .load_clear           (load_clear),
        .load_write           (load_write),
        .load_index           (load_index),
        .load_position        (load_position),
        .load_c_i             (load_c_i),
        .load_c_q             (load_c_q),
        .load_magnitude       (load_magnitude),
        .lane_read_index      (lane_read_index),
        .lane_read_position   (lane_read_position),
        .lane_read_c_i        (lane_read_c_i),
        .lane_read_c_q        (lane_read_c_q),
        .lane_read_pending    (lane_read_pending),
        .lane_read_pick       (lane_read_pick),
        .lane_write_enable    (lane_write_enable),
        .lane_write_index     (lane_write_index),
        .lane_write_c_i       (lane_write_c_i),
        .lane_write_c_q       (lane_write_c_q),
        .lane_write_magnitude (lane_write_magnitude),
        .select_read          (select_read),
        .select_take          (select_take),
        .select_index         (select_index),
        .select_pick          (select_pick),
        .winner_position      (winner_position),
        .winner_c_i           (winner_c_i),
        .winner_c_q           (winner_c_q),
        .entry_pending        (entry_pending),
        .entry_magnitude      (entry_magnitude),
        .entry_position       (entry_position)
    );

    cfr_pick_tree u_pick_tree (
        .clk             (clk),
        .entry_pending   (entry_pending),
        .entry_magnitude (entry_magnitude),
        .entry_position  (entry_position),
        .winner_index    (tree_index),
        .winner_live     (tree_live)
    );

    for (genvar i = 0; i < LANES; i++) begin : lane
        cfr_update_lane #(
            .LANE  (i),
            .LANES (LANES)
        ) u_lane (
            .clk                  (clk),
            .reset_n              (reset_second_n),
            .kernel_write_enable  (kernel_write_enable),
            .kernel_write_address (kernel_write_address),
            .kernel_write_data    (kernel_write_data),
            .entry_count          (entry_count),
            .stream_valid         (stream_valid),
            .stream_index         (stream_index),
            .stream_abort         (stream_abort),
            .pick_number          (pick_number),
            .winner_position      (winner_position),
            .winner_c_i           (winner_c_i),
            .winner_c_q           (winner_c_q),
            .read_index           (lane_read_index[i]),
            .read_position        (lane_read_position[i]),
            .read_c_i             (lane_read_c_i[i]),
            .read_c_q             (lane_read_c_q[i]),
            .read_pending         (lane_read_pending[i]),
            .read_pick            (lane_read_pick[i]),
            .write_enable         (lane_write_enable[i]),
            .write_index          (lane_write_index[i]),
            .write_c_i            (lane_write_c_i[i]),
            .write_c_q            (lane_write_c_q[i]),
            .write_magnitude      (lane_write_magnitude[i]),
            .gram_valid           (gram_valid[i]),
            .gram_row             (gram_row[3*i +: 3]),
            .gram_column          (gram_column[3*i +: 3]),
            .gram_i               (gram_i[16*i +: 16]),
            .gram_q               (gram_q[16*i +: 16])
        );
    end

    cfr_pursuit_ctrl #(
        .LANES (LANES)
    ) u_pursuit_ctrl (
        .clk                (clk),
        .reset_n            (reset_second_n),
        .slot_start         (slot_start),
        .fill_descriptor    (fill_descriptor),
        .kernel_ready       (kernel_ready),
        .kernel_beat        (kernel_beat),
        .load_enable        (load_enable),
        .window_ram         (window_ram),
        .entry_count        (entry_count),
        .pick_budget        (pick_budget),
        .load_write         (load_write),
        .load_done          (load_done),
        .tree_index         (tree_index),
        .tree_live          (tree_live),
        .select_read        (select_read),
        .select_take        (select_take),
        .select_index       (select_index),
        .select_pick        (select_pick),
        .winner_position    (winner_position),
        .winner_c_i         (winner_c_i),
        .winner_c_q         (winner_c_q),
        .stream_valid       (stream_valid),
        .stream_index       (stream_index),
        .stream_abort       (stream_abort),
        .pick_number        (pick_number),
        .lane_write_enable  (lane_write_enable),
        .solver_start       (solver_start),
        .solver_area        (solver_area),
        .pick_valid         (pick_valid),
        .pick_index         (pick_index),
        .pick_position      (pick_position),
        .pick_amplitude_i   (pick_amplitude_i),
        .pick_amplitude_q   (pick_amplitude_q),
        .residual_valid     (residual_valid),
        .residual_index     (residual_index),
        .residual_i         (residual_i),
        .residual_q         (residual_q),
        .pursuit_done       (pursuit_done),
        .pick_count         (pick_count),
        .pursuit_abort      (pursuit_abort),
        .solver_done        (solver_done),
        .excluded           (excluded),
        .pursuit_descriptor (pursuit_descriptor)
    );

    // ========================================================================
    // Solver
    // ========================================================================

    logic        result_read_enable;
    logic [3:0]  result_read_address;
    logic [43:0] result_read_data;

    cfr_solver #(
        .LANES (LANES)
    ) u_solver (
        .clk                 (clk),
        .reset_n             (reset_second_n),
        .scan_en             (scan_en),
        .rsqrt_request       (rsqrt_request),
        .rsqrt_value         (rsqrt_value),
        .rsqrt_valid         (rsqrt_valid),
        .rsqrt_mantissa      (rsqrt_mantissa),
        .rsqrt_shift         (rsqrt_shift),
        .solver_start        (solver_start),
        .solver_area         (solver_area),
        .pick_valid          (pick_valid),
        .pick_index          (pick_index),
        .pick_position       (pick_position),
        .pick_amplitude_i    (pick_amplitude_i),
        .pick_amplitude_q    (pick_amplitude_q),
        .gram_valid          (gram_valid),
        .gram_row            (gram_row),
        .gram_column         (gram_column),
        .gram_i              (gram_i),
        .gram_q              (gram_q),
        .residual_valid      (residual_valid),
        .residual_index      (residual_index),
        .residual_i          (residual_i),
        .residual_q          (residual_q),
        .pursuit_done        (pursuit_done),
        .pick_count          (pick_count),
        .pursuit_abort       (pursuit_abort),
        .solver_done         (solver_done),
        .excluded            (excluded),
        .result_read_enable  (result_read_enable),
        .result_read_address (result_read_address),
        .result_read_data    (result_read_data)
    );

    // ========================================================================
    // Correction
    // ========================================================================

    logic [79:0] adder_descriptor;

    cfr_pulse_adder u_pulse_adder (
        .clk                 (clk),
        .reset_n             (reset_second_n),
        .slot_start          (slot_start),
        .pursuit_descriptor  (pursuit_descriptor),
        .taps_ready          (taps_ready),
        .taps_armed          (taps_armed),
        .taps_write_enable   (taps_write_enable),
        .taps_write_address  (taps_write_address),
        .taps_write_data     (taps_write_data),
        .result_read_enable  (result_read_enable),
        .result_read_address (result_read_address),
        .result_read_data    (result_read_data),
        .adder_read_enable   (adder_read_enable),
        .adder_read_ram      (adder_read_ram),
        .adder_read_address  (adder_read_address),
        .adder_read_data     (adder_read_data),
        .adder_write_enable  (adder_write_enable),
        .adder_write_ram     (adder_write_ram),
        .adder_write_address (adder_write_address),
        .adder_write_data    (adder_write_data),
        .adder_write_mask    (adder_write_mask),
        .adder_descriptor    (adder_descriptor)
    );

    // ========================================================================
    // Drain
    // ========================================================================

    cfr_egress #(
        .DRAIN_DELAY (DRAIN_OFFSET - SLOT_START_DELAY)
    ) u_egress (
        .clk                 (clk),
        .reset_n             (reset_second_n),
        .slot_start          (slot_start),
        .adder_descriptor    (adder_descriptor),
        .egress_read_enable  (egress_read_enable),
        .egress_read_ram     (egress_read_ram),
        .egress_read_address (egress_read_address),
        .egress_read_data    (egress_read_data),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tuser        (m_axis_tuser),
        .m_axis_tlast        (m_axis_tlast)
    );

endmodule
