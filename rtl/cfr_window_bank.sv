// ============================================================================
// cfr_window_bank.sv - four window RAMs and their port multiplexers
// ============================================================================

module cfr_window_bank (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        ingress_write_enable,
    input  logic [1:0]  ingress_write_ram,
    input  logic [6:0]  ingress_write_address,
    input  logic [63:0] ingress_write_data,
    input  logic [63:0] ingress_write_mask,

    input  logic        loader_read_enable,
    input  logic [1:0]  loader_read_ram,
    input  logic [6:0]  loader_read_address,
    output logic [63:0] loader_read_data,

    input  logic        adder_read_enable,
    input  logic [1:0]  adder_read_ram,
    input  logic [6:0]  adder_read_address,
    output logic [63:0] adder_read_data,

    input  logic        adder_write_enable,
    input  logic [1:0]  adder_write_ram,
    input  logic [6:0]  adder_write_address,
    input  logic [63:0] adder_write_data,
    input  logic [63:0] adder_write_mask,

    input  logic        egress_read_enable,
    input  logic [1:0]  egress_read_ram,
    input  logic [6:0]  egress_read_address,
    output logic [63:0] egress_read_data
);

    logic reset_local_n;

    always_ff @(posedge clk) begin
        reset_local_n <= reset_n;
    end

    // ========================================================================
    // Port selection per RAM
    // ========================================================================

    logic [3:0]  loader_hit;
    logic [3:0]  adder_read_hit;
    logic [3:0]  egress_hit;
    logic [3:0]  ingress_hit;
    logic [3:0]  adder_write_hit;

    logic [3:0]  ram_read_enable;
    logic [6:0]  ram_read_address  [4];
    logic [63:0] ram_read_data     [4];
    logic [3:0]  ram_write_enable;
    logic [6:0]  ram_write_address [4];
    logic [63:0] ram_write_data    [4];
    logic [63:0] ram_write_mask    [4];

    for (genvar r = 0; r < 4; r++) begin : g_ram
        assign loader_hit[r]      = loader_read_enable & (loader_read_ram == 2'(r));
        assign adder_read_hit[r]  = adder_read_enable & (adder_read_ram == 2'(r));
        assign egress_hit[r]      = egress_read_enable & (egress_read_ram == 2'(r));
        assign ingress_hit[r]     = ingress_write_enable & (ingress_write_ram == 2'(r));
        assign adder_write_hit[r] = adder_write_enable & (adder_write_ram == 2'(r));

        // at most one reader a RAM, so the address is an AND-OR
        assign ram_read_enable[r]  = loader_hit[r] | adder_read_hit[r] | egress_hit[r];
        assign ram_read_address[r] = ({7{loader_hit[r]}} & loader_read_address)
                                   | ({7{adder_read_hit[r]}} & adder_read_address)
                                   | ({7{egress_hit[r]}} & egress_read_address);

        assign ram_write_enable[r]  = ingress_hit[r] | adder_write_hit[r];
        assign ram_write_address[r] = adder_write_hit[r] ? adder_write_address : ingress_write_address;
        assign ram_write_data[r]    = adder_write_hit[r] ? adder_write_data : ingress_write_data;
        assign ram_write_mask[r]    = adder_write_hit[r] ? adder_write_mask : ingress_write_mask;

        cfr_window_ram u_ram (
            .clk           (clk),
            .read_enable   (ram_read_enable[r]),
            .read_address  (ram_read_address[r]),
            .read_data     (ram_read_data[r]),
            .write_enable  (ram_write_enable[r]),
            .write_address (ram_write_address[r]),
            .write_data    (ram_write_data[r]),
            .write_mask    (ram_write_mask[r])
        );
    end

    // ========================================================================
    // Read data return
    // ========================================================================

    logic [1:0] loader_ram_last;
    logic [1:0] adder_ram_last;
    logic [1:0] egress_ram_last;

    always_ff @(posedge clk) begin
        loader_ram_last <= loader_read_ram;
        adder_ram_last  <= adder_read_ram;
        egress_ram_last <= egress_read_ram;
    end

    assign loader_read_data = ram_read_data[loader_ram_last];
    assign adder_read_data  = ram_read_data[adder_ram_last];
    assign egress_read_data = ram_read_data[egress_ram_last];

    // ========================================================================
    // Schedule checks
    // ========================================================================

    // The slot schedule keeps users on different RAMs. A clash would lose a
    // read or a write, so it is flagged here rather than arbitrated.
    always_ff @(posedge clk) begin
        if (reset_local_n) begin
            assert ((loader_hit & adder_read_hit) == 4'd0);
            assert ((loader_hit & egress_hit) == 4'd0);
            assert ((adder_read_hit & egress_hit) == 4'd0);
            assert ((ingress_hit & adder_write_hit) == 4'd0);
        end
    end

endmodule
