// ============================================================================
// memory_duty_monitor.sv - access cycles of each memory clock pin (run 601)
// ============================================================================
//
// A second top beside penkridge_cfr_tb. It reads the block through
// hierarchical references under MEMORY_DUTY_DUT, which the locked bench itself
// may not, and counts at every rising edge of the block's clock which memory
// ports read or write, per pin and, for the window RAMs, per role. A wrong path
// stops the elaboration, so a missing signal cannot count as no access.
//
// Two windows are counted. "run" is every rising edge from time 0 to the end
// of the run, the span that the sign-off's power check takes its activity
// from. "steady" starts at the first edge with an ingress write into a window
// RAM (the first sample of the first input window) and ends at the edge given
// by +memory_duty_to=CYCLE (edges are numbered from 0, as the bench numbers
// its cycles), or at the end of the run without it. At the end it prints one
// line per window, pin and role:
//
//   MEMORY_DUTY window=W pin=INSTANCE/PIN role=ROLE cycles=N
//   MEMORY_DUTY window=W span from=FIRST to=LAST cycles=N
//
// Role "access" is the port's enable (ce_in, ren_in or wen_in), "unknown" the
// cycles in which that enable is neither 0 nor 1, and "edges" the rising edges
// seen at the clock pin itself (every cycle without a gate).

`timescale 1ns / 1ps

`ifndef MEMORY_DUTY_DUT
`define MEMORY_DUTY_DUT penkridge_cfr_tb.dut
`endif

