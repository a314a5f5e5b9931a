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
    output logic [143:16]      features,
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
    logic signed [14:0] relative_x;
    logic signed [14:0] relative_y;
    logic signed [7:0]  target_u;
    logic signed [7:0]  target_v;
    logic signed [7:0]  vector_a;
    logic signed [7:0]  vector_b;

    // Relative positions are (dot - anchor) >>> 2 of 16-bit values, so they
    // fit 15 bits.
    assign dot_x      = word[15:0];
    assign dot_y      = word[31:16];
    assign dot_field  = word[47:32];
    assign delta_x    = $signed({1'b0, dot_x}) - $signed({1'b0, anchor_x});
    assign delta_y    = $signed({1'b0, dot_y}) - $signed({1'b0, anchor_y});
    assign relative_x = 15'(delta_x >>> 2);
    assign relative_y = 15'(delta_y >>> 2);
    assign target_u   = 8'(signed'(dot_field[6:0]));
    assign target_v   = 8'(signed'(dot_field[13:7]));
    assign vector_a   = signed'(dot_field[7:0]);
    assign vector_b   = signed'(dot_field[15:8]);

    // ------------------------------------------------------------------------
    // Small multipliers
    // ------------------------------------------------------------------------

    // Two left and two right operands give the four products of every mode:
    // fit x u, y u, x v, y v; power a a, b a, a b, b b; fold a rx, b rx, a ry,
    // b ry.
    logic               vector_mode;
    logic signed [14:0] left_x;
    logic signed [14:0] left_y;
    logic signed [7:0]  right_u;
    logic signed [7:0]  right_v;
    logic signed [22:0] product_xu;
    logic signed [22:0] product_yu;
    logic signed [22:0] product_xv;
    logic signed [22:0] product_yv;
    logic signed [16:0] outer_sum;

    assign vector_mode = (mode == MODE_POWER) || (mode == MODE_FOLD);
    assign left_x      = vector_mode ? 15'(vector_a) : relative_x;
    assign left_y      = vector_mode ? 15'(vector_b) : relative_y;

    always_comb begin
        case (mode)
            MODE_POWER: begin
                right_u = vector_a;
                right_v = vector_b;
            end
            MODE_FOLD: begin
                right_u = reference_x;
                right_v = reference_y;
            end
            default: begin
                right_u = target_u;
                right_v = target_v;
            end
        endcase
    end

    assign product_xu = left_x * right_u;
    assign product_yu = left_y * right_u;
    assign product_xv = left_x * right_v;
    assign product_yv = left_y * right_v;

    // a rx + b ry in fold mode, a^2 - b^2 in power mode
    assign outer_sum = (mode == MODE_POWER) ? 17'(product_xu) - 17'(product_yv)
                                            : 17'(product_xu) + 17'(product_yv);

    // ------------------------------------------------------------------------
    // Feature registers
    // ------------------------------------------------------------------------

    // Slots: 0 one, 1 x, 2 y, 3 u, 4 v, 5 xu, 6 yu, 7 xv, 8 yv in fit mode.
    // Slot 0 is a constant in the lanes. Raw mode gives the unsigned dot
    // position in slots 1 and 2, centre mode its offset from the image centre
    // in 1/256 pixel, power mode the neighbour vector's a^2 - b^2 and 2ab in
    // slots 5 and 6, fold mode the vector itself in slots 3 and 4.
    logic signed [15:0] slot_x;
    logic signed [15:0] slot_y;
    logic signed [7:0]  slot_u;
    logic signed [7:0]  slot_v;
    logic signed [15:0] slot_xu;
    logic signed [15:0] slot_yu;
    logic signed [15:0] slot_xv;
    logic signed [15:0] slot_yv;
    logic signed [15:0] next_x;
    logic signed [15:0] next_y;

    always_comb begin
        case (mode)
            MODE_RAW: begin
                next_x = signed'(dot_x);
                next_y = signed'(dot_y);
            end
            MODE_CENTRE: begin
                next_x = signed'({1'b0, dot_x[15:1]}) - 16'sd16384;
                next_y = signed'({1'b0, dot_y[15:1]}) - 16'sd16384;
            end
            default: begin
                next_x = 16'(relative_x);
                next_y = 16'(relative_y);
            end
        endcase
    end

    // Slots x, y, u and xu and the fold sums are read only in the cycle after
    // a load, so they take no hold multiplexer. The others also serve the
    // second half of a double sum.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_x  <= 16'sd0;
            slot_y  <= 16'sd0;
            slot_u  <= 8'sd0;
            slot_xu <= 16'sd0;
            along   <= 17'sd0;
            across  <= 17'sd0;
        end else begin
            slot_x  <= next_x;
            slot_y  <= next_y;
            slot_u  <= (mode == MODE_FOLD) ? vector_a : target_u;
            slot_xu <= (mode == MODE_POWER) ? 16'(outer_sum) : 16'(product_xu >>> 5);
            along   <= outer_sum;
            across  <= 17'(product_yu) - 17'(product_xv);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_v  <= 8'sd0;
            slot_yu <= 16'sd0;
            slot_xv <= 16'sd0;
            slot_yv <= 16'sd0;
            use_dot <= 1'b0;
        end else if (enable) begin
            slot_v  <= (mode == MODE_FOLD) ? vector_b : target_v;
            slot_yu <= (mode == MODE_POWER) ? 16'(product_yu <<< 1) : 16'(product_yu >>> 5);
            slot_xv <= 16'(product_xv >>> 5);
            slot_yv <= 16'(product_yv >>> 5);
            use_dot <= dot_field[15];
        end
    end

    assign features = {slot_yv, slot_xv, slot_yu, slot_xu, 16'(slot_v), 16'(slot_u), slot_y, slot_x};

endmodule
