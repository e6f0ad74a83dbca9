// ============================================================================
// cfr_pick_tree.sv - pipelined 24-input maximum of pending entries
// ============================================================================

module cfr_pick_tree (
    input  logic              clk,
    input  logic              scan_en,
    input  logic              tree_enable,
    input  logic [23:0]       entry_pending,
    input  logic [23:0][35:0] entry_magnitude,
    input  logic [23:0][7:0]  entry_position,
    output logic [4:0]        winner_index,
    output logic              winner_live
);

    // The result is read only in the selection cycle. tree_enable is set in
    // the three cycles before it, which refills all three stages from the
    // file, so the stages hold stale values in every other cycle.

    // ------------------------------------------------------------------------
    // Group maximum
    // ------------------------------------------------------------------------

    // One-hot winner of up to four keys. Every pair is compared once, and the
    // lower input wins a tie, so exactly one bit is set.
    function automatic logic [3:0] group_winner(input logic [3:0][44:0] keys, input int count);
        logic [3:0][3:0] ahead;
        logic            first_ahead;
        ahead = '1;
        for (int a = 0; a < count; a++) begin
            for (int b = a + 1; b < count; b++) begin
                first_ahead = (keys[a] >= keys[b]);
                ahead[a][b] = first_ahead;
                ahead[b][a] = !first_ahead;
            end
        end
        for (int a = 0; a < 4; a++) begin
            group_winner[a] = (a < count) && (&ahead[a]);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Entry keys
    // ------------------------------------------------------------------------

    // The key orders by magnitude and then by lower position. Entries that are
    // not pending get a zero key, so they never win over a pending entry.
    logic [23:0][44:0] entry_key;
    logic [23:0]       entry_live;

    always_comb begin
        for (int entry = 0; entry < 24; entry++) begin
            entry_key[entry]  = {45{entry_pending[entry]}} & {1'b1, entry_magnitude[entry], ~entry_position[entry]};
            entry_live[entry] = entry_pending[entry] && (entry_magnitude[entry] != 36'd0);
        end
    end

    // ------------------------------------------------------------------------
    // First stage, six groups of four
    // ------------------------------------------------------------------------

    logic [5:0][44:0] first_key;
    logic [5:0]       first_live;
    logic [5:0][4:0]  first_index;
    logic             first_clk;

    cfr_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (tree_enable),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    for (genvar group = 0; group < 6; group++) begin : g_first

        logic [3:0][44:0] keys;
        logic [3:0]       select;
        logic [44:0]      key;
        logic             live;
        logic [4:0]       index;

        always_comb begin
            for (int a = 0; a < 4; a++) begin
                keys[a] = entry_key[4 * group + a];
            end
            select = group_winner(keys, 4);
            key    = '0;
            live   = 1'b0;
            index  = '0;
            for (int a = 0; a < 4; a++) begin
                key   = key | ({45{select[a]}} & keys[a]);
                live  = live | (select[a] & entry_live[4 * group + a]);
                index = index | ({5{select[a]}} & 5'(4 * group + a));
            end
        end

        always_ff @(posedge first_clk) begin
            first_key[group]   <= key;
            first_live[group]  <= live;
            first_index[group] <= index;
        end

    end

    // ------------------------------------------------------------------------
    // Second stage, two groups of three
    // ------------------------------------------------------------------------

    logic [1:0][44:0] second_key;
    logic [1:0]       second_live;
    logic [1:0][4:0]  second_index;
    logic             second_clk;

    cfr_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (tree_enable),
        .scan_en   (scan_en),
        .gated_clk (second_clk)
    );

    for (genvar group = 0; group < 2; group++) begin : g_second

        logic [3:0][44:0] keys;
        logic [3:0]       select;
        logic [44:0]      key;
        logic             live;
        logic [4:0]       index;

        always_comb begin
            keys = '0;
            for (int a = 0; a < 3; a++) begin
                keys[a] = first_key[3 * group + a];
            end
            select = group_winner(keys, 3);
            key    = '0;
            live   = 1'b0;
            index  = '0;
            for (int a = 0; a < 3; a++) begin
                key   = key | ({45{select[a]}} & keys[a]);
                live  = live | (select[a] & first_live[3 * group + a]);
                index = index | ({5{select[a]}} & first_index[3 * group + a]);
            end
        end

        always_ff @(posedge second_clk) begin
            second_key[group]   <= key;
            second_live[group]  <= live;
            second_index[group] <= index;
        end

    end

    // ------------------------------------------------------------------------
    // Final stage
    // ------------------------------------------------------------------------

    logic second_ahead;
    logic final_clk;

    assign second_ahead = (second_key[0] >= second_key[1]);

    cfr_clock_gate u_final_gate (
        .clk       (clk),
        .enable    (tree_enable),
        .scan_en   (scan_en),
        .gated_clk (final_clk)
    );

    always_ff @(posedge final_clk) begin
        winner_index <= second_ahead ? second_index[0] : second_index[1];
        winner_live  <= second_ahead ? second_live[0] : second_live[1];
    end

endmodule
