// ============================================================================
// solver_pieces.sv - solver datapath pieces for size checks alone
// ============================================================================

// Copies of the release 1.4 solver's product, scale and operand-read logic,
// with registers on every port so that each piece is timed register to
// register as in the solver.

// ----------------------------------------------------------------------------
// Product stage: two lanes of eight 18 x 9 half products
// ----------------------------------------------------------------------------

module solver_products (
    input  logic                 clk,
    input  logic [1:0][35:0]     a_in,
    input  logic [1:0][35:0]     b_in,
    output logic [1:0][7:0][26:0] product
);

    logic [35:0] operand_a [2];
    logic [35:0] operand_b [2];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            operand_a[lane] <= a_in[lane];
            operand_b[lane] <= b_in[lane];
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            product[lane][0] <= 27'($signed(operand_a[lane][17:0])  * $signed({1'b0, operand_b[lane][8:0]}));
            product[lane][1] <= 27'($signed(operand_a[lane][17:0])  * $signed(operand_b[lane][17:9]));
            product[lane][2] <= 27'($signed(operand_a[lane][35:18]) * $signed({1'b0, operand_b[lane][26:18]}));
            product[lane][3] <= 27'($signed(operand_a[lane][35:18]) * $signed(operand_b[lane][35:27]));
            product[lane][4] <= 27'($signed(operand_a[lane][17:0])  * $signed({1'b0, operand_b[lane][26:18]}));
            product[lane][5] <= 27'($signed(operand_a[lane][17:0])  * $signed(operand_b[lane][35:27]));
            product[lane][6] <= 27'($signed(operand_a[lane][35:18]) * $signed({1'b0, operand_b[lane][8:0]}));
            product[lane][7] <= 27'($signed(operand_a[lane][35:18]) * $signed(operand_b[lane][17:9]));
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Scale stage: four 18 x 9 half products
// ----------------------------------------------------------------------------

module solver_scale_products (
    input  logic            clk,
    input  logic [17:0]     i_in,
    input  logic [17:0]     q_in,
    input  logic [17:0]     inverse_in,
    output logic [3:0][26:0] product
);

    logic [17:0] scale_i;
    logic [17:0] scale_q;
    logic [17:0] scale_inverse;

    always_ff @(posedge clk) begin
        scale_i       <= i_in;
        scale_q       <= q_in;
        scale_inverse <= inverse_in;
    end

    always_ff @(posedge clk) begin
        product[0] <= 27'($signed(scale_i) * $signed({1'b0, scale_inverse[8:0]}));
        product[1] <= 27'($signed(scale_i) * $signed({1'b0, scale_inverse[17:9]}));
        product[2] <= 27'($signed(scale_q) * $signed({1'b0, scale_inverse[8:0]}));
        product[3] <= 27'($signed(scale_q) * $signed({1'b0, scale_inverse[17:9]}));
    end

endmodule

// ----------------------------------------------------------------------------
// Operand stage: five reads of the entry, vector and inverse banks
// ----------------------------------------------------------------------------

module solver_operand_reads (
    input  logic             clk,
    input  logic [27:0][35:0] entry_in,
    input  logic [7:0][35:0] vector_in,
    input  logic [7:0][17:0] inverse_in,
    input  logic [35:0]      result_in,
    input  logic             result_valid_in,
    input  logic [1:0]       result_kind_in,
    input  logic [4:0]       result_target_in,
    input  logic [1:0]       lane_in,
    input  logic [1:0]       vector_select_in,
    input  logic [3:0][4:0]  index_in,
    input  logic [1:0]       base_kind_in,
    input  logic [4:0]       base_index_in,
    output logic [1:0][35:0] operand_a,
    output logic [1:0][35:0] operand_b,
    output logic [35:0]      operand_base
);

    localparam logic [1:0] KIND_ROW      = 2'd0;
    localparam logic [1:0] BASE_DIAGONAL = 2'd1;
    localparam logic [1:0] BASE_VECTOR   = 2'd2;

    logic [35:0] entry_value   [28];
    logic [35:0] entry_table   [32];
    logic [35:0] vector_value  [8];
    logic [17:0] inverse_value [8];
    logic [35:0] result_value;
    logic        result_valid;
    logic [1:0]  result_kind;
    logic [4:0]  result_target;
    logic        fetch_lane0;
    logic        fetch_lane1;
    logic        fetch_b0_vector;
    logic        fetch_b1_vector;
    logic [4:0]  fetch_a0;
    logic [4:0]  fetch_b0;
    logic [4:0]  fetch_a1;
    logic [4:0]  fetch_b1;
    logic [1:0]  fetch_base_kind;
    logic [4:0]  fetch_base_index;
    logic        forward_a0;
    logic        forward_b0;

    always_ff @(posedge clk) begin
        for (int e = 0; e < 28; e++) entry_value[e] <= entry_in[e];
        for (int k = 0; k < 8; k++) begin
            vector_value[k]  <= vector_in[k];
            inverse_value[k] <= inverse_in[k];
        end
        result_value     <= result_in;
        result_valid     <= result_valid_in;
        result_kind      <= result_kind_in;
        result_target    <= result_target_in;
        fetch_lane0      <= lane_in[0];
        fetch_lane1      <= lane_in[1];
        fetch_b0_vector  <= vector_select_in[0];
        fetch_b1_vector  <= vector_select_in[1];
        fetch_a0         <= index_in[0];
        fetch_b0         <= index_in[1];
        fetch_a1         <= index_in[2];
        fetch_b1         <= index_in[3];
        fetch_base_kind  <= base_kind_in;
        fetch_base_index <= base_index_in;
    end

    for (genvar e = 0; e < 32; e++) begin : g_entry_table
        if (e < 28) begin : g_used
            assign entry_table[e] = entry_value[e];
        end else begin : g_spare
            assign entry_table[e] = 36'd0;
        end
    end

    assign forward_a0 = result_valid && result_kind == KIND_ROW && result_target == fetch_a0;
    assign forward_b0 = result_valid && (fetch_b0_vector ? result_kind[1] && result_target[2:0] == fetch_b0[2:0] : result_kind == KIND_ROW && result_target == fetch_b0);

    always_ff @(posedge clk) begin
        if (!fetch_lane0) begin
            operand_a[0] <= 36'd0;
        end else if (forward_a0) begin
            operand_a[0] <= result_value;
        end else begin
            operand_a[0] <= entry_table[fetch_a0];
        end

        if (!fetch_lane0) begin
            operand_b[0] <= 36'd0;
        end else if (forward_b0) begin
            operand_b[0] <= result_value;
        end else if (fetch_b0_vector) begin
            operand_b[0] <= vector_value[fetch_b0[2:0]];
        end else begin
            operand_b[0] <= entry_table[fetch_b0];
        end

        if (!fetch_lane1) begin
            operand_a[1] <= 36'd0;
            operand_b[1] <= 36'd0;
        end else begin
            operand_a[1] <= entry_table[fetch_a1];
            operand_b[1] <= fetch_b1_vector ? vector_value[fetch_b1[2:0]] : entry_table[fetch_b1];
        end

        case (fetch_base_kind)
            BASE_DIAGONAL: operand_base <= {18'd0, inverse_value[fetch_base_index[2:0]]};
            BASE_VECTOR:   operand_base <= vector_value[fetch_base_index[2:0]];
            default:       operand_base <= entry_table[fetch_base_index];
        endcase
    end

endmodule
