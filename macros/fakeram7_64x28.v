// ============================================================================
// fakeram7_64x28.v - simulation model of the pulse RAM macro
// ============================================================================

module fakeram7_64x28 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [5:0]  addr_in,
    input      [27:0] wd_in,
    output reg [27:0] rd_out
);

    reg [27:0] memory [0:63];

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
