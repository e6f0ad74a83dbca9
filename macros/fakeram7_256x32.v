// ============================================================================
// fakeram7_256x32.v - simulation model of the kernel RAM macro
// ============================================================================

module fakeram7_256x32 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [31:0] wd_in,
    output reg [31:0] rd_out
);

    reg [31:0] memory [0:255];

    // one port: a write cycle leaves the read data unchanged
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
