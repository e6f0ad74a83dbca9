// ============================================================================
// solver_schedule_monitor.sv - pursuit and solver events by slot cycle
// ============================================================================

`timescale 1ns / 1ps

`ifndef SCHEDULE_DUT
`define SCHEDULE_DUT penkridge_cfr_tb.dut
`endif

module solver_schedule_monitor;

    `define SM_TOP     `SCHEDULE_DUT
    `define SM_PURSUIT `SCHEDULE_DUT.u_pursuit_ctrl
    `define SM_SOLVER  `SCHEDULE_DUT.u_solver
    `define SM_RAM     `SCHEDULE_DUT.u_solver.u_active_ram
    `define SM_ADDER   `SCHEDULE_DUT.u_pulse_adder

    localparam int         LANES       = 2;
    localparam int         MAX_PICKS   = 8;
    localparam logic [2:0] STATE_IDLE  = 3'd0;
    localparam logic [2:0] STATE_LOAD  = 3'd1;
    localparam logic [2:0] STATE_SOLVE = 3'd4;

    wire clk = `SM_TOP.clk;

    // ------------------------------------------------------------------------
    // Slot and epoch
    // ------------------------------------------------------------------------

    int epoch      = -1;
    int slot       = -1;
    int slot_cycle = -1;
    bit in_reset   = 1'b1;
    int errors     = 0;

    // ------------------------------------------------------------------------
    // Window record
    // ------------------------------------------------------------------------

    bit          open_window;
    int          window;
    int          window_slot;
    int          loaded;
    int          load_done;
    int          picks;
    int          pick_cycle [MAX_PICKS];
    int          gram_last  [LANES];
    int          gram_count [LANES];
    int          residual_last;
    int          residual_count;
    int          pursuit_done;
    int          pick_count;
    int          solver_done;
    int          abort_cycle;
    int          first_write;
    int          last_write;
    int          writes;

    function automatic void clear_window();
        open_window    = 1'b0;
        window         = -1;
        window_slot    = -1;
        loaded         = -1;
        load_done      = -1;
        picks          = 0;
        residual_last  = -1;
        residual_count = 0;
        pursuit_done   = -1;
        pick_count     = -1;
        solver_done    = -1;
        abort_cycle    = -1;
        first_write    = -1;
        last_write     = -1;
        writes         = 0;
        for (int k = 0; k < MAX_PICKS; k++) pick_cycle[k] = -1;
        for (int lane = 0; lane < LANES; lane++) begin
            gram_last[lane]  = -1;
            gram_count[lane] = 0;
        end
    endfunction

    function automatic string cycle_list(input int count);
        string text;
        text = "";
        for (int k = 0; k < count && k < MAX_PICKS; k++) begin
            text = {text, k == 0 ? "" : ";", $sformatf("%0d", pick_cycle[k])};
        end
        return text == "" ? "-" : text;
    endfunction

    // The descriptor is read while it still belongs to the closing window,
    // in the cycle of the next slot_start or at the end of the run.
    function automatic void close_window(input string ending, input logic [79:0] descriptor);
        if (!open_window) return;
        $display("SCHEDULE window epoch=%0d slot=%0d window=%0d end=%s loaded=%0d load_done=%0d picks=%0d pick_cycles=%s gram_last=%0d;%0d gram_count=%0d;%0d residual_last=%0d residual_count=%0d pursuit_done=%0d pick_count=%0d solver_done=%0d abort=%0d first_write=%0d last_write=%0d writes=%0d descriptor_picks=%0d descriptor_cycles=%0d descriptor_flags=%0d",
                 epoch, window_slot, window, ending, loaded, load_done, picks, cycle_list(picks),
                 gram_last[0], gram_last[1], gram_count[0], gram_count[1], residual_last, residual_count,
                 pursuit_done, pick_count, solver_done, abort_cycle, first_write, last_write, writes,
                 int'(descriptor[49:46]), int'(descriptor[74:66]), int'(descriptor[45:40]));
        clear_window();
    endfunction

    // ------------------------------------------------------------------------
    // Status packets at the output port
    // ------------------------------------------------------------------------

    int          status_index = 0;
    logic [31:0] status_word [3];

    // ------------------------------------------------------------------------
    // Sampling, with the values that the rising edge takes
    // ------------------------------------------------------------------------

    initial clear_window();

    always @(posedge clk) begin
        logic       reset_low;
        logic [2:0] state;

        reset_low = `SM_PURSUIT.reset_local_n !== 1'b1;
        state     = `SM_PURSUIT.state;

        // reset closes the window and starts a new epoch
        if (reset_low) begin
            if (!in_reset) close_window("reset", `SM_PURSUIT.pursuit_descriptor);
            in_reset     = 1'b1;
            slot         = -1;
            slot_cycle   = -1;
            status_index = 0;
        end else begin
            if (in_reset) begin
                in_reset = 1'b0;
                epoch++;
            end

            // slot counter, checked against the pursuit controller's own
            if (`SM_TOP.slot_start === 1'b1) begin
                slot++;
                slot_cycle = 0;
            end else if (slot_cycle >= 0) begin
                slot_cycle++;
                if (slot_cycle < 511 && `SM_PURSUIT.slot_cycle != 9'(slot_cycle)) begin
                    errors++;
                    $display("SCHEDULE error epoch=%0d slot=%0d cycle=%0d: slot_cycle of the pursuit controller is %0d",
                             epoch, slot, slot_cycle, `SM_PURSUIT.slot_cycle);
                end
            end

            if (`SM_TOP.slot_start === 1'b1) begin
                close_window(state != STATE_IDLE ? "overrun" : "done", `SM_PURSUIT.pursuit_descriptor);
                if (`SM_PURSUIT.window_runs === 1'b1) begin
                    open_window = 1'b1;
                    window      = int'(`SM_PURSUIT.fill_descriptor[15:0]);
                    window_slot = slot;
                end
            end else if (open_window) begin
                if (`SM_PURSUIT.load_done === 1'b1 && state == STATE_LOAD) begin
                    load_done = slot_cycle;
                    loaded    = int'(`SM_PURSUIT.entry_count);
                end
                if (`SM_TOP.pick_valid === 1'b1) begin
                    if (picks < MAX_PICKS) pick_cycle[picks] = slot_cycle;
                    picks++;
                end
                for (int lane = 0; lane < LANES; lane++) begin
                    if (`SM_TOP.gram_valid[lane] === 1'b1) begin
                        gram_last[lane] = slot_cycle;
                        gram_count[lane]++;
                    end
                end
                if (|`SM_TOP.residual_valid === 1'b1) begin
                    residual_last = slot_cycle;
                    residual_count++;
                end
                if (`SM_TOP.pursuit_done === 1'b1) begin
                    pursuit_done = slot_cycle;
                    pick_count   = int'(`SM_TOP.pick_count);
                end
                if (`SM_TOP.solver_done === 1'b1 && state == STATE_SOLVE) begin
                    solver_done = slot_cycle;
                end
                if (`SM_TOP.pursuit_abort === 1'b1) begin
                    abort_cycle = slot_cycle;
                end
                if (`SM_SOLVER.write_valid === 1'b1 && `SM_RAM.write_address < 6'd16) begin
                    if (first_write < 0) first_write = slot_cycle;
                    last_write = slot_cycle;
                    writes++;
                end
            end

            // active-set RAM ports
            if (`SM_RAM.read_enable === 1'b1) begin
                $display("SCHEDULE ram epoch=%0d slot=%0d cycle=%0d port=read user=%s address=%0d",
                         epoch, slot, slot_cycle,
                         `SM_ADDER.result_read_enable === 1'b1 ? "pulse_adder" : "solver",
                         `SM_RAM.read_address);
            end
            if (`SM_RAM.write_enable === 1'b1) begin
                $display("SCHEDULE ram epoch=%0d slot=%0d cycle=%0d port=write user=%s address=%0d",
                         epoch, slot, slot_cycle,
                         `SM_SOLVER.write_valid === 1'b1 ? "solver" : "other",
                         `SM_RAM.write_address);
            end

            // status packet: three TUSER beats, word 0 first
            if (`SM_TOP.m_axis_tvalid === 1'b1) begin
                if (`SM_TOP.m_axis_tuser === 1'b1) begin
                    if (status_index < 3) status_word[status_index] = `SM_TOP.m_axis_tdata;
                    status_index++;
                    if (status_index == 3) begin
                        $display("SCHEDULE status epoch=%0d window=%0d word1=%0d cycles=%0d uncorrected=%0d",
                                 epoch, int'(status_word[0][15:0]), status_word[1],
                                 int'(status_word[1][28:20]), int'(status_word[2][0]));
                    end
                end else begin
                    status_index = 0;
                end
            end
        end
    end

    final begin
        if (!in_reset) close_window("end", `SM_PURSUIT.pursuit_descriptor);
        $display("SCHEDULE finish epochs=%0d errors=%0d", epoch + 1, errors);
    end

    `undef SM_TOP
    `undef SM_PURSUIT
    `undef SM_SOLVER
    `undef SM_RAM
    `undef SM_ADDER

endmodule
