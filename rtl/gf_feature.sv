// ============================================================================
// gf_feature.sv: grid fitter dot features for the lanes
// ============================================================================

module gf_feature (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               enable,
    input  logic [2:0]         mode,
    input  logic [47:0]        word,
    input  logic [15:0]        anchor_x,
    input  logic [15:0]        anchor_y,
    input  logic signed [7:0]  reference_x,
    input  logic signed [7:0]  reference_y,
    output logic [143:0]       features,
    output logic               use_dot,
    output logic signed [16:0] along,
    output logic signed [16:0] across
);

    localparam logic [2:0] MODE_RAW    = 3'd1;
    localparam logic [2:0] MODE_CENTRE = 3'd2;
    localparam logic [2:0] MODE_POWER  = 3'd3;
    localparam logic [2:0] MODE_FOLD   = 3'd4;

    // ------------------------------------------------------------------------
    // Fields
    // ------------------------------------------------------------------------

    logic        [15:0] dot_x;
    logic        [15:0] dot_y;
    logic        [15:0] dot_field;
    logic signed [16:0] delta_x;
    logic signed [16:0] delta_y;
    logic signed [15:0] relative_x;
    logic signed [15:0] relative_y;
    logic signed [7:0]  target_u;
    logic signed [7:0]  target_v;
    logic signed [7:0]  vector_a;
    logic signed [7:0]  vector_b;

    assign dot_x      = word[15:0];
    assign dot_y      = word[31:16];
    assign dot_field  = word[47:32];
    assign delta_x    = $signed({1'b0, dot_x}) - $signed({1'b0, anchor_x});
    assign delta_y    = $signed({1'b0, dot_y}) - $signed({1'b0, anchor_y});
    assign relative_x = 16'(delta_x >>> 2);
    assign relative_y = 16'(delta_y >>> 2);
    assign target_u   = 8'(signed'(dot_field[6:0]));
    assign target_v   = 8'(signed'(dot_field[13:7]));
    assign vector_a   = signed'(dot_field[7:0]);
    assign vector_b   = signed'(dot_field[15:8]);

    // ------------------------------------------------------------------------
    // Small multipliers
    // ------------------------------------------------------------------------

    logic signed [15:0] left  [4];
    logic signed [7:0]  right [4];
    logic signed [23:0] product [4];

    always_comb begin
        case (mode)
            MODE_POWER: begin
                left[0]  = 16'(vector_a);
                right[0] = vector_a;
                left[1]  = 16'(vector_a);
                right[1] = vector_b;
                left[2]  = 16'(vector_b);
                right[2] = vector_b;
                left[3]  = 16'sd0;
                right[3] = 8'sd0;
            end
            MODE_FOLD: begin
                left[0]  = 16'(vector_a);
                right[0] = reference_x;
                left[1]  = 16'(vector_b);
                right[1] = reference_y;
                left[2]  = 16'(vector_b);
                right[2] = reference_x;
                left[3]  = 16'(vector_a);
                right[3] = reference_y;
            end
            default: begin
                left[0]  = relative_x;
                right[0] = target_u;
                left[1]  = relative_y;
                right[1] = target_u;
                left[2]  = relative_x;
                right[2] = target_v;
                left[3]  = relative_y;
                right[3] = target_v;
            end
        endcase
    end

    for (genvar index = 0; index < 4; index++) begin : g_product
        assign product[index] = left[index] * right[index];
    end

    // ------------------------------------------------------------------------
    // Feature registers
    // ------------------------------------------------------------------------

    // Slots: 0 one, 1 x, 2 y, 3 u, 4 v, 5 xu, 6 yu, 7 xv, 8 yv in fit mode.
    // Raw mode gives the unsigned dot position in slots 1 and 2, centre mode
    // its offset from the image centre in 1/256 pixel, power mode the
    // neighbour vector's a^2 - b^2 and 2ab in slots 5 and 6, fold mode the
    // vector itself in slots 3 and 4.
    logic signed [15:0] slot [9];

    always_comb begin
        slot[0] = 16'sd1;
        slot[1] = relative_x;
        slot[2] = relative_y;
        slot[3] = 16'(target_u);
        slot[4] = 16'(target_v);
        slot[5] = 16'(product[0] >>> 5);
        slot[6] = 16'(product[1] >>> 5);
        slot[7] = 16'(product[2] >>> 5);
        slot[8] = 16'(product[3] >>> 5);
        case (mode)
            MODE_RAW: begin
                slot[1] = signed'(dot_x);
                slot[2] = signed'(dot_y);
            end
            MODE_CENTRE: begin
                slot[1] = signed'({1'b0, dot_x[15:1]}) - 16'sd16384;
                slot[2] = signed'({1'b0, dot_y[15:1]}) - 16'sd16384;
            end
            MODE_FOLD: begin
                slot[3] = 16'(vector_a);
                slot[4] = 16'(vector_b);
            end
            MODE_POWER: begin
                slot[5] = 16'(product[0] - product[2]);
                slot[6] = 16'(product[1] <<< 1);
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            features <= 144'd0;
            use_dot  <= 1'b0;
            along    <= 17'sd0;
            across   <= 17'sd0;
        end else if (enable) begin
            for (int index = 0; index < 9; index++) begin
                features[16 * index +: 16] <= slot[index];
            end
            use_dot <= dot_field[15];
            along   <= 17'(product[0]) + 17'(product[1]);
            across  <= 17'(product[2]) - 17'(product[3]);
        end
    end

endmodule
