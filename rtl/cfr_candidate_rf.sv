// ============================================================================
// cfr_candidate_rf.sv - 24-entry candidate register file
// ============================================================================

module cfr_candidate_rf #(
    parameter int LANES = 2
) (
    input  logic                         clk,
    input  logic                         scan_en,

    input  logic                         load_clear,
    input  logic                         load_write,
    input  logic [4:0]                   load_index,
    input  logic [7:0]                   load_position,
    input  logic [17:0]                  load_c_i,
    input  logic [17:0]                  load_c_q,
    input  logic [35:0]                  load_magnitude,

    input  logic [LANES-1:0][4:0]        lane_read_index,
    output logic [LANES-1:0][7:0]        lane_read_position,
    output logic [LANES-1:0][17:0]       lane_read_c_i,
    output logic [LANES-1:0][17:0]       lane_read_c_q,
    output logic [LANES-1:0]             lane_read_pending,
    output logic [LANES-1:0][2:0]        lane_read_pick,

    input  logic [LANES-1:0]             lane_write_enable,
    input  logic [LANES-1:0][4:0]        lane_write_index,
    input  logic [LANES-1:0][17:0]       lane_write_c_i,
    input  logic [LANES-1:0][17:0]       lane_write_c_q,
    input  logic [LANES-1:0][35:0]       lane_write_magnitude,

    input  logic                         select_read,
    input  logic                         select_take,
    input  logic [4:0]                   select_index,
    input  logic [2:0]                   select_pick,
    output logic [7:0]                   winner_position,
    output logic [17:0]                  winner_c_i,
    output logic [17:0]                  winner_c_q,

    output logic [23:0]                  entry_pending,
    output logic [23:0][35:0]            entry_magnitude,
    output logic [23:0][7:0]             entry_position
);

    localparam int DEPTH = 24 / LANES;

    logic [23:0][17:0] entry_c_i;
    logic [23:0][17:0] entry_c_q;

    // ------------------------------------------------------------------------
    // Entry banks, one gated clock a lane
    // ------------------------------------------------------------------------

    // Entry e is slot e / LANES of bank e mod LANES.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        logic [DEPTH-1:0] load_hit;
        logic [DEPTH-1:0] write_hit;
        logic [DEPTH-1:0] take_hit;
        logic [DEPTH-1:0] read_hit;
        logic             bank_enable;
        logic             gated_clk;

        logic [DEPTH-1:0][7:0]  position;
        logic [DEPTH-1:0][17:0] c_i;
        logic [DEPTH-1:0][17:0] c_q;
        logic [DEPTH-1:0][35:0] magnitude;
        logic [DEPTH-1:0]       pending;
        logic [DEPTH-1:0][2:0]  pick;

        for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
            assign load_hit[slot]  = load_write && (load_index == 5'(slot * LANES + lane));
            assign write_hit[slot] = lane_write_enable[lane] && (lane_write_index[lane] == 5'(slot));
            assign take_hit[slot]  = select_take && (select_index == 5'(slot * LANES + lane));
            assign read_hit[slot]  = (lane_read_index[lane] == 5'(slot));

            assign entry_position[slot * LANES + lane]  = position[slot];
            assign entry_c_i[slot * LANES + lane]       = c_i[slot];
            assign entry_c_q[slot * LANES + lane]       = c_q[slot];
            assign entry_magnitude[slot * LANES + lane] = magnitude[slot];
            assign entry_pending[slot * LANES + lane]   = pending[slot];
        end

        assign bank_enable = load_clear || (|load_hit) || (|write_hit) || (|take_hit);

        cfr_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (bank_enable),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        // correlation and magnitude
        always_ff @(posedge gated_clk) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                if (load_hit[slot]) begin
                    position[slot]  <= load_position;
                    c_i[slot]       <= load_c_i;
                    c_q[slot]       <= load_c_q;
                    magnitude[slot] <= load_magnitude;
                end else if (write_hit[slot]) begin
                    c_i[slot]       <= lane_write_c_i[lane];
                    c_q[slot]       <= lane_write_c_q[lane];
                    magnitude[slot] <= lane_write_magnitude[lane];
                end
            end
        end

        // pending bit and pick number
        always_ff @(posedge gated_clk) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                if (load_clear) begin
                    pending[slot] <= 1'b0;
                end else if (load_hit[slot]) begin
                    pending[slot] <= 1'b1;
                end else if (take_hit[slot]) begin
                    pending[slot] <= 1'b0;
                    pick[slot]    <= select_pick;
                end
            end
        end

        // lane read port
        logic [7:0]  read_position;
        logic [17:0] read_c_i;
        logic [17:0] read_c_q;
        logic        read_pending;
        logic [2:0]  read_pick;

        always_comb begin
            read_position = '0;
            read_c_i      = '0;
            read_c_q      = '0;
            read_pending  = 1'b0;
            read_pick     = '0;
            for (int slot = 0; slot < DEPTH; slot++) begin
                read_position = read_position | ({8{read_hit[slot]}} & position[slot]);
                read_c_i      = read_c_i | ({18{read_hit[slot]}} & c_i[slot]);
                read_c_q      = read_c_q | ({18{read_hit[slot]}} & c_q[slot]);
                read_pending  = read_pending | (read_hit[slot] & pending[slot]);
                read_pick     = read_pick | ({3{read_hit[slot]}} & pick[slot]);
            end
        end

        assign lane_read_position[lane] = read_position;
        assign lane_read_c_i[lane]      = read_c_i;
        assign lane_read_c_q[lane]      = read_c_q;
        assign lane_read_pending[lane]  = read_pending;
        assign lane_read_pick[lane]     = read_pick;

    end

    // ------------------------------------------------------------------------
    // Wide read of the winner
    // ------------------------------------------------------------------------

    logic [23:0] select_hit;
    logic [7:0]  select_position;
    logic [17:0] select_c_i;
    logic [17:0] select_c_q;

    for (genvar entry = 0; entry < 24; entry++) begin : g_select
        assign select_hit[entry] = (select_index == 5'(entry));
    end

    always_comb begin
        select_position = '0;
        select_c_i      = '0;
        select_c_q      = '0;
        for (int entry = 0; entry < 24; entry++) begin
            select_position = select_position | ({8{select_hit[entry]}} & entry_position[entry]);
            select_c_i      = select_c_i | ({18{select_hit[entry]}} & entry_c_i[entry]);
            select_c_q      = select_c_q | ({18{select_hit[entry]}} & entry_c_q[entry]);
        end
    end

    always_ff @(posedge clk) begin
        if (select_read) begin
            winner_position <= select_position;
            winner_c_i      <= select_c_i;
            winner_c_q      <= select_c_q;
        end
    end

endmodule
