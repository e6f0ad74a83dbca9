// ============================================================================
// egress_hold_tb.sv - output word held after each status packet
// ============================================================================

`timescale 1ns / 1ps

module egress_hold_tb;

    // The locked testbench runs the case and checks every beat
    penkridge_cfr_tb bench ();

    // ------------------------------------------------------------------------
    // Word held between packets
    // ------------------------------------------------------------------------

    // The egress loads its word register for a status word or a window RAM
    // read, and for nothing else. After a status packet's last beat it keeps
    // that word until the next drain reads, so m_axis_tdata shows the last
    // status word, under the symmetric output rule, until the next beat or
    // the next reset. A load in between changes no beat, only this value.
    function automatic logic [15:0] symmetric(input logic [15:0] part);
        return {part[15:1], part[0] | (part == 16'h8000)};
    endfunction

    logic        after_packet = 1'b0;
    logic [31:0] held;
    int          cycle        = 0;
    int          held_cycles  = 0;
    int          spans        = 0;

    always @(posedge bench.clk) begin
        if (!bench.rst_n) begin
            after_packet = 1'b0;
        end else if (bench.m_axis_tvalid === 1'b1) begin
            after_packet = bench.m_axis_tuser === 1'b1 && bench.m_axis_tlast === 1'b1;
            if (after_packet) begin
                held = {symmetric(bench.m_axis_tdata[31:16]), symmetric(bench.m_axis_tdata[15:0])};
                spans++;
            end
        end else if (after_packet) begin
            held_cycles++;
            if (held_cycles == 1) begin
                $display("HOLD first checked cycle %0d", cycle);
            end
            if (bench.m_axis_tdata !== held) begin
                $display("HOLD FAIL cycle %0d: m_axis_tdata %08h after status word %08h",
                         cycle, bench.m_axis_tdata, held);
                $error("egress_hold_tb: output word changed between packets in cycle %0d", cycle);
                after_packet = 1'b0;
            end
        end
        cycle++;
    end

endmodule
