// ============================================================================
// queue_monitor.sv - occupancy of the solver's write queue
// ============================================================================

`timescale 1ns / 1ps

`ifndef QUEUE_DUT
`define QUEUE_DUT penkridge_cfr_tb.dut
`endif

module queue_monitor;

    `define QM_SOLVER `QUEUE_DUT.u_solver

    localparam int DEPTH     = 6;
    localparam int MAX_PICKS = 8;

    wire clk = `QUEUE_DUT.clk;

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------

    int lanes;
    int cycle          = 0;
    int counted        = 0;
    int occupancy      = 0;
    int occupancy_max  = 0;
    int first_full     = -1;
    int full_cycles    = 0;
    int pushes_max     = 0;
    int lane_pushes    = 0;
    int bursts         = 0;
    int burst_row      = -1;
    int waiting_max    = 0;
    int burst_count    [MAX_PICKS];
    int burst_waiting  [MAX_PICKS];
    int burst_peak     [MAX_PICKS];
    int burst_pushes   [MAX_PICKS];

    initial begin
        lanes = $bits(`QM_SOLVER.push_valid) - 1;
        for (int k = 0; k < MAX_PICKS; k++) begin
            burst_count[k]   = 0;
            burst_waiting[k] = 0;
            burst_peak[k]    = 0;
            burst_pushes[k]  = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Occupancy after each cycle
    // ------------------------------------------------------------------------

    // The count is kept here from the push and pop strobes alone, so that it
    // cannot wrap with the RTL's 3-bit queue_count. Values are read at the
    // edge, before the edge's own register updates.
    always @(posedge clk) begin
        logic [7:0] push_valid;
        logic       pop;
        int         pushes;
        int         gram_pushes;
        int         row;
        int         waiting;

        cycle++;
        if (`QM_SOLVER.reset_n_q !== 1'b1 || `QM_SOLVER.clear === 1'b1) begin
            occupancy = 0;
            burst_row = -1;
        end else begin
            push_valid = 8'(`QM_SOLVER.push_valid);
            pop        = `QM_SOLVER.queue_pop;
            if ($isunknown(push_valid) || $isunknown(pop) || $isunknown(`QM_SOLVER.queue_count)) begin
                $display("QUEUE FAIL cycle=%0d: unknown push, pop or count", cycle);
                $fatal(1, "queue monitor: unknown strobe");
            end
            if (int'(`QM_SOLVER.queue_count) != occupancy) begin
                $display("QUEUE FAIL cycle=%0d: queue_count %0d, monitor %0d",
                         cycle, `QM_SOLVER.queue_count, occupancy);
                $fatal(1, "queue monitor: count differs");
            end

            // pick's burst of Gram entries
            gram_pushes = 0;
            row         = -1;
            for (int lane = 0; lane < lanes; lane++) begin
                if (push_valid[lane]) begin
                    gram_pushes++;
                    row = int'(`QM_SOLVER.gram_row[3*lane +: 3]);
                end
            end
            waiting = occupancy;
            if (gram_pushes > 0 && row != burst_row) begin
                burst_row = row;
                bursts++;
                burst_count[row]++;
                if (waiting > burst_waiting[row]) burst_waiting[row] = waiting;
                if (waiting > waiting_max) waiting_max = waiting;
            end

            pushes    = $countones(push_valid);
            occupancy = occupancy + pushes - int'(pop);
            counted++;
            lane_pushes += gram_pushes;

            if (gram_pushes > 0) begin
                if (occupancy > burst_peak[row]) burst_peak[row] = occupancy;
                if (gram_pushes > burst_pushes[row]) burst_pushes[row] = gram_pushes;
            end
            if (pushes > pushes_max) pushes_max = pushes;
            if (occupancy > occupancy_max) occupancy_max = occupancy;
            if (occupancy == DEPTH) begin
                full_cycles++;
                if (first_full < 0) first_full = cycle;
            end
            if (occupancy > DEPTH) begin
                $display("QUEUE FAIL cycle=%0d: occupancy %0d after %0d waiting, %0d pushed, %0d popped",
                         cycle, occupancy, waiting, pushes, pop);
                $fatal(1, "queue monitor: occupancy over %0d", DEPTH);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    final begin
        $display("QUEUE summary lanes=%0d cycles=%0d occupancy_max=%0d full_cycles=%0d first_full=%0d pushes_max=%0d gram_entries=%0d bursts=%0d burst_waiting_max=%0d",
                 lanes, counted, occupancy_max, full_cycles, first_full, pushes_max, lane_pushes,
                 bursts, waiting_max);
        for (int k = 1; k < MAX_PICKS; k++) begin
            $display("QUEUE pick=%0d bursts=%0d waiting_max=%0d occupancy_max=%0d pushes_max=%0d",
                     k, burst_count[k], burst_waiting[k], burst_peak[k], burst_pushes[k]);
        end
    end

    `undef QM_SOLVER

endmodule
