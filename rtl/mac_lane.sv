// ============================================================================
// mac_lane.sv: transform lane, multiply-accumulate and neighbour search
// ============================================================================

module mac_lane (
    input  logic               clk,
    input  logic               rst_n,

    // Operand sources
    input  logic [143:16]      features,
    input  logic [15:0]        constant_a,
    input  logic [15:0]        constant_b,
    input  logic [4:0]         select_a,
    input  logic [4:0]         select_b,

    // Multiply-accumulate control
    input  logic [1:0]         operation,
    input  logic               negate,
    input  logic               write_enable,
    input  logic [2:0]         write_register,
    input  logic [1:0]         write_shift,
    input  logic               capture,
    input  logic               clear,

    // Neighbour search
    input  logic               search_clear,
    input  logic               search_query,
    input  logic               search_valid,

    output logic signed [39:0] accumulator,
    output logic signed [15:0] shifted,
    output logic [31:0]        query_position,
    output logic signed [7:0]  neighbour_x,
    output logic signed [7:0]  neighbour_y
);

    localparam logic [1:0] OP_IDLE           = 2'd0;
    localparam logic [1:0] OP_ACCUMULATE     = 2'd2;
    localparam logic [4:0] SOURCE_CONSTANT_A = 5'd9;
    localparam logic [4:0] SOURCE_CONSTANT_B = 5'd10;
    localparam logic [4:0] SOURCE_REGISTER   = 5'd16;

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    // R0 and R1 capture the feature bus x and y of the lane's own dot. R2 to
    // R4 take the accumulator through a saturating shift.
    logic signed [15:0] registers [5];
    logic signed [39:0] shift_source;
    logic signed [39:0] shift_result;
    logic               overflow;

    always_comb begin
        case (write_shift)
            2'd0:    shift_result = accumulator >>> 13;
            2'd1:    shift_result = accumulator >>> 14;
            2'd2:    shift_result = accumulator >>> 15;
            default: shift_result = accumulator >>> 16;
        endcase
    end

    assign shift_source = shift_result;
    assign overflow     = (shift_source[39:15] != {25{1'b0}}) && (shift_source[39:15] != {25{1'b1}});
    assign shifted      = overflow ? (shift_source[39] ? 16'sh8000 : 16'sh7FFF) : shift_source[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 5; index++) begin
                registers[index] <= 16'sd0;
            end
        end else begin
            if (capture) begin
                registers[0] <= features[16 +: 16];
                registers[1] <= features[32 +: 16];
            end
            for (int index = 2; index < 5; index++) begin
                if (write_enable && (write_register == 3'(index))) begin
                    registers[index] <= shifted;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Operand stage
    // ------------------------------------------------------------------------

    logic signed [15:0] source_a;
    logic signed [15:0] source_b;
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;

    // Only the sources the lane control issues are wired. Slot 0, the
    // constant one, is not on the feature bus.
    always_comb begin
        source_a = 16'sd0;
        source_b = (select_b == 5'd0) ? 16'sd1 : 16'sd0;
        for (int slot = 1; slot < 9; slot++) begin
            source_a |= (select_a == 5'(slot)) ? features[16 * slot +: 16] : 16'sd0;
            source_b |= (select_b == 5'(slot)) ? features[16 * slot +: 16] : 16'sd0;
        end
        for (int index = 0; index < 5; index++) begin
            source_a |= (select_a == SOURCE_REGISTER + 5'(index)) ? registers[index] : 16'sd0;
        end
        source_a |= (select_a == SOURCE_CONSTANT_A) ? constant_a : 16'sd0;
        source_a |= (select_a == SOURCE_CONSTANT_B) ? constant_b : 16'sd0;
        source_b |= (select_b == SOURCE_CONSTANT_A) ? constant_a : 16'sd0;
        source_b |= (select_b == SOURCE_CONSTANT_B) ? constant_b : 16'sd0;
        source_b |= (select_b == SOURCE_REGISTER + 5'd2) ? registers[2] : 16'sd0;
    end

    logic        [1:0]  stage1_operation;
    logic        [1:0]  stage2_operation;

    // Operands and product load every cycle without a hold multiplexer. Only
    // a stage whose operation is not idle passes its value on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a        <= 16'sd0;
            operand_b        <= 16'sd0;
            stage1_operation <= OP_IDLE;
        end else begin
            stage1_operation <= operation;
            operand_a        <= negate ? -source_a : source_a;
            operand_b        <= source_b;
        end
    end

    // ------------------------------------------------------------------------
    // Product
    // ------------------------------------------------------------------------

    logic signed [31:0] product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product          <= 32'sd0;
            stage2_operation <= OP_IDLE;
        end else begin
            stage2_operation <= stage1_operation;
            product          <= operand_a * operand_b;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    logic signed [39:0] addend;

    assign addend = (stage2_operation == OP_ACCUMULATE) ? accumulator : 40'sd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 40'sd0;
        end else if (clear) begin
            accumulator <= 40'sd0;
        end else if (stage2_operation != OP_IDLE) begin
            accumulator <= addend + 40'(product);
        end
    end

    // ------------------------------------------------------------------------
    // Neighbour search
    // ------------------------------------------------------------------------

    // Octagonal distance max + 3/8 min, within 8 % of the Euclidean one, in
    // 1/64 pixel. The first strictly nearer dot in address order wins. The
    // neighbour vector leaves in 1/4 pixel, saturated to -127..127.
    logic        [15:0] query_x;
    logic        [15:0] query_y;
    logic signed [16:0] difference_x;
    logic signed [16:0] difference_y;
    logic signed [13:0] step_x;
    logic signed [13:0] step_y;
    logic signed [9:0]  scaled_x;
    logic signed [9:0]  scaled_y;
    logic        [13:0] size_x;
    logic        [13:0] size_y;
    logic        [13:0] larger;
    logic        [13:0] smaller;
    logic        [13:0] distance;
    logic               candidate_valid;
    logic        [13:0] candidate_distance;
    logic signed [7:0]  candidate_x;
    logic signed [7:0]  candidate_y;
    logic        [13:0] best_distance;

    assign difference_x   = $signed({1'b0, features[16 +: 16]}) - $signed({1'b0, query_x});
    assign difference_y   = $signed({1'b0, features[32 +: 16]}) - $signed({1'b0, query_y});
    assign step_x         = 14'(difference_x >>> 3);
    assign step_y         = 14'(difference_y >>> 3);
    assign scaled_x       = step_x[13:4];
    assign scaled_y       = step_y[13:4];
    assign size_x         = step_x[13] ? 14'(-step_x) : 14'(step_x);
    assign size_y         = step_y[13] ? 14'(-step_y) : 14'(step_y);
    assign larger         = (size_x > size_y) ? size_x : size_y;
    assign smaller        = (size_x > size_y) ? size_y : size_x;
    assign distance       = larger + (smaller >> 2) + (smaller >> 3);
    assign query_position = {query_y, query_x};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            query_x            <= 16'd0;
            query_y            <= 16'd0;
            candidate_valid    <= 1'b0;
            candidate_distance <= 14'd0;
            candidate_x        <= 8'sd0;
            candidate_y        <= 8'sd0;
        end else begin
            if (search_query) begin
                query_x <= features[16 +: 16];
                query_y <= features[32 +: 16];
            end
            candidate_valid    <= search_valid;
            candidate_distance <= distance;
            candidate_x        <= (scaled_x > 10'sd127) ? 8'sd127 : (scaled_x < -10'sd127) ? -8'sd127 : 8'(scaled_x);
            candidate_y        <= (scaled_y > 10'sd127) ? 8'sd127 : (scaled_y < -10'sd127) ? -8'sd127 : 8'(scaled_y);
        end
    end

    // A distance is at most 8192 + 3072, so the all-ones start value loses to
    // the first candidate.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_distance <= 14'h3FFF;
            neighbour_x   <= 8'sd0;
            neighbour_y   <= 8'sd0;
        end else if (search_clear) begin
            best_distance <= 14'h3FFF;
            neighbour_x   <= 8'sd0;
            neighbour_y   <= 8'sd0;
        end else if (candidate_valid && (candidate_distance < best_distance)) begin
            best_distance <= candidate_distance;
            neighbour_x   <= candidate_x;
            neighbour_y   <= candidate_y;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Sources the operand multiplexers hold
    assert property (@(posedge clk) disable iff (!rst_n)
                     (operation == OP_IDLE) || (select_a inside {[5'd1 : 5'd10], [5'd16 : 5'd20]}));
    assert property (@(posedge clk) disable iff (!rst_n)
                     (operation == OP_IDLE) || (select_b inside {[5'd0 : 5'd10], 5'd18}));

    // The distance of a streamed dot fits its 14 bits and stays below the
    // start value
    assert property (@(posedge clk) disable iff (!rst_n)
                     !search_valid || ((17'(larger) + 17'(smaller >> 2) + 17'(smaller >> 3)) < 17'h3FFF));

    // Only R2 to R4 take the accumulator
    assert property (@(posedge clk) disable iff (!rst_n) !write_enable || (write_register inside {[3'd2 : 3'd4]}));

endmodule
