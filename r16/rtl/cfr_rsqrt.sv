// ============================================================================
// cfr_rsqrt.sv - inverse square root, table and one Newton step
// ============================================================================

module cfr_rsqrt (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic        request_tag,
    input  logic [31:0] value,
    output logic        valid,
    output logic        valid_tag,
    output logic [16:0] mantissa,
    output logic [4:0]  shift
);

    logic       reset_n_q;
    logic [5:0] stage_valid;
    logic [5:0] stage_tag;
    logic [5:0] stage_load;
    logic [5:0] stage_clock;

    logic [4:0]  normal_shift;
    logic [31:0] normal_value;

    logic [17:0] q_1;
    logic [4:0]  shift_1;

    logic [32:0] estimate;
    logic [15:0] y0_2;
    logic [16:0] square_2;
    logic [17:0] q_2;
    logic [4:0]  shift_2;

    logic [26:0] product_low_3;
    logic [25:0] product_high_3;
    logic [15:0] y0_3;
    logic [4:0]  shift_3;

    logic [35:0] qs_sum;
    logic [18:0] u;
    logic [17:0] h_4;
    logic [15:0] y0_4;
    logic [4:0]  shift_4;

    logic [24:0] newton_low_5;
    logic [24:0] newton_high_5;
    logic [4:0]  shift_5;

    logic [33:0] newton_sum;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        reset_n_q <= reset_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            stage_valid <= '0;
            stage_tag   <= '0;
        end else begin
            stage_valid <= {stage_valid[4:0], request};
            stage_tag   <= {stage_tag[4:0], request_tag};
        end
    end

    assign valid     = stage_valid[5];
    assign valid_tag = stage_tag[5];

    // ------------------------------------------------------------------------
    // Stage clocks
    // ------------------------------------------------------------------------

    // Each stage loads only behind a request, which serves both clients.
    assign stage_load = {stage_valid[4:0], request};

    for (genvar stage = 0; stage < 6; stage++) begin : g_stage
        cfr_clock_gate u_gate (
            .clk       (clk),
            .enable    (stage_load[stage]),
            .scan_en   (scan_en),
            .gated_clk (stage_clock[stage])
        );
    end

    // ------------------------------------------------------------------------
    // Even normalization into 2^30 to 2^32
    // ------------------------------------------------------------------------

    always_comb begin
        normal_shift = 5'd30;
        for (int pair = 0; pair < 16; pair++) begin
            if (value[2*pair +: 2] != 2'b00) begin
                normal_shift = 5'(30 - 2 * pair);
            end
        end
        normal_value = value << normal_shift;
    end

    always_ff @(posedge stage_clock[0]) begin
        q_1     <= 18'(normal_value >> 14);
        shift_1 <= normal_shift;
    end

    // ------------------------------------------------------------------------
    // Seed table
    // ------------------------------------------------------------------------

    // Entry i holds y0 = round(2^18 / sqrt(i + 0.5)), ties up, and its square
    // rnd(y0 * y0, 15). Both were computed once by a short Python loop in
    // integers, y0 = (isqrt(2^39 // (2i + 1)) + 1) // 2, and typed in. Storing
    // the square saves a multiplier.
    always_comb begin
        case (q_1[17:12])
            6'd16: estimate = {16'd64535, 17'd127099};
            6'd17: estimate = {16'd62664, 17'd119836};
            6'd18: estimate = {16'd60947, 17'd113359};
            6'd19: estimate = {16'd59364, 17'd107547};
            6'd20: estimate = {16'd57898, 17'd102300};
            6'd21: estimate = {16'd56535, 17'd97540};
            6'd22: estimate = {16'd55265, 17'd93207};
            6'd23: estimate = {16'd54076, 17'd89240};
            6'd24: estimate = {16'd52961, 17'd85598};
            6'd25: estimate = {16'd51912, 17'd82240};
            6'd26: estimate = {16'd50923, 17'd79137};
            6'd27: estimate = {16'd49989, 17'd76260};
            6'd28: estimate = {16'd49104, 17'd73584};
            6'd29: estimate = {16'd48265, 17'd71091};
            6'd30: estimate = {16'd47467, 17'd68760};
            6'd31: estimate = {16'd46707, 17'd66575};
            6'd32: estimate = {16'd45983, 17'd64527};
            6'd33: estimate = {16'd45292, 17'd62603};
            6'd34: estimate = {16'd44630, 17'd60786};
            6'd35: estimate = {16'd43997, 17'd59074};
            6'd36: estimate = {16'd43390, 17'd57455};
            6'd37: estimate = {16'd42808, 17'd55924};
            6'd38: estimate = {16'd42248, 17'd54471};
            6'd39: estimate = {16'd41710, 17'd53092};
            6'd40: estimate = {16'd41192, 17'd51782};
            6'd41: estimate = {16'd40693, 17'd50535};
            6'd42: estimate = {16'd40211, 17'd49345};
            6'd43: estimate = {16'd39746, 17'd48210};
            6'd44: estimate = {16'd39297, 17'd47127};
            6'd45: estimate = {16'd38863, 17'd46092};
            6'd46: estimate = {16'd38443, 17'd45101};
            6'd47: estimate = {16'd38036, 17'd44151};
            6'd48: estimate = {16'd37642, 17'd43241};
            6'd49: estimate = {16'd37260, 17'd42368};
            6'd50: estimate = {16'd36889, 17'd41528};
            6'd51: estimate = {16'd36529, 17'd40722};
            6'd52: estimate = {16'd36179, 17'd39945};
            6'd53: estimate = {16'd35840, 17'd39200};
            6'd54: estimate = {16'd35509, 17'd38479};
            6'd55: estimate = {16'd35188, 17'd37787};
            6'd56: estimate = {16'd34875, 17'd37117};
            6'd57: estimate = {16'd34571, 17'd36473};
            6'd58: estimate = {16'd34274, 17'd35849};
            6'd59: estimate = {16'd33985, 17'd35247};
            6'd60: estimate = {16'd33703, 17'd34665};
            6'd61: estimate = {16'd33427, 17'd34099};
            6'd62: estimate = {16'd33159, 17'd33555};
            6'd63: estimate = {16'd32897, 17'd33027};
            default: estimate = {16'd0, 17'd0};
        endcase
    end

    always_ff @(posedge stage_clock[1]) begin
        y0_2     <= estimate[32:17];
        square_2 <= estimate[16:0];
        q_2      <= q_1;
        shift_2  <= shift_1;
    end

    // ------------------------------------------------------------------------
    // Newton step, u = rnd(q * s, 17) and h = 3 - u
    // ------------------------------------------------------------------------

    always_ff @(posedge stage_clock[2]) begin
        product_low_3  <= q_2 * square_2[8:0];
        product_high_3 <= q_2 * square_2[16:9];
        y0_3           <= y0_2;
        shift_3        <= shift_2;
    end

    assign qs_sum = {product_high_3, 9'd0} + {9'd0, product_low_3} + 36'd65536;
    assign u      = 19'(qs_sum >> 17);

    always_ff @(posedge stage_clock[3]) begin
        h_4     <= 18'(19'd196608 - u);
        y0_4    <= y0_3;
        shift_4 <= shift_3;
    end

    // ------------------------------------------------------------------------
    // Newton step, y = rnd(y0 * h, 17)
    // ------------------------------------------------------------------------

    always_ff @(posedge stage_clock[4]) begin
        newton_low_5  <= y0_4 * h_4[8:0];
        newton_high_5 <= y0_4 * h_4[17:9];
        shift_5       <= shift_4;
    end

    assign newton_sum = {newton_high_5, 9'd0} + {9'd0, newton_low_5} + 34'd65536;

    always_ff @(posedge stage_clock[5]) begin
        mantissa <= 17'(newton_sum >> 17);
        shift    <= shift_5;
    end

endmodule
