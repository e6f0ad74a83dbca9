// ============================================================================
// ICGx1_ASAP7_75t_L.v - simulation model of the clock gate cell
// ============================================================================

module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    // transparent while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