module memory_duty_monitor;

    localparam int EVENTS = 39;
    localparam int PINS   = 13;

    wire clk = `MEMORY_DUTY_DUT.clk;

    // ------------------------------------------------------------------------
    // Signals, one bit an event
    // ------------------------------------------------------------------------

    // window RAM r: rclk access, pursuit, correction, draining;
    //               wclk access, filling, correction
    `define MD_WIN(r) `MEMORY_DUTY_DUT.u_window_bank.g_ram[r].u_ram.u_macro
    `define MD_BANK   `MEMORY_DUTY_DUT.u_window_bank
    `define MD_KERNEL(i) `MEMORY_DUTY_DUT.lane[i].u_lane.u_kernel_ram.u_macro
    `define MD_ACTIVE `MEMORY_DUTY_DUT.u_solver.u_active_ram.u_macro
    `define MD_PULSE  `MEMORY_DUTY_DUT.u_pulse_adder.u_pulse_ram.u_macro

    // The enables are read at the edge, before the edge's own register
    // updates, as the macros sample them.
    function automatic logic [EVENTS-1:0] sample_events();
        logic [EVENTS-1:0] now;
        now[0]  = `MD_WIN(0).ren_in;
        now[1]  = `MD_BANK.loader_hit[0];
        now[2]  = `MD_BANK.adder_read_hit[0];
        now[3]  = `MD_BANK.egress_hit[0];
        now[4]  = `MD_WIN(0).wen_in;
        now[5]  = `MD_BANK.ingress_hit[0];
        now[6]  = `MD_BANK.adder_write_hit[0];
        now[7]  = `MD_WIN(1).ren_in;
        now[8]  = `MD_BANK.loader_hit[1];
        now[9]  = `MD_BANK.adder_read_hit[1];
        now[10] = `MD_BANK.egress_hit[1];
        now[11] = `MD_WIN(1).wen_in;
        now[12] = `MD_BANK.ingress_hit[1];
        now[13] = `MD_BANK.adder_write_hit[1];
        now[14] = `MD_WIN(2).ren_in;
        now[15] = `MD_BANK.loader_hit[2];
        now[16] = `MD_BANK.adder_read_hit[2];
        now[17] = `MD_BANK.egress_hit[2];
        now[18] = `MD_WIN(2).wen_in;
        now[19] = `MD_BANK.ingress_hit[2];
        now[20] = `MD_BANK.adder_write_hit[2];
        now[21] = `MD_WIN(3).ren_in;
        now[22] = `MD_BANK.loader_hit[3];
        now[23] = `MD_BANK.adder_read_hit[3];
        now[24] = `MD_BANK.egress_hit[3];
        now[25] = `MD_WIN(3).wen_in;
        now[26] = `MD_BANK.ingress_hit[3];
        now[27] = `MD_BANK.adder_write_hit[3];
        now[28] = `MD_KERNEL(0).ce_in;
        now[29] = `MD_KERNEL(0).ce_in & ~`MD_KERNEL(0).we_in;
        now[30] = `MD_KERNEL(0).ce_in & `MD_KERNEL(0).we_in;
        now[31] = `MD_KERNEL(1).ce_in;
        now[32] = `MD_KERNEL(1).ce_in & ~`MD_KERNEL(1).we_in;
        now[33] = `MD_KERNEL(1).ce_in & `MD_KERNEL(1).we_in;
        now[34] = `MD_ACTIVE.ren_in;
        now[35] = `MD_ACTIVE.wen_in;
        now[36] = `MD_PULSE.ce_in;
        now[37] = `MD_PULSE.ce_in & ~`MD_PULSE.we_in;
        now[38] = `MD_PULSE.ce_in & `MD_PULSE.we_in;
        return now;
    endfunction

    // the enable of each pin, in the order of pin_name
    localparam int ACCESS_EVENT [PINS] = '{0, 4, 7, 11, 14, 18, 21, 25, 28, 31, 34, 35, 36};

    // ------------------------------------------------------------------------
    // Names
    // ------------------------------------------------------------------------

    string pin_name [PINS];
    int    event_pin [EVENTS];
    string event_role [EVENTS];

    initial begin
        for (int r = 0; r < 4; r++) begin
            pin_name[2 * r]     = $sformatf("u_window_bank.g_ram[%0d].u_ram.u_macro/rclk", r);
            pin_name[2 * r + 1] = $sformatf("u_window_bank.g_ram[%0d].u_ram.u_macro/wclk", r);
            event_pin[7 * r]     = 2 * r;     event_role[7 * r]     = "access";
            event_pin[7 * r + 1] = 2 * r;     event_role[7 * r + 1] = "pursuit";
            event_pin[7 * r + 2] = 2 * r;     event_role[7 * r + 2] = "correction";
            event_pin[7 * r + 3] = 2 * r;     event_role[7 * r + 3] = "draining";
            event_pin[7 * r + 4] = 2 * r + 1; event_role[7 * r + 4] = "access";
            event_pin[7 * r + 5] = 2 * r + 1; event_role[7 * r + 5] = "filling";
            event_pin[7 * r + 6] = 2 * r + 1; event_role[7 * r + 6] = "correction";
        end
        for (int i = 0; i < 2; i++) begin
            pin_name[8 + i] = $sformatf("lane[%0d].u_lane.u_kernel_ram.u_macro/clk", i);
            event_pin[28 + 3 * i] = 8 + i; event_role[28 + 3 * i] = "access";
            event_pin[29 + 3 * i] = 8 + i; event_role[29 + 3 * i] = "read";
            event_pin[30 + 3 * i] = 8 + i; event_role[30 + 3 * i] = "write";
        end
        pin_name[10] = "u_solver.u_active_ram.u_macro/rclk";
        pin_name[11] = "u_solver.u_active_ram.u_macro/wclk";
        pin_name[12] = "u_pulse_adder.u_pulse_ram.u_macro/clk";
        event_pin[34] = 10; event_role[34] = "access";
        event_pin[35] = 11; event_role[35] = "access";
        event_pin[36] = 12; event_role[36] = "access";
        event_pin[37] = 12; event_role[37] = "read";
        event_pin[38] = 12; event_role[38] = "write";
    end

    // ------------------------------------------------------------------------
    // Counting, at every rising edge of the block's clock
    // ------------------------------------------------------------------------

    // window 0 is the whole run, window 1 the steady part
    longint unsigned cycles        [2];
    longint unsigned first         [2];
    longint unsigned last          [2];
    longint unsigned event_count   [2][EVENTS];
    longint unsigned unknown_count [2][PINS];
    longint unsigned edge_count    [2][PINS];
    longint unsigned edge_pending  [PINS];

    longint unsigned cycle   = 0;
    longint unsigned stop_at = '1;
    bit              started = 1'b0;
    bit              counted [2] = '{1'b0, 1'b0};

    initial begin
        if (!$value$plusargs("memory_duty_to=%d", stop_at)) stop_at = '1;
    end

    always @(posedge clk) begin
        logic [EVENTS-1:0] now;
        logic              enable;
        now = sample_events();
        if (!started && (|`MD_BANK.ingress_hit) === 1'b1) begin
            started  = 1'b1;
            first[1] = cycle;
        end
        counted[0] = 1'b1;
        counted[1] = started && cycle <= stop_at;
        for (int w = 0; w < 2; w++) begin
            if (counted[w]) begin
                if (cycles[w] == 0) first[w] = cycle;
                cycles[w]++;
                last[w] = cycle;
                for (int e = 0; e < EVENTS; e++) begin
                    if (now[e] === 1'b1) event_count[w][e]++;
                end
                for (int p = 0; p < PINS; p++) begin
                    enable = now[ACCESS_EVENT[p]];
                    if (enable !== 1'b0 && enable !== 1'b1) unknown_count[w][p]++;
                end
            end
        end
        cycle++;
    end

    // Rising edges at the pins themselves. A gated pin rises in the same time
    // step as the clock, in an order that the language leaves open, so each
    // pin's edges wait for the clock's falling edge and join the windows in
    // which that cycle was counted.
    `define MD_EDGES(p, path) \
        always @(posedge path) edge_pending[p]++;
    `MD_EDGES(0,  `MD_WIN(0).rclk)
    `MD_EDGES(1,  `MD_WIN(0).wclk)
    `MD_EDGES(2,  `MD_WIN(1).rclk)
    `MD_EDGES(3,  `MD_WIN(1).wclk)
    `MD_EDGES(4,  `MD_WIN(2).rclk)
    `MD_EDGES(5,  `MD_WIN(2).wclk)
    `MD_EDGES(6,  `MD_WIN(3).rclk)
    `MD_EDGES(7,  `MD_WIN(3).wclk)
    `MD_EDGES(8,  `MD_KERNEL(0).clk)
    `MD_EDGES(9,  `MD_KERNEL(1).clk)
    `MD_EDGES(10, `MD_ACTIVE.rclk)
    `MD_EDGES(11, `MD_ACTIVE.wclk)
    `MD_EDGES(12, `MD_PULSE.clk)

    always @(negedge clk) begin
        for (int p = 0; p < PINS; p++) begin
            for (int w = 0; w < 2; w++) begin
                if (counted[w]) edge_count[w][p] += edge_pending[p];
            end
            edge_pending[p] = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    final begin
        static string window_name [2] = '{"run", "steady"};
        // the bench may finish in the time step of the last falling edge,
        // before the block above has taken that cycle's edges
        for (int p = 0; p < PINS; p++) begin
            for (int w = 0; w < 2; w++) begin
                if (counted[w]) edge_count[w][p] += edge_pending[p];
            end
            edge_pending[p] = 0;
        end
        for (int w = 0; w < 2; w++) begin
            if (cycles[w] == 0) begin
                $display("MEMORY_DUTY window=%s span none cycles=0", window_name[w]);
                continue;
            end
            $display("MEMORY_DUTY window=%s span from=%0d to=%0d cycles=%0d",
                     window_name[w], first[w], last[w], cycles[w]);
            for (int p = 0; p < PINS; p++) begin
                for (int e = 0; e < EVENTS; e++) begin
                    if (event_pin[e] == p) begin
                        $display("MEMORY_DUTY window=%s pin=%s role=%s cycles=%0d",
                                 window_name[w], pin_name[p], event_role[e], event_count[w][e]);
                    end
                end
                $display("MEMORY_DUTY window=%s pin=%s role=unknown cycles=%0d",
                         window_name[w], pin_name[p], unknown_count[w][p]);
                $display("MEMORY_DUTY window=%s pin=%s role=edges cycles=%0d",
                         window_name[w], pin_name[p], edge_count[w][p]);
            end
        end
    end

    `undef MD_EDGES
    `undef MD_WIN
    `undef MD_BANK
    `undef MD_KERNEL
    `undef MD_ACTIVE
    `undef MD_PULSE

endmodule
