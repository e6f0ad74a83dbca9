// ============================================================================
// reset_phase_monitor.sv - phase of each gated unit at each reset
// ============================================================================
//
// A second top beside penkridge_cfr_tb, read through hierarchical references.
// At the edge in which a unit first samples its own reset register low, it
// prints how many edges ago the unit was last active:
//
//   RESET_PHASE reset=N cycle=C unit=UNIT phase=PHASE last=EDGES
//
// Activity is the union of the stage valid bits and state decodes that feed
// release 1.6's gate enables, read from signals that release 1.5 already
// has, so the monitor runs on both releases. A unit is busy when it was
// active within BUSY_EDGES edges and idle when it was not within IDLE_EDGES.
// The pick tree between two selections (19 edges) therefore reads as idle.
// The egress counts its drain sequencer, which also runs in the empty drains
// after reset. Resets are numbered from the first fall after the start.

`timescale 1ns / 1ps

`ifndef RESET_PHASE_DUT
`define RESET_PHASE_DUT penkridge_cfr_tb.dut
`endif

module reset_phase_monitor;

    localparam int UNITS       = 9;
    localparam int BUSY_EDGES  = 8;
    localparam int IDLE_EDGES  = 12;
    localparam int NEVER       = 1 << 20;

    wire clk = `RESET_PHASE_DUT.clk;

    `define RP_DUT    `RESET_PHASE_DUT
    `define RP_LANE(i) `RESET_PHASE_DUT.lane[i].u_lane
    `define RP_LANE_ACTIVE(i) \
        now[3] |= `RP_LANE(i).stream_valid | `RP_LANE(i).operand_valid \
                | `RP_LANE(i).offset_valid | `RP_LANE(i).kernel_valid \
                | `RP_LANE(i).product_valid | `RP_LANE(i).rounded_valid \
                | `RP_LANE(i).update_valid | `RP_LANE(i).square_valid;
    `define RP_PURSUIT `RESET_PHASE_DUT.u_pursuit_ctrl
    `define RP_SOLVER  `RESET_PHASE_DUT.u_solver
    `define RP_ADDER   `RESET_PHASE_DUT.u_pulse_adder
    `define RP_EGRESS  `RESET_PHASE_DUT.u_egress

    string names [UNITS] = '{"ingress", "config", "loader", "lanes", "pick tree",
                             "pursuit controller", "solver and inverse root",
                             "pulse adder", "egress"};

    // ------------------------------------------------------------------------
    // Activity and reset of each unit
    // ------------------------------------------------------------------------

    // Read at the edge, before the edge's own register updates
    function automatic logic [UNITS-1:0] activity();
        logic [UNITS-1:0] now;
        now[0] = `RP_DUT.u_ingress.sample_accept | `RP_DUT.u_ingress.square_valid
               | `RP_DUT.u_ingress.magnitude_valid | `RP_DUT.u_ingress.candidate_valid
               | `RP_DUT.u_ingress.insert_valid;
        now[1] = `RP_DUT.u_config.config_beat | (|`RP_DUT.u_config.commit_select)
               | `RP_DUT.u_config.kernel_write_enable | `RP_DUT.u_config.taps_write_enable;
        now[2] = `RP_DUT.u_loader.loader_read_enable | (|`RP_DUT.u_loader.stage_valid);
        now[3] = 1'b0;
        `RP_LANE_ACTIVE(0)
        `RP_LANE_ACTIVE(1)
        now[4] = (`RP_PURSUIT.state == 3'd1 && `RP_PURSUIT.load_done)
               | (`RP_PURSUIT.state == 3'd2 && `RP_PURSUIT.select_timer >= 6'd2
                  && `RP_PURSUIT.select_timer <= 6'd4);
        now[5] = `RP_PURSUIT.state != 3'd0;
        now[6] = `RP_SOLVER.issue | `RP_SOLVER.fetch_valid | `RP_SOLVER.operand_valid
               | `RP_SOLVER.product_valid | `RP_SOLVER.sum_valid | `RP_SOLVER.scale_valid
               | `RP_SOLVER.result_valid | `RP_SOLVER.amplitude_valid
               | (|`RP_SOLVER.u_rsqrt.stage_valid);
        now[7] = `RP_ADDER.capture_valid | `RP_ADDER.issue_valid | `RP_ADDER.valid_1
               | `RP_ADDER.valid_2 | `RP_ADDER.valid_3 | `RP_ADDER.valid_4
               | `RP_ADDER.valid_5 | `RP_ADDER.valid_6;
        now[8] = `RP_EGRESS.drain_running | `RP_EGRESS.valid_1 | `RP_EGRESS.valid_2;
        return now;
    endfunction

    // The pick tree has no reset and takes the pursuit controller's
    function automatic logic [UNITS-1:0] reset_registers();
        logic [UNITS-1:0] now;
        now[0] = `RP_DUT.u_ingress.reset_local_n;
        now[1] = `RP_DUT.u_config.reset_local_n;
        now[2] = `RP_DUT.u_loader.reset_local_n;
        now[3] = `RP_LANE(0).reset_local_n & `RP_LANE(1).reset_local_n;
        now[4] = `RP_PURSUIT.reset_local_n;
        now[5] = `RP_PURSUIT.reset_local_n;
        now[6] = `RP_SOLVER.reset_n_q;
        now[7] = `RP_ADDER.reset_local_n;
        now[8] = `RP_EGRESS.reset_local_n;
        return now;
    endfunction

    // ------------------------------------------------------------------------
    // Phase at each falling reset
    // ------------------------------------------------------------------------

    int               cycle = 0;
    int               since [UNITS];
    int               resets [UNITS];
    logic [UNITS-1:0] released = '0;

    initial begin
        for (int u = 0; u < UNITS; u++) begin
            since[u]  = NEVER;
            resets[u] = 0;
        end
    end

    always @(posedge clk) begin
        logic [UNITS-1:0] active;
        logic [UNITS-1:0] running;
        string            phase;
        active  = activity();
        running = reset_registers();
        for (int u = 0; u < UNITS; u++) begin
            if (active[u] === 1'b1) begin
                since[u] = 0;
            end
            if (released[u] && running[u] === 1'b0) begin
                phase = since[u] <= BUSY_EDGES ? "busy" : since[u] >= IDLE_EDGES ? "idle" : "unclear";
                $display("RESET_PHASE reset=%0d cycle=%0d unit=%s phase=%s last=%0d",
                         resets[u], cycle, names[u], phase, since[u] >= NEVER ? -1 : since[u]);
                resets[u]++;
            end
            released[u] = running[u] === 1'b1;
            if (since[u] < NEVER) begin
                since[u]++;
            end
        end
        cycle++;
    end

    `undef RP_DUT
    `undef RP_LANE
    `undef RP_LANE_ACTIVE
    `undef RP_PURSUIT
    `undef RP_SOLVER
    `undef RP_ADDER
    `undef RP_EGRESS

endmodule
