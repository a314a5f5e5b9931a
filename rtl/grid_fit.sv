// ============================================================================
// grid_fit.sv: grid fitter sequencer and transform lanes
// ============================================================================

module grid_fit #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        be_start,
    input  logic [8:0]  dot_count,
    output logic        be_dot_re,
    output logic        be_dot_we,
    output logic [7:0]  be_dot_addr,
    output logic [47:0] be_dot_wdata,
    input  logic [47:0] be_dot_rdata,
    output logic        map_valid,
    output logic [15:0] map_u,
    output logic [15:0] map_v,
    output logic        map_done,
    output logic        fit_ok,
    output logic        gf_busy
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int          MAX_KEPT    = 100;
    localparam int          MIN_DOTS    = 8;
    localparam logic [7:0]  MATRIX_BASE = 8'd128;
    localparam int          LANE_BITS   = (LANES > 4) ? 3 : 2;
    localparam int          GROUP_CYCLES = (LANES > 4) ? 21 : 18;
    localparam int          PROGRAM_OFFSET = GROUP_CYCLES - 18;

    // Phases
    localparam logic [4:0] P_IDLE       = 5'd0;
    localparam logic [4:0] P_RING       = 5'd1;
    localparam logic [4:0] P_MOVE       = 5'd2;
    localparam logic [4:0] P_CENTRE     = 5'd3;
    localparam logic [4:0] P_ANCHOR     = 5'd4;
    localparam logic [4:0] P_SEARCH     = 5'd5;
    localparam logic [4:0] P_POWER      = 5'd6;
    localparam logic [4:0] P_FOLD       = 5'd7;
    localparam logic [4:0] P_INIT       = 5'd8;
    localparam logic [4:0] P_ASSIGN     = 5'd9;
    localparam logic [4:0] P_ACCUMULATE = 5'd10;
    localparam logic [4:0] P_STORE      = 5'd11;
    localparam logic [4:0] P_SOLVE      = 5'd12;
    localparam logic [4:0] P_COEF       = 5'd13;
    localparam logic [4:0] P_OUTPUT     = 5'd14;
    localparam logic [4:0] P_FINISH     = 5'd15;

    // Read kinds carried with each request
    localparam logic [1:0] K_DOT    = 2'd0;
    localparam logic [1:0] K_QUERY  = 2'd1;
    localparam logic [1:0] K_MATRIX = 2'd2;
    localparam logic [1:0] K_REREAD = 2'd3;

    // Feature modes
    localparam logic [2:0] MODE_FIT    = 3'd0;
    localparam logic [2:0] MODE_RAW    = 3'd1;
    localparam logic [2:0] MODE_CENTRE = 3'd2;
    localparam logic [2:0] MODE_POWER  = 3'd3;
    localparam logic [2:0] MODE_FOLD   = 3'd4;

    // Lane operations and operand codes
    localparam logic [1:0] OP_IDLE       = 2'd0;
    localparam logic [1:0] OP_PRODUCT    = 2'd1;
    localparam logic [1:0] OP_ACCUMULATE = 2'd2;
    localparam logic [4:0] SRC_CONST_A   = 5'd9;
    localparam logic [4:0] SRC_CONST_B   = 5'd10;
    localparam logic [4:0] SRC_REGISTER  = 5'd16;

    // Floating-point destinations
    localparam logic [1:0] DEST_FPR  = 2'd1;
    localparam logic [1:0] DEST_BANK = 2'd2;
    localparam logic [1:0] DEST_COEF = 2'd3;

    // Floating-point constants
    localparam logic [1:0] CONST_SIXTH = 2'd0;
    localparam logic [1:0] CONST_INIT  = 2'd1;
    localparam logic [1:0] CONST_ONE   = 2'd2;

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    // Stage table: radius, tolerance, minimum used. Stage 0 is affine, the
    // last one is offset-compensated.
    localparam logic [2:0] LAST_STAGE = 3'd4;

    function automatic logic [4:0] stage_radius(input logic [2:0] stage);
        case (stage)
            3'd0:    return 5'd2;
            3'd1:    return 5'd3;
            3'd2:    return 5'd5;
            default: return 5'd15;
        endcase
    endfunction

    // Largest offset kept, in 1/256 grid unit. The last stage holds the
    // residual 6 f - 256 o within 320/1536, which is |f| <= 96 on the axis
    // whose target moved (o = sign f) and |f| <= 53 on the other (o = 0).
    function automatic logic [7:0] stage_tolerance(input logic [2:0] stage, input logic moved);
        if (stage == LAST_STAGE) begin
            return moved ? 8'd96 : 8'd53;
        end
        return 8'd90;
    endfunction

    function automatic logic [6:0] stage_minimum(input logic [2:0] stage);
        return (stage == 3'd0) ? 7'd4 : 7'd8;
    endfunction

    // Lane sums: operand slots {a, b} and, for a double sum, {c, d}. Slots:
    // 0 one, 1 x, 2 y, 3 u, 4 v, 5 xu, 6 yu, 7 xv, 8 yv.
    function automatic logic [16:0] sum_terms(input logic [4:0] index);
        case (index)
            5'd0:    return {1'b0, 4'd1, 4'd1, 8'd0};
            5'd1:    return {1'b0, 4'd1, 4'd2, 8'd0};
            5'd2:    return {1'b0, 4'd2, 4'd2, 8'd0};
            5'd3:    return {1'b0, 4'd1, 4'd0, 8'd0};
            5'd4:    return {1'b0, 4'd2, 4'd0, 8'd0};
            5'd5:    return {1'b0, 4'd5, 4'd0, 8'd0};
            5'd6:    return {1'b0, 4'd6, 4'd0, 8'd0};
            5'd7:    return {1'b0, 4'd3, 4'd0, 8'd0};
            5'd8:    return {1'b0, 4'd7, 4'd0, 8'd0};
            5'd9:    return {1'b0, 4'd8, 4'd0, 8'd0};
            5'd10:   return {1'b0, 4'd4, 4'd0, 8'd0};
            5'd11:   return {1'b0, 4'd1, 4'd5, 8'd0};
            5'd12:   return {1'b0, 4'd1, 4'd6, 8'd0};
            5'd13:   return {1'b0, 4'd2, 4'd6, 8'd0};
            5'd14:   return {1'b0, 4'd1, 4'd7, 8'd0};
            5'd15:   return {1'b0, 4'd1, 4'd8, 8'd0};
            5'd16:   return {1'b0, 4'd2, 4'd8, 8'd0};
            5'd17:   return {1'b1, 4'd5, 4'd5, 4'd7, 4'd7};
            5'd18:   return {1'b1, 4'd5, 4'd6, 4'd7, 4'd8};
            5'd19:   return {1'b1, 4'd6, 4'd6, 4'd8, 4'd8};
            5'd20:   return {1'b1, 4'd5, 4'd3, 4'd7, 4'd4};
            default: return {1'b1, 4'd6, 4'd3, 4'd8, 4'd4};
        endcase
    endfunction

    // Matrix entries of each sum: {valid, row, column, negate, exponent}.
    // The projective system is 8 x 9 (g1..g6 in sixths, h7, h8 and the right
    // side), the affine one 3 x 5 with two right sides.
    function automatic logic [15:0] sum_entry(input logic [4:0] index, input logic second,
                                              input logic projective);
        logic [15:0] first_entry;
        logic [15:0] second_entry;
        first_entry  = 16'd0;
        second_entry = 16'd0;
        if (projective) begin
            case (index)
                5'd0: begin
                    first_entry = {1'b1, 3'd0, 4'd0, 1'b0, 7'(-14)};
                    second_entry = {1'b1, 3'd3, 4'd3, 1'b0, 7'(-14)};
                end
                5'd1: begin
                    first_entry = {1'b1, 3'd0, 4'd1, 1'b0, 7'(-14)};
                    second_entry = {1'b1, 3'd3, 4'd4, 1'b0, 7'(-14)};
                end
                5'd2: begin
                    first_entry = {1'b1, 3'd1, 4'd1, 1'b0, 7'(-14)};
                    second_entry = {1'b1, 3'd4, 4'd4, 1'b0, 7'(-14)};
                end
                5'd3: begin
                    first_entry = {1'b1, 3'd0, 4'd2, 1'b0, 7'(-7)};
                    second_entry = {1'b1, 3'd3, 4'd5, 1'b0, 7'(-7)};
                end
                5'd4: begin
                    first_entry = {1'b1, 3'd1, 4'd2, 1'b0, 7'(-7)};
                    second_entry = {1'b1, 3'd4, 4'd5, 1'b0, 7'(-7)};
                end
                5'd5: begin
                    first_entry = {1'b1, 3'd0, 4'd8, 1'b0, 7'(-2)};
                    second_entry = {1'b1, 3'd2, 4'd6, 1'b1, 7'(-2)};
                end
                5'd6: begin
                    first_entry = {1'b1, 3'd1, 4'd8, 1'b0, 7'(-2)};
                    second_entry = {1'b1, 3'd2, 4'd7, 1'b1, 7'(-2)};
                end
                5'd7:  begin first_entry = {1'b1, 3'd2, 4'd8, 1'b0, 7'(0)};   end
                5'd8: begin
                    first_entry = {1'b1, 3'd3, 4'd8, 1'b0, 7'(-2)};
                    second_entry = {1'b1, 3'd5, 4'd6, 1'b1, 7'(-2)};
                end
                5'd9: begin
                    first_entry = {1'b1, 3'd4, 4'd8, 1'b0, 7'(-2)};
                    second_entry = {1'b1, 3'd5, 4'd7, 1'b1, 7'(-2)};
                end
                5'd10: begin first_entry = {1'b1, 3'd5, 4'd8, 1'b0, 7'(0)};   end
                5'd11: begin first_entry = {1'b1, 3'd0, 4'd6, 1'b1, 7'(-9)};  end
                5'd12: begin
                    first_entry = {1'b1, 3'd0, 4'd7, 1'b1, 7'(-9)};
                    second_entry = {1'b1, 3'd1, 4'd6, 1'b1, 7'(-9)};
                end
                5'd13: begin first_entry = {1'b1, 3'd1, 4'd7, 1'b1, 7'(-9)};  end
                5'd14: begin first_entry = {1'b1, 3'd3, 4'd6, 1'b1, 7'(-9)};  end
                5'd15: begin
                    first_entry = {1'b1, 3'd3, 4'd7, 1'b1, 7'(-9)};
                    second_entry = {1'b1, 3'd4, 4'd6, 1'b1, 7'(-9)};
                end
                5'd16: begin first_entry = {1'b1, 3'd4, 4'd7, 1'b1, 7'(-9)};  end
                5'd17: begin first_entry = {1'b1, 3'd6, 4'd6, 1'b0, 7'(-4)};  end
                5'd18: begin first_entry = {1'b1, 3'd6, 4'd7, 1'b0, 7'(-4)};  end
                5'd19: begin first_entry = {1'b1, 3'd7, 4'd7, 1'b0, 7'(-4)};  end
                5'd20: begin first_entry = {1'b1, 3'd6, 4'd8, 1'b1, 7'(-2)};  end
                default: begin first_entry = {1'b1, 3'd7, 4'd8, 1'b1, 7'(-2)}; end
            endcase
        end else begin
            case (index)
                5'd0:    first_entry = {1'b1, 3'd0, 4'd0, 1'b0, 7'(-14)};
                5'd1:    first_entry = {1'b1, 3'd0, 4'd1, 1'b0, 7'(-14)};
                5'd2:    first_entry = {1'b1, 3'd1, 4'd1, 1'b0, 7'(-14)};
                5'd3:    first_entry = {1'b1, 3'd0, 4'd2, 1'b0, 7'(-7)};
                5'd4:    first_entry = {1'b1, 3'd1, 4'd2, 1'b0, 7'(-7)};
                5'd5:    first_entry = {1'b1, 3'd0, 4'd3, 1'b0, 7'(-2)};
                5'd6:    first_entry = {1'b1, 3'd1, 4'd3, 1'b0, 7'(-2)};
                5'd7:    first_entry = {1'b1, 3'd2, 4'd3, 1'b0, 7'(0)};
                5'd8:    first_entry = {1'b1, 3'd0, 4'd4, 1'b0, 7'(-2)};
                5'd9:    first_entry = {1'b1, 3'd1, 4'd4, 1'b0, 7'(-2)};
                default: first_entry = {1'b1, 3'd2, 4'd4, 1'b0, 7'(0)};
            endcase
        end
        return second ? second_entry : first_entry;
    endfunction

    // Entry (row, column) of the system sits in bank word 128 + 16 row + column,
    // above every kept dot.
    function automatic logic [7:0] matrix_address(input logic [2:0] row, input logic [3:0] column);
        return {1'b1, row, column};
    endfunction

    // Initial map values in the bank: u axis x and y, the counts, then the
    // scaled u count in place of its count
    function automatic logic [3:0] init_operand(input logic [4:0] step);
        case (step)
            5'd6, 5'd15:        return 4'd10;
            5'd7, 5'd14:        return 4'd11;
            5'd11:              return 4'd15;
            default:            return 4'd14;
        endcase
    endfunction

    // Reference directions for the octants of the fourth-power sum, 127 times
    // (cos, sin) of (22.5 + 45 k) / 4 degrees.
    function automatic logic [15:0] reference_direction(input logic [2:0] octant);
        case (octant)
            3'd0:    return {8'sd12,  8'sd126};
            3'd1:    return {8'sd37,  8'sd122};
            3'd2:    return {8'sd60,  8'sd112};
            3'd3:    return {8'sd81,  8'sd98};
            3'd4:    return {8'sd98,  8'sd81};
            3'd5:    return {8'sd112, 8'sd60};
            3'd6:    return {8'sd122, 8'sd37};
            default: return {8'sd126, 8'sd12};
        endcase
    endfunction

    // Fraction bits of h1..h8 in the lanes
    function automatic logic [4:0] coef_fraction(input logic [2:0] index);
        case (index)
            3'd2, 3'd5: return 5'd12;
            3'd6, 3'd7: return 5'd21;
            default:    return 5'd17;
        endcase
    endfunction

    function automatic logic [25:0] fp_constant(input logic [1:0] select);
        case (select)
            CONST_SIXTH: return {10'(-17), 16'd21845};
            CONST_INIT:  return {10'(-13), 16'd27768};
            default:     return {10'(-14), 16'd16384};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [143:16]             features;
    logic signed [7:0]         reference_x;
    logic signed [7:0]         reference_y;
    logic                      feature_use;
    logic signed [16:0]        feature_along;
    logic signed [16:0]        feature_across;
    logic [15:0]               constant_a;
    logic [15:0]               constant_b;
    logic [4:0]                lane_select_a [LANES];
    logic [4:0]                lane_select_b [LANES];
    logic [1:0]                lane_operation [LANES];
    logic                      lane_negate [LANES];
    logic                      lane_capture [LANES];
    logic                      lane_query [LANES];
    logic                      lane_write_enable;
    logic [2:0]                lane_write_register;
    logic [1:0]                lane_write_shift;
    logic                      lane_clear;
    logic                      search_clear;
    logic                      search_valid [LANES];
    logic signed [39:0]        lane_accumulator [LANES];
    logic signed [15:0]        lane_shifted [LANES];
    logic [31:0]               lane_query_position [LANES];
    logic signed [7:0]         lane_neighbour_x [LANES];
    logic signed [7:0]         lane_neighbour_y [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
        mac_lane u_mac (
            .clk            (clk),
            .rst_n          (rst_n),
            .features       (features),
            .constant_a     (constant_a),
            .constant_b     (constant_b),
            .select_a       (lane_select_a[lane]),
            .select_b       (lane_select_b[lane]),
            .operation      (lane_operation[lane]),
            .negate         (lane_negate[lane]),
            .write_enable   (lane_write_enable),
            .write_register (lane_write_register),
            .write_shift    (lane_write_shift),
            .capture        (lane_capture[lane]),
            .clear          (lane_clear),
            .search_clear   (search_clear),
            .search_query   (lane_query[lane]),
            .search_valid   (search_valid[lane]),
            .accumulator    (lane_accumulator[lane]),
            .shifted        (lane_shifted[lane]),
            .query_position (lane_query_position[lane]),
            .neighbour_x    (lane_neighbour_x[lane]),
            .neighbour_y    (lane_neighbour_y[lane])
        );
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic [4:0]  phase;
    logic [8:0]  count;
    logic [6:0]  kept;
    logic [7:0]  anchor;
    logic [15:0] anchor_x;
    logic [15:0] anchor_y;
    logic        failed;

    // Read stream
    logic        stream_run;
    logic [7:0]  stream_address;
    logic [7:0]  stream_end;
    logic        stream_double;
    logic        stream_slot;
    logic [1:0]  stream_kind;

    // Request registers drive the bank port
    logic        request_read;
    logic        request_write;
    logic [7:0]  request_address;
    logic [47:0] request_data;

    // Read tags, index = cycles after the request
    logic        tag_valid [1:7];
    logic [7:0]  tag_address [1:7];
    logic [1:0]  tag_kind [1:7];
    logic        tag_last [1:7];
    logic        request_last;
    logic [1:0]  request_kind;
    logic [9:0]  request_info;
    logic [9:0]  tag_info [1:3];
    logic [47:0] read_data;

    logic [2:0]  feature_mode;

    assign be_dot_re    = request_read;
    assign be_dot_we    = request_write;
    assign be_dot_addr  = request_address;
    assign be_dot_wdata = request_data;
    assign gf_busy      = (phase != P_IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 7; stage++) begin
                tag_valid[stage]   <= 1'b0;
                tag_address[stage] <= 8'd0;
                tag_kind[stage]    <= K_DOT;
                tag_last[stage]    <= 1'b0;
            end
            read_data <= 48'd0;
            for (int stage = 1; stage <= 3; stage++) begin
                tag_info[stage] <= 10'd0;
            end
        end else begin
            tag_info[1]    <= request_info;
            tag_info[2]    <= tag_info[1];
            tag_info[3]    <= tag_info[2];
            tag_valid[1]   <= request_read;
            tag_address[1] <= request_address;
            tag_kind[1]    <= request_kind;
            tag_last[1]    <= request_last;
            for (int stage = 2; stage <= 7; stage++) begin
                tag_valid[stage]   <= tag_valid[stage - 1];
                tag_address[stage] <= tag_address[stage - 1];
                tag_kind[stage]    <= tag_kind[stage - 1];
                tag_last[stage]    <= tag_last[stage - 1];
            end
            read_data <= be_dot_rdata;
        end
    end

    gf_feature u_feature (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (tag_valid[3]),
        .mode        (feature_mode),
        .word        (read_data),
        .anchor_x    (anchor_x),
        .anchor_y    (anchor_y),
        .reference_x (reference_x),
        .reference_y (reference_y),
        .features    (features),
        .use_dot     (feature_use),
        .along       (feature_along),
        .across      (feature_across)
    );

    // ------------------------------------------------------------------------
    // Floating-point registers and pipeline
    // ------------------------------------------------------------------------

    // FPR 0 and 1 hold the factors of two rows in turn during elimination
    // and the unknowns of the two right sides in back substitution, FPR 2 the
    // pivot inverse there. The pivot row and the solution stay in the bank.
    // Index 8 reads the reciprocal's output, which holds the pivot inverse.
    logic signed [15:0] fpr_mantissa [3];
    logic signed [9:0]  fpr_exponent [3];
    logic signed [15:0] coef [8];

    logic               issue_valid;
    logic               issue_b_bank;
    logic [3:0]         issue_c;
    logic               issue_c_constant;
    logic [1:0]         issue_constant;
    logic [1:0]         issue_addend;
    logic [3:0]         issue_addend_index;
    logic               issue_negate;
    logic [11:0]        issue_tag;

    localparam logic [1:0] ADD_ZERO = 2'd0;
    localparam logic [1:0] ADD_FPR  = 2'd1;
    localparam logic [1:0] ADD_BANK = 2'd2;

    logic signed [15:0] operand_b_mantissa;
    logic signed [9:0]  operand_b_exponent;
    logic signed [15:0] operand_c_mantissa;
    logic signed [9:0]  operand_c_exponent;
    logic [25:0]        constant_value;


    // Issue to the FPU input, three cycles
    logic               delay_valid [1:3];
    logic signed [9:0]  delay_exponent [1:3];
    logic [1:0]         delay_addend [1:3];
    logic [2:0]         delay_addend_index [1:3];
    logic               delay_negate [1:3];
    logic [11:0]        delay_tag [1:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 3; stage++) begin
                delay_valid[stage]        <= 1'b0;
                delay_exponent[stage]     <= 10'sd0;
                delay_addend[stage]       <= ADD_ZERO;
                delay_addend_index[stage] <= 3'd0;
                delay_negate[stage]       <= 1'b0;
                delay_tag[stage]          <= 12'd0;
            end
        end else begin
            delay_valid[1]        <= issue_valid;
            delay_exponent[1]     <= operand_b_exponent + operand_c_exponent;
            delay_addend[1]       <= issue_addend;
            delay_addend_index[1] <= issue_addend_index[2:0];
            delay_negate[1]       <= issue_negate;
            delay_tag[1]          <= issue_tag;
            for (int stage = 2; stage <= 3; stage++) begin
                delay_valid[stage]        <= delay_valid[stage - 1];
                delay_exponent[stage]     <= delay_exponent[stage - 1];
                delay_addend[stage]       <= delay_addend[stage - 1];
                delay_addend_index[stage] <= delay_addend_index[stage - 1];
                delay_negate[stage]       <= delay_negate[stage - 1];
                delay_tag[stage]          <= delay_tag[stage - 1];
            end
        end
    end

    // Reciprocal
    logic               recip_start;
    logic               pivot_bad;
    logic               recip_done;
    logic signed [15:0] recip_mantissa;
    logic signed [9:0]  recip_exponent;

    // Register reads. Port b and the addend read FPR 0 only, port c any
    // entry or the inverse.
    logic [25:0] fpr_b;
    logic [25:0] fpr_c;
    logic [25:0] fpr_addend;
    logic [25:0] fpr_inverse;

    assign fpr_inverse = {recip_exponent, recip_mantissa};
    assign fpr_b       = {fpr_exponent[0], fpr_mantissa[0]};
    assign fpr_c       = issue_c[3]  ? fpr_inverse
                       : issue_c[1]  ? {fpr_exponent[2], fpr_mantissa[2]}
                                     : {fpr_exponent[issue_c[0]], fpr_mantissa[issue_c[0]]};
    assign fpr_addend  = fpr_b;

    assign constant_value     = fp_constant(issue_constant);
    assign operand_b_mantissa = issue_b_bank ? signed'(read_data[15:0]) : signed'(fpr_b[15:0]);
    assign operand_b_exponent = issue_b_bank ? signed'(read_data[25:16]) : signed'(fpr_b[25:16]);
    assign operand_c_mantissa = issue_c_constant ? signed'(constant_value[15:0]) : signed'(fpr_c[15:0]);
    assign operand_c_exponent = issue_c_constant ? signed'(constant_value[25:16]) : signed'(fpr_c[25:16]);

    // Integer conversions enter the FPU directly
    logic               convert_valid;
    logic signed [39:0] convert_value;
    logic signed [9:0]  convert_exponent;
    logic               convert_negate;
    logic [11:0]        convert_tag;

    logic               fpu_valid;
    logic               fpu_convert;
    logic signed [39:0] fpu_product;
    logic signed [9:0]  fpu_exponent;
    logic               fpu_negate;
    logic signed [15:0] fpu_addend_mantissa;
    logic signed [9:0]  fpu_addend_exponent;
    logic [11:0]        fpu_tag;
    logic               result_valid;
    logic signed [15:0] result_mantissa;
    logic signed [9:0]  result_exponent;
    logic [11:0]        result_tag;

    always_comb begin
        fpu_valid           = convert_valid | delay_valid[3];
        fpu_convert         = convert_valid;
        fpu_product         = convert_valid ? convert_value : lane_accumulator[0];
        fpu_exponent        = convert_valid ? convert_exponent : delay_exponent[3];
        fpu_negate          = convert_valid ? convert_negate : delay_negate[3];
        fpu_tag             = convert_valid ? convert_tag : delay_tag[3];
        fpu_addend_mantissa = 16'sd0;
        fpu_addend_exponent = 10'sd0;
        if (!convert_valid) begin
            if (delay_addend[3] == ADD_FPR) begin
                fpu_addend_mantissa = signed'(fpr_addend[15:0]);
                fpu_addend_exponent = signed'(fpr_addend[25:16]);
            end else if (delay_addend[3] == ADD_BANK) begin
                fpu_addend_mantissa = signed'(read_data[15:0]);
                fpu_addend_exponent = signed'(read_data[25:16]);
            end
        end
    end

    gf_fpu u_fpu (
        .clk              (clk),
        .rst_n            (rst_n),
        .valid            (fpu_valid),
        .convert          (fpu_convert),
        .product          (fpu_product),
        .product_exponent (fpu_exponent),
        .negate           (fpu_negate),
        .addend_mantissa  (fpu_addend_mantissa),
        .addend_exponent  (fpu_addend_exponent),
        .tag_in           (fpu_tag),
        .result_valid     (result_valid),
        .result_mantissa  (result_mantissa),
        .result_exponent  (result_exponent),
        .tag_out          (result_tag)
    );

    recip_unit u_recip (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (recip_start),
        .mantissa        (operand_b_mantissa),
        .exponent        (operand_b_exponent),
        .done            (recip_done),
        .result_mantissa (recip_mantissa),
        .result_exponent (recip_exponent)
    );

    // The reciprocal takes only positive normalized mantissas, except for a
    // pivot in the elimination, which then ends the frame.
    assert property (@(posedge clk) disable iff (!rst_n)
                     !recip_start || (operand_b_mantissa[15:14] == 2'b01) || (phase == P_SOLVE));
    assert property (@(posedge clk) disable iff (!rst_n)
                     ((phase == P_SOLVE) && recip_done && pivot_bad) |=> (phase == P_FINISH));

    // A pivot's sign is kept for the check when its reciprocal is done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pivot_bad <= 1'b0;
        end else if (recip_start) begin
            pivot_bad <= (operand_b_mantissa <= 16'sd0);
        end
    end

    // Register file writes: the reciprocal in the initial map, FPU results and
    // unknowns on their way to the bank through one port, and bank loads of
    // the pivot inverse into FPR 2, which no result writes in the solve.
    logic               matrix_load;
    logic               unknown_capture;
    logic               fpr_write;
    logic [1:0]         fpr_write_index;
    logic [25:0]        fpr_write_value;

    assign matrix_load     = (phase == P_SOLVE) && tag_valid[3] && (tag_kind[3] == K_MATRIX);
    assign unknown_capture = result_valid && (result_tag[11:10] == DEST_BANK) && result_tag[9];

    always_comb begin
        fpr_write       = 1'b0;
        fpr_write_index = result_tag[1:0];
        fpr_write_value = {result_exponent, result_mantissa};
        if (recip_done && (phase == P_INIT)) begin
            fpr_write       = 1'b1;
            fpr_write_index = 2'd0;
            fpr_write_value = fpr_inverse;
        end else if (unknown_capture) begin
            fpr_write       = 1'b1;
            fpr_write_index = {1'b0, result_tag[8]};
        end else if (result_valid && (result_tag[11:10] == DEST_FPR)) begin
            fpr_write = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 3; index++) begin
                fpr_mantissa[index] <= 16'sd0;
                fpr_exponent[index] <= 10'sd0;
            end
        end else begin
            for (int position = 0; position < 3; position++) begin
                if (fpr_write && (fpr_write_index == 2'(position))) begin
                    fpr_mantissa[position] <= signed'(fpr_write_value[15:0]);
                    fpr_exponent[position] <= signed'(fpr_write_value[25:16]);
                end
            end
            if (matrix_load) begin
                fpr_mantissa[2] <= signed'(read_data[15:0]);
                fpr_exponent[2] <= signed'(read_data[25:16]);
            end
        end
    end

    // One write a cycle on the register file, and reads inside each port's range
    assert property (@(posedge clk) disable iff (!rst_n)
                     $onehot0({recip_done && (phase == P_INIT), unknown_capture,
                               result_valid && (result_tag[11:10] == DEST_FPR)}));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(matrix_load && fpr_write) || (fpr_write_index != 2'd2));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(result_valid && (result_tag[11:10] == DEST_FPR)) || (result_tag[3:0] <= 4'd2));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !((issue_valid || recip_start) && !issue_b_bank) || (phase == P_INIT));

    // A bank operand is the word read three cycles before its issue, and a
    // bank addend the word read with the issue
    assert property (@(posedge clk) disable iff (!rst_n)
                     !((issue_valid || recip_start) && issue_b_bank) || (tag_valid[3] && (tag_kind[3] == K_QUERY)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(delay_valid[3] && (delay_addend[3] == ADD_BANK)) || (tag_valid[3] && (tag_kind[3] == K_DOT)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(delay_valid[3] && (delay_addend[3] == ADD_BANK))
                     || (tag_address[3] == delay_tag[3][7:0]));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(issue_valid && !issue_c_constant) || (issue_c <= 4'd2) || (issue_c == 4'd8));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(delay_valid[3] && (delay_addend[3] == ADD_FPR)) || (delay_addend_index[3] == 3'd0));

    // Fixed-point coefficient from a result: 16-bit saturated, with a flag.
    // FPU results are normalized, so any left shift saturates a non-zero
    // mantissa, and a right shift of 15 or more leaves only its sign.
    logic signed [10:0] fix_shift;
    logic [3:0]         fix_right;
    logic signed [15:0] fix_value;
    logic               fix_clipped;

    assign fix_shift   = 11'(result_exponent) + 11'(coef_fraction(result_tag[2:0]));
    assign fix_right   = (fix_shift < -11'sd15) ? 4'd15 : 4'(-fix_shift);
    assign fix_clipped = (result_mantissa != 16'sd0) && (fix_shift > 11'sd0);
    assign fix_value   = fix_clipped ? (result_mantissa[15] ? 16'sh8000 : 16'sh7FFF)
                                     : (result_mantissa >>> fix_right);

    // Results are normalized or zero
    assert property (@(posedge clk) disable iff (!rst_n)
                     !result_valid || (result_mantissa == 16'sd0) || (result_mantissa[15] != result_mantissa[14]));

    // Coefficient writes and the clip flag
    logic coef_clipped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_clipped <= 1'b0;
        end else if (phase == P_IDLE) begin
            coef_clipped <= 1'b0;
        end else if (result_valid && (result_tag[11:10] == DEST_COEF) && fix_clipped) begin
            coef_clipped <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------

    logic [3:0]         step;
    logic [4:0]         wait_count;

    // Nearest-centre selection
    logic [2:0]         ring_bit;
    logic [6:0]         ring_limit;
    logic [6:0]         ring_counter [3];
    logic [6:0]         ring_next [3];
    logic [6:0]         ring_inside;
    logic [6:0]         edge_left;
    logic [7:0]         move_target;
    logic               move_pending;
    logic [7:0]         move_address;
    logic [6:0]         ring;
    logic [7:0]         ring_trial [3];
    logic [6:0]         ring_x;
    logic [6:0]         ring_y;

    // Anchor and neighbours
    logic [29:0]        best_distance;
    logic [6:0]         group_base;
    logic [3:0]         group_size;
    logic [2:0]         write_index;

    // Directions
    logic [4:0]         chunk;
    logic               fold_strict;
    logic signed [15:0] u_sum_x;
    logic signed [15:0] u_sum_y;
    logic signed [15:0] v_sum_x;
    logic signed [15:0] v_sum_y;
    logic [6:0]         u_count;
    logic [6:0]         v_count;
    logic               v_reversed;
    logic               axis_swap;
    logic               axis_u_negate;
    logic               axis_v_negate;
    logic signed [15:0] init_sum;
    logic [6:0]         init_count;
    logic [4:0]         init_step;
    logic               init_wait;

    // Stages
    logic [2:0]         stage;
    logic               projective;
    logic [6:0]         used;
    logic [4:0]         sum_total;

    // Map groups
    logic signed [9:0]  base;
    logic signed [9:0]  kept_signed;
    logic signed [9:0]  next_base;
    logic signed [9:0]  result_base;
    logic signed [9:0]  base_left;
    logic [4:0]         group_cycle;
    logic signed [15:0] u_result [LANES];
    logic signed [15:0] v_result [LANES];
    logic [15:0]        field_result [LANES];

    // Matrix store and elimination
    logic [LANE_BITS-1:0] store_lane;
    logic               store_second;
    logic [3:0]         pivot;
    logic [3:0]         row;
    logic [3:0]         column;
    logic               rhs;
    logic [3:0]         settle;
    logic [2:0]         factor_wait;
    logic [3:0]         factor_row;
    logic               inverse_pending;
    logic               recip_ahead;
    logic               recip_ready;
    logic [10:0]        port_reserved;
    logic               port_free;
    logic               update_free;
    logic               bank_result;
    logic [3:0]         variables;
    logic [3:0]         width;

    assign bank_result = result_valid && (result_tag[11:10] == DEST_BANK);

    // Bank slots taken by operations already started, bit k for the port
    // cycle k after the next. An update reads the pivot row entry, three
    // cycles later the entry it changes, and writes that seven cycles on.
    assign port_free   = !port_reserved[0] && !bank_result;
    assign update_free = port_free && !port_reserved[3] && !port_reserved[10];
    assign variables = projective ? 4'd8 : 4'd3;
    assign width     = projective ? 4'd9 : 4'd5;
    assign sum_total = projective ? 5'd22 : 5'd11;

    // Ring of a dot in whole pixels, Chebyshev distance to pixel 64
    assign ring_x     = (read_data[15:9] >= 7'd64) ? (read_data[15:9] - 7'd64) : (7'd64 - read_data[15:9]);
    assign ring_y     = (read_data[31:25] >= 7'd64) ? (read_data[31:25] - 7'd64) : (7'd64 - read_data[31:25]);
    assign ring       = (ring_x > ring_y) ? ring_x : ring_y;

    // Each bisection pass tries three limits, limit + k 2^b for k = 1..3, so
    // the seven bits take four passes (b = 5, 3, 1 and 0, the last using one).
    for (genvar trial = 0; trial < 3; trial++) begin : g_ring
        assign ring_trial[trial] = 8'(ring_limit) + (8'(trial + 1) << ring_bit);
        // A count stops at 101, past which its trial fails in any case
        assign ring_next[trial]  = ring_counter[trial]
                                 + 7'((8'(ring) < ring_trial[trial]) && (ring_counter[trial] <= 7'(MAX_KEPT)));
    end

    // ------------------------------------------------------------------------
    // Map step: per dot assignment of a grid point
    // ------------------------------------------------------------------------

    // (u, v) in Q8.8 give the nearest grid point and the offset from it. The
    // compensated stage moves the target by one sixth along the larger offset.
    logic [LANE_BITS-1:0] result_lane;
    logic signed [15:0]   assign_u;
    logic signed [15:0]   assign_v;
    logic signed [8:0]    index_u;
    logic signed [8:0]    index_v;
    logic signed [7:0]    fraction_u;
    logic signed [7:0]    fraction_v;
    logic [8:0]           size_fraction_u;
    logic [8:0]           size_fraction_v;
    logic signed [6:0]    target_u;
    logic signed [6:0]    target_v;
    logic                 assign_fits;
    logic                 assign_inside;
    logic                 assign_valid;
    logic                 assign_use;
    logic [15:0]          assign_field;
    logic [8:0]           size_index_u;
    logic [8:0]           size_index_v;

    assign result_lane     = LANE_BITS'(group_cycle - 5'd3);
    always_comb begin
        assign_u = 16'sd0;
        assign_v = 16'sd0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (result_lane == LANE_BITS'(lane)) begin
                assign_u = u_result[lane];
                assign_v = v_result[lane];
            end
        end
    end
    // Rounding to the nearest index leaves the low byte as the signed offset
    assign index_u         = 9'(signed'(assign_u[15:8])) + 9'(assign_u[7]);
    assign index_v         = 9'(signed'(assign_v[15:8])) + 9'(assign_v[7]);
    assign fraction_u      = signed'(assign_u[7:0]);
    assign fraction_v      = signed'(assign_v[7:0]);
    assign size_fraction_u = fraction_u[7] ? 9'(-9'(fraction_u)) : 9'(fraction_u);
    assign size_fraction_v = fraction_v[7] ? 9'(-9'(fraction_v)) : 9'(fraction_v);
    assign size_index_u    = index_u[8] ? 9'(-index_u) : 9'(index_u);
    assign size_index_v    = index_v[8] ? 9'(-index_v) : 9'(index_v);

    logic signed [1:0]    offset_u;
    logic signed [1:0]    offset_v;
    logic [8:0]           offset_margin;

    always_comb begin
        offset_u = 2'sd0;
        offset_v = 2'sd0;
        if (stage == LAST_STAGE) begin
            if (size_fraction_u >= size_fraction_v) begin
                offset_u = (fraction_u > 8'sd0) ? 2'sd1 : (fraction_u < 8'sd0) ? -2'sd1 : 2'sd0;
            end else begin
                offset_v = (fraction_v > 8'sd0) ? 2'sd1 : (fraction_v < 8'sd0) ? -2'sd1 : 2'sd0;
            end
        end
    end

    assign target_u        = 7'(index_u) * 7'sd6 + 7'(offset_u);
    assign target_v        = 7'(index_v) * 7'sd6 + 7'(offset_v);
    // The last stage also leaves out a dot whose two offsets differ by less
    // than 16/256, since its printed direction is not known from the map
    assign offset_margin   = (size_fraction_u >= size_fraction_v) ? (size_fraction_u - size_fraction_v)
                                                                  : (size_fraction_v - size_fraction_u);
    assign assign_fits     = (size_fraction_u <= 9'(stage_tolerance(stage, offset_u != 2'sd0)))
                           && (size_fraction_v <= 9'(stage_tolerance(stage, offset_v != 2'sd0)))
                           && ((stage != LAST_STAGE) || (offset_margin >= 9'd16));
    assign assign_inside   = (size_index_u <= 9'(stage_radius(stage))) && (size_index_v <= 9'(stage_radius(stage)));
    assign assign_valid    = (size_index_u <= 9'd10) && (size_index_v <= 9'd10);
    assign assign_use      = assign_fits && assign_inside && assign_valid;
    assign assign_field    = assign_valid ? {assign_use, 1'b0, target_v[6:0], target_u[6:0]} : 16'd0;

    // First dots of this, the next and the previous group
    assign kept_signed = signed'({3'd0, kept});
    assign next_base   = base + 10'(LANES);
    assign result_base = base - 10'(LANES);

    // Dots from this group's first to the list end, against which the lanes
    // of this, the next and the previous group are checked
    assign base_left   = kept_signed - base;

    // Port slots of a period, as the cycles that load the request: the loads
    // of the next group's dots, and the re-reads of this group's words, each
    // written back with its target four cycles after the read.
    function automatic logic [4:0] capture_slot(input logic [2:0] index);
        return 5'(6 + PROGRAM_OFFSET) + 5'(index);
    endfunction

    function automatic logic [4:0] reread_slot(input logic [2:0] index);
        if (LANES > 4) begin
            case (index)
                3'd0:    return 5'd0;
                3'd1:    return 5'd1;
                3'd2:    return 5'd2;
                3'd3:    return 5'd3;
                3'd4:    return 5'd15;
                default: return 5'd16;
            endcase
        end
        case (index)
            3'd0:    return 5'd0;
            3'd1:    return 5'd1;
            3'd2:    return 5'd11;
            default: return 5'd12;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic [29:0]        centre_distance;
    logic signed [16:0] fold_along_size;
    logic signed [16:0] fold_across_size;
    logic signed [15:0] fold_a;
    logic signed [15:0] fold_b;
    logic               fold_u_class;
    logic               fold_keep;
    logic               fold_sign;
    logic               fold_valid;
    logic               fold_u;
    logic               fold_minus;
    logic signed [7:0]  fold_x;
    logic signed [7:0]  fold_y;
    logic signed [15:0] fold_sum_x;
    logic signed [15:0] fold_sum_y;
    logic [6:0]         fold_count;
    logic [2:0]         octant;
    logic [15:0]        entry;

    assign centre_distance  = 30'(lane_accumulator[0][28:0]) + 30'(lane_accumulator[1][28:0]);
    assign fold_a           = signed'(features[48 +: 16]);
    assign fold_b           = signed'(features[64 +: 16]);
    assign fold_along_size  = feature_along[16] ? -feature_along : feature_along;
    assign fold_across_size = feature_across[16] ? -feature_across : feature_across;
    assign fold_u_class     = (fold_along_size >= fold_across_size);
    assign fold_keep        = !((fold_a[7:0] == 8'd0) && (fold_b[7:0] == 8'd0))
                           && (!fold_strict || (fold_u_class ? (fold_along_size >= (fold_across_size <<< 1))
                                                              : (fold_across_size >= (fold_along_size <<< 1))));
    assign fold_sign        = fold_u_class ? feature_along[16] : feature_across[16];

    // One adder pair for both sums, as a vector goes to one of them
    always_comb begin
        if (fold_u) begin
            fold_sum_x = u_sum_x;
            fold_sum_y = u_sum_y;
            fold_count = u_count;
        end else begin
            fold_sum_x = v_sum_x;
            fold_sum_y = v_sum_y;
            fold_count = v_count;
        end
        fold_sum_x = fold_minus ? (fold_sum_x - 16'(fold_x)) : (fold_sum_x + 16'(fold_x));
        fold_sum_y = fold_minus ? (fold_sum_y - 16'(fold_y)) : (fold_sum_y + 16'(fold_y));
        fold_count = fold_count + 7'd1;
    end

    // Lane-indexed reads, with every index past the lanes reading zero
    logic signed [39:0] store_value;
    logic [47:0]        neighbour_word;
    logic [15:0]        writeback_field;
    logic [LANE_BITS-1:0] writeback_lane;

    assign writeback_lane = LANE_BITS'(tag_address[3] - 8'(result_base));

    always_comb begin
        store_value     = 40'sd0;
        neighbour_word  = 48'd0;
        writeback_field = 16'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (write_index == 3'(lane)) begin
                neighbour_word = {lane_neighbour_y[lane], lane_neighbour_x[lane], lane_query_position[lane]};
            end
            if (store_lane == LANE_BITS'(lane)) begin
                store_value = lane_accumulator[lane];
            end
            if (writeback_lane == LANE_BITS'(lane)) begin
                writeback_field = field_result[lane];
            end
        end
    end


    // Octant of (p, q) with q = 2 sum(c d). Within each quadrant the octant
    // follows |q| against |p|, so one sum or difference of p and q decides:
    // q - p where p is non-zero and of the sign of q, else q + p.
    logic signed [40:0] power_p;
    logic signed [40:0] power_q;
    logic               power_subtract;
    logic signed [41:0] power_difference;
    logic               power_above;

    assign power_p          = 41'(lane_accumulator[0]);
    assign power_q          = 41'(lane_accumulator[1]) <<< 1;
    assign power_subtract   = (power_q[40] == power_p[40]) && (power_p != 41'sd0);
    assign power_difference = 42'(power_q) + (power_subtract ? ~42'(power_p) : 42'(power_p)) + 42'(power_subtract);
    assign power_above      = !power_difference[41] && (power_difference != 42'sd0);
    assign octant           = {power_q[40], !power_subtract,
                               (power_subtract == power_q[40]) ? !power_above : !power_difference[41]};

    assign entry = sum_entry(chunk + 5'(store_lane), store_second, projective);

    // Initial map operands: an axis component or count from the chosen sum,
    // its sign going to the FPU as a negated conversion
    always_comb begin
        if (init_step[1] == axis_swap) begin
            init_sum = init_step[0] ? u_sum_y : u_sum_x;
        end else begin
            init_sum = init_step[0] ? v_sum_y : v_sum_x;
        end
        init_count = (init_step[0] == axis_swap) ? u_count : v_count;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase          <= P_IDLE;
            step           <= 4'd0;
            wait_count     <= 5'd0;
            count          <= 9'd0;
            kept           <= 7'd0;
            anchor         <= 8'd0;
            anchor_x       <= 16'd0;
            anchor_y       <= 16'd0;
            failed         <= 1'b0;
            stream_run     <= 1'b0;
            stream_address <= 8'd0;
            stream_end     <= 8'd0;
            stream_double  <= 1'b0;
            stream_slot    <= 1'b0;
            stream_kind    <= K_DOT;
            request_read   <= 1'b0;
            request_write  <= 1'b0;
            request_address <= 8'd0;
            request_data   <= 48'd0;
            request_kind   <= K_DOT;
            request_last   <= 1'b0;
            ring_bit       <= 3'd0;
            ring_limit     <= 7'd0;
            for (int trial = 0; trial < 3; trial++) begin
                ring_counter[trial] <= 7'd0;
            end
            ring_inside    <= 7'd0;
            edge_left      <= 7'd0;
            move_target    <= 8'd0;
            move_pending   <= 1'b0;
            move_address   <= 8'd0;
            best_distance  <= 30'd0;
            group_base     <= 7'd0;
            group_size     <= 4'd0;
            write_index    <= 3'd0;
            chunk          <= 5'd0;
            fold_valid     <= 1'b0;
            fold_u         <= 1'b0;
            fold_minus     <= 1'b0;
            fold_x         <= 8'sd0;
            fold_y         <= 8'sd0;
            fold_strict    <= 1'b0;
            reference_x    <= 8'sd0;
            reference_y    <= 8'sd0;
            u_sum_x        <= 16'sd0;
            u_sum_y        <= 16'sd0;
            v_sum_x        <= 16'sd0;
            v_sum_y        <= 16'sd0;
            u_count        <= 7'd0;
            v_count        <= 7'd0;
            v_reversed     <= 1'b0;
            axis_swap      <= 1'b0;
            axis_u_negate  <= 1'b0;
            axis_v_negate  <= 1'b0;
            init_step      <= 5'd0;
            init_wait      <= 1'b0;
            stage          <= 3'd0;
            projective     <= 1'b0;
            used           <= 7'd0;
            base           <= 10'sd0;
            group_cycle    <= 5'd0;
            store_lane     <= '0;
            store_second   <= 1'b0;
            pivot          <= 4'd0;
            row            <= 4'd0;
            column         <= 4'd0;
            rhs            <= 1'b0;
            settle         <= 4'd0;
            factor_wait    <= 3'd0;
            factor_row     <= 4'd0;
            inverse_pending <= 1'b0;
            recip_ahead    <= 1'b0;
            recip_ready    <= 1'b0;
            port_reserved  <= 11'd0;
            request_info   <= 10'd0;
            issue_valid    <= 1'b0;
            issue_b_bank   <= 1'b0;
            issue_c        <= 4'd0;
            issue_c_constant <= 1'b0;
            issue_constant <= CONST_SIXTH;
            issue_addend   <= ADD_ZERO;
            issue_addend_index <= 4'd0;
            issue_negate   <= 1'b0;
            issue_tag      <= 12'd0;
            convert_valid  <= 1'b0;
            convert_value  <= 40'sd0;
            convert_exponent <= 10'sd0;
            convert_negate <= 1'b0;
            convert_tag    <= 12'd0;
            recip_start    <= 1'b0;
            lane_clear     <= 1'b0;
            search_clear   <= 1'b0;
            map_valid      <= 1'b0;
            map_u          <= 16'd0;
            map_v          <= 16'd0;
            map_done       <= 1'b0;
            fit_ok         <= 1'b0;
            for (int index = 0; index < 8; index++) begin
                coef[index] <= 16'sd0;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                u_result[lane]     <= 16'sd0;
                v_result[lane]     <= 16'sd0;
                field_result[lane] <= 16'd0;
            end
        end else begin

            // Defaults
            request_read  <= 1'b0;
            request_write <= 1'b0;
            request_last  <= 1'b0;
            issue_valid   <= 1'b0;
            convert_valid <= 1'b0;
            recip_start   <= 1'b0;
            lane_clear    <= 1'b0;
            search_clear  <= 1'b0;
            map_valid     <= 1'b0;
            map_done      <= 1'b0;

            // Address, data and tag fields matter only with a request
            request_address <= stream_address;
            request_data    <= {writeback_field, read_data[31:0]};
            request_kind    <= stream_kind;
            request_info    <= 10'd0;

            // Kept dot and fold vector, read only in the cycle after
            move_address <= move_target;
            fold_u       <= fold_u_class;
            fold_minus   <= fold_sign;
            fold_x       <= 8'(fold_a);
            fold_y       <= 8'(fold_b);

            // Read stream
            if (stream_run) begin
                stream_slot <= stream_double ? !stream_slot : 1'b0;
                if (!stream_slot) begin
                    request_read    <= 1'b1;
                    request_address <= stream_address;
                    request_kind    <= stream_kind;
                    request_last    <= (stream_address == stream_end);
                    stream_address  <= stream_address + 8'd1;
                    if (stream_address == stream_end) begin
                        stream_run <= 1'b0;
                    end
                end
            end

            // Operands of the FPU matter only with their valid bit
            issue_b_bank       <= 1'b0;
            issue_c            <= 4'd0;
            issue_c_constant   <= 1'b0;
            issue_constant     <= CONST_SIXTH;
            issue_addend       <= ADD_ZERO;
            issue_addend_index <= 4'd0;
            issue_negate       <= 1'b0;
            issue_tag          <= 12'd0;
            convert_value      <= 40'sd0;
            convert_exponent   <= 10'sd0;
            convert_negate     <= 1'b0;
            convert_tag        <= 12'd0;

            // Floating-point results
            if (result_valid) begin
                case (result_tag[11:10])
                    DEST_BANK: begin
                        request_write   <= 1'b1;
                        request_address <= result_tag[7:0];
                        request_data    <= {22'd0, result_exponent, result_mantissa};
                    end
                    DEST_COEF: begin
                        coef[result_tag[2:0]] <= fix_value;
                    end
                    default: begin
                    end
                endcase
            end

            case (phase)

                // ------------------------------------------------------------
                P_IDLE: begin
                    if (be_start) begin
                        count  <= dot_count;
                        failed <= 1'b0;
                        fit_ok <= 1'b0;
                        if (dot_count > 9'(MAX_KEPT)) begin
                            phase          <= P_RING;
                            ring_bit       <= 3'd5;
                            ring_limit     <= 7'd0;
                            for (int trial = 0; trial < 3; trial++) begin
                ring_counter[trial] <= 7'd0;
            end
                            ring_inside    <= 7'd0;
                            stream_run     <= 1'b1;
                            stream_address <= 8'd0;
                            stream_end     <= 8'(dot_count - 9'd1);
                            stream_double  <= 1'b0;
                            stream_slot    <= 1'b0;
                            stream_kind    <= K_DOT;
                        end else if (dot_count < 9'(MIN_DOTS)) begin
                            kept   <= 7'(dot_count);
                            failed <= 1'b1;
                            phase  <= P_FINISH;
                        end else begin
                            kept           <= 7'(dot_count);
                            phase          <= P_CENTRE;
                            best_distance  <= '1;
                            stream_run     <= 1'b1;
                            stream_address <= 8'd0;
                            stream_end     <= 8'(dot_count - 9'd1);
                            stream_double  <= 1'b0;
                            stream_slot    <= 1'b0;
                            stream_kind    <= K_DOT;
                        end
                    end
                end

                // ------------------------------------------------------------
                // Ring limit by bisection
                P_RING: begin
                    if (tag_valid[3]) begin
                        if (tag_last[3]) begin
                            // The largest trial with at most 100 dots inside
                            if (ring_next[2] <= 7'(MAX_KEPT)) begin
                                ring_limit  <= 7'(ring_trial[2]);
                                ring_inside <= ring_next[2];
                                edge_left   <= 7'(MAX_KEPT) - ring_next[2];
                            end else if (ring_next[1] <= 7'(MAX_KEPT)) begin
                                ring_limit  <= 7'(ring_trial[1]);
                                ring_inside <= ring_next[1];
                                edge_left   <= 7'(MAX_KEPT) - ring_next[1];
                            end else if (ring_next[0] <= 7'(MAX_KEPT)) begin
                                ring_limit  <= 7'(ring_trial[0]);
                                ring_inside <= ring_next[0];
                                edge_left   <= 7'(MAX_KEPT) - ring_next[0];
                            end else begin
                                edge_left   <= 7'(MAX_KEPT) - ring_inside;
                            end
                            for (int trial = 0; trial < 3; trial++) begin
                                ring_counter[trial] <= 7'd0;
                            end
                            if (ring_bit == 3'd0) begin
                                phase          <= P_MOVE;
                                move_target    <= 8'd0;
                                stream_double  <= 1'b1;
                            end else begin
                                ring_bit <= (ring_bit == 3'd1) ? 3'd0 : ring_bit - 3'd2;
                            end
                            stream_run     <= 1'b1;
                            stream_address <= 8'd0;
                            stream_slot    <= 1'b0;
                        end else begin
                            for (int trial = 0; trial < 3; trial++) begin
                                ring_counter[trial] <= ring_next[trial];
                            end
                        end
                    end
                end

                // Dots inside the limit are kept, and in address order those on
                // it while room is left. They move down to the list start.
                P_MOVE: begin
                    move_pending <= 1'b0;
                    if (tag_valid[3]) begin
                        if ((ring < ring_limit) || ((ring == ring_limit) && (edge_left != 7'd0))) begin
                            move_pending <= 1'b1;
                            move_target  <= move_target + 8'd1;
                            if (ring == ring_limit) begin
                                edge_left <= edge_left - 7'd1;
                            end
                        end
                    end
                    // The bank's read data holds for both cycles of a slot
                    if (move_pending) begin
                        request_write   <= 1'b1;
                        request_address <= move_address;
                        request_data    <= read_data;
                    end
                    if (!stream_run && !tag_valid[1] && !tag_valid[2] && !tag_valid[3] && !tag_valid[4]
                        && !tag_valid[5] && !tag_valid[6] && !tag_valid[7] && !move_pending && !request_read) begin
                        kept           <= 7'(move_target);
                        phase          <= P_CENTRE;
                        best_distance  <= '1;
                        stream_run     <= 1'b1;
                        stream_address <= 8'd0;
                        stream_end     <= move_target - 8'd1;
                        stream_double  <= 1'b0;
                        stream_slot    <= 1'b0;
                        stream_kind    <= K_DOT;
                    end
                end

                // ------------------------------------------------------------
                // Anchor: exact squared distance to the centre, the first
                // nearest dot in address order
                P_CENTRE: begin
                    // Only the stream's own reads: a frame that ends in its
                    // last map pass can leave re-reads in flight
                    if (tag_valid[7] && (tag_kind[7] == K_DOT)) begin
                        // A squared offset is at most 2^28, so the first dot
                        // is always below the starting all-ones distance
                        if (centre_distance < best_distance) begin
                            best_distance <= centre_distance;
                            anchor        <= tag_address[7];
                        end
                        if (tag_last[7]) begin
                            phase <= P_ANCHOR;
                            step  <= 4'd0;
                        end
                    end
                end

                P_ANCHOR: begin
                    if (step == 4'd0) begin
                        request_read    <= 1'b1;
                        request_address <= anchor;
                        request_kind    <= K_QUERY;
                        step            <= 4'd1;
                    end else if (tag_valid[3]) begin
                        anchor_x   <= read_data[15:0];
                        anchor_y   <= read_data[31:16];
                        phase      <= P_SEARCH;
                        step       <= 4'd0;
                        group_base <= 7'd0;
                    end
                end

                // ------------------------------------------------------------
                // Neighbour search, one query dot a lane
                P_SEARCH: begin
                    case (step)
                        4'd0: begin
                            search_clear   <= 1'b1;
                            group_size     <= ((kept - group_base) > 7'(LANES)) ? 4'(LANES) : 4'(kept - group_base);
                            stream_run     <= 1'b1;
                            stream_address <= 8'(group_base);
                            stream_end     <= 8'(group_base) + (((kept - group_base) > 7'(LANES)) ? 8'(LANES) : 8'(kept - group_base)) - 8'd1;
                            stream_double  <= 1'b0;
                            stream_slot    <= 1'b0;
                            stream_kind    <= K_QUERY;
                            step           <= 4'd1;
                        end
                        4'd1: begin
                            // The candidates follow the last query without a gap
                            if (stream_address == stream_end) begin
                                stream_run     <= 1'b1;
                                stream_address <= 8'd0;
                                stream_end     <= 8'(kept) - 8'd1;
                                stream_kind    <= K_DOT;
                                step           <= 4'd2;
                            end
                        end
                        4'd2: begin
                            // The lanes' nearest dots are final two cycles after the last
                            // candidate reaches them, when the first write-back is loaded
                            if (tag_valid[4] && tag_last[4] && (tag_kind[4] == K_DOT)) begin
                                step       <= 4'd3;
                                wait_count <= 5'd0;
                            end
                        end
                        4'd3: begin
                            if (wait_count != 5'd0) begin
                                wait_count <= wait_count - 5'd1;
                            end else begin
                                step        <= 4'd4;
                                write_index <= 3'd0;
                            end
                        end
                        default: begin
                            request_write   <= 1'b1;
                            request_address <= 8'(group_base) + 8'(write_index);
                            request_data    <= neighbour_word;
                            write_index     <= write_index + 3'd1;
                            if (4'(write_index) == group_size - 4'd1) begin
                                step <= 4'd0;
                                if ((group_base + 7'(LANES)) >= kept) begin
                                    phase   <= P_POWER;
                                    chunk   <= 5'd0;
                                end else begin
                                    group_base <= group_base + 7'(LANES);
                                end
                            end
                        end
                    endcase
                end

                // ------------------------------------------------------------
                // Fourth-power sum of the neighbour vectors in one double pass:
                // lane 0 sums c^2 - d^2 and lane 1 sums c d
                P_POWER: begin
                    case (step)
                        4'd0: begin
                            lane_clear     <= 1'b1;
                            stream_run     <= 1'b1;
                            stream_address <= 8'd0;
                            stream_end     <= 8'(kept) - 8'd1;
                            stream_double  <= 1'b1;
                            stream_slot    <= 1'b0;
                            stream_kind    <= K_DOT;
                            step           <= 4'd1;
                        end
                        4'd1: begin
                            if (tag_valid[7] && tag_last[7]) begin
                                step <= 4'd2;
                            end
                        end
                        default: begin
                            {reference_y, reference_x} <= reference_direction(octant);
                            phase       <= P_FOLD;
                            step        <= 4'd0;
                            fold_strict <= 1'b0;
                        end
                    endcase
                end

                // ------------------------------------------------------------
                // Folds onto the two grid directions
                P_FOLD: begin
                    case (step)
                        4'd0: begin
                            u_sum_x        <= 16'sd0;
                            u_sum_y        <= 16'sd0;
                            v_sum_x        <= 16'sd0;
                            v_sum_y        <= 16'sd0;
                            u_count        <= 7'd0;
                            v_count        <= 7'd0;
                            stream_run     <= 1'b1;
                            stream_address <= 8'd0;
                            stream_end     <= 8'(kept) - 8'd1;
                            stream_double  <= 1'b0;
                            stream_slot    <= 1'b0;
                            stream_kind    <= K_DOT;
                            step           <= 4'd1;
                        end
                        4'd1: begin
                            // Classify at the feature stage, add a cycle later
                            fold_valid <= tag_valid[4] && fold_keep;
                            if (tag_valid[4] && tag_last[4]) begin
                                step <= 4'd6;
                            end
                        end
                        4'd6: begin
                            fold_valid <= 1'b0;
                            step       <= 4'd2;
                        end
                        4'd2: begin
                            fold_valid <= 1'b0;
                            if (!fold_strict) begin
                                if (u_count == 7'd0) begin
                                    failed <= 1'b1;
                                    phase  <= P_FINISH;
                                end else begin
                                    step <= 4'd3;
                                end
                            end else if ((u_count == 7'd0) || (v_count == 7'd0)) begin
                                failed <= 1'b1;
                                phase  <= P_FINISH;
                            end else begin
                                step       <= 4'd4;
                                wait_count <= 5'd4;
                            end
                        end
                        4'd3: begin
                            // Shrink the first direction to a byte reference, in
                            // place because the second fold clears the sums
                            if ((u_sum_x > 16'sd127) || (u_sum_x < -16'sd127)
                                || (u_sum_y > 16'sd127) || (u_sum_y < -16'sd127)) begin
                                u_sum_x <= u_sum_x >>> 1;
                                u_sum_y <= u_sum_y >>> 1;
                            end else begin
                                reference_x <= 8'(u_sum_x);
                                reference_y <= 8'(u_sum_y);
                                fold_strict <= 1'b1;
                                step        <= 4'd0;
                            end
                        end
                        4'd4: begin
                            // Lane 0 forms u x v, then the quarter turn follows
                            if (wait_count != 5'd0) begin
                                wait_count <= wait_count - 5'd1;
                            end else begin
                                phase     <= P_INIT;
                                init_step <= 5'd0;
                                init_wait <= 1'b0;
                                v_reversed <= (lane_accumulator[0] < 40'sd0);
                                step <= 4'd5;
                            end
                        end
                        default: begin
                        end
                    endcase
                    if (fold_valid) begin
                        if (fold_u) begin
                            u_sum_x <= fold_sum_x;
                            u_sum_y <= fold_sum_y;
                            u_count <= fold_count;
                        end else begin
                            v_sum_x <= fold_sum_x;
                            v_sum_y <= fold_sum_y;
                            v_count <= fold_count;
                        end
                    end
                end

                // ------------------------------------------------------------
                // Initial affine coefficients
                P_INIT: begin
                    if (step == 4'd5) begin
                        // Quarter turn from the cone of u: which sum is the u
                        // axis, and the sign of each axis with the reversal of v
                        if ((u_sum_y <= u_sum_x) && (u_sum_y > -u_sum_x)) begin
                            axis_swap     <= 1'b0;
                            axis_u_negate <= 1'b0;
                            axis_v_negate <= v_reversed;
                        end else if ((u_sum_y > u_sum_x) && (u_sum_y >= -u_sum_x)) begin
                            axis_swap     <= 1'b1;
                            axis_u_negate <= !v_reversed;
                            axis_v_negate <= 1'b0;
                        end else if ((u_sum_y < -u_sum_x) && (u_sum_y >= u_sum_x)) begin
                            axis_swap     <= 1'b0;
                            axis_u_negate <= 1'b1;
                            axis_v_negate <= !v_reversed;
                        end else begin
                            axis_swap     <= 1'b1;
                            axis_u_negate <= v_reversed;
                            axis_v_negate <= 1'b1;
                        end
                        step <= 4'd6;
                    end else if (!init_wait) begin
                        init_wait <= 1'b1;
                        case (init_step)
                            5'd0, 5'd1, 5'd2, 5'd3: begin
                                // u axis x and y, then v axis x and y
                                convert_valid    <= 1'b1;
                                convert_value    <= 40'(init_sum);
                                convert_exponent <= 10'sd0;
                                convert_negate   <= init_step[1] ? axis_v_negate : axis_u_negate;
                                convert_tag      <= init_step[1] ? {DEST_FPR, 8'd0, init_step[0] ? 2'd1 : 2'd2}
                                                                 : {DEST_BANK, 2'd0, matrix_address(3'd0, 4'd10 + 4'(init_step))};
                            end
                            5'd4, 5'd5: begin
                                convert_valid    <= 1'b1;
                                convert_value    <= 40'(init_count);
                                convert_exponent <= 10'sd0;
                                convert_negate   <= 1'b0;
                                convert_tag      <= {DEST_BANK, 2'd0, matrix_address(3'd0, 4'd10 + 4'(init_step))};
                            end
                            5'd8: begin
                                recip_start <= 1'b1;
                            end
                            5'd9: begin
                                issue_valid      <= 1'b1;
                                issue_c_constant <= 1'b1;
                                issue_constant   <= CONST_INIT;
                                issue_tag        <= {DEST_FPR, 10'd0};
                            end
                            default: begin
                                // The product's first operand comes from the bank
                                request_read    <= 1'b1;
                                request_address <= matrix_address(3'd0, init_operand(init_step));
                                request_kind    <= K_QUERY;
                            end
                        endcase
                    end else if (result_valid || recip_done) begin
                        init_wait <= 1'b0;
                        init_step <= init_step + 5'd1;
                        if ((init_step == 5'd7) && (result_mantissa <= 16'sd0)) begin
                            failed <= 1'b1;
                            phase  <= P_FINISH;
                        end
                        if (init_step == 5'd15) begin
                            coef[2] <= 16'sd0;
                            coef[5] <= 16'sd0;
                            coef[6] <= 16'sd0;
                            coef[7] <= 16'sd0;
                            phase   <= P_ASSIGN;
                            stage   <= 3'd0;
                            step    <= 4'd0;
                        end
                    end
                    if (tag_valid[2] && (tag_kind[2] == K_QUERY)) begin
                        issue_valid  <= 1'b1;
                        issue_b_bank <= 1'b1;
                        case (init_step)
                            5'd6: begin
                                issue_c   <= 4'd1;
                                issue_tag <= {DEST_FPR, 10'd0};
                            end
                            5'd7: begin
                                issue_c      <= 4'd2;
                                issue_addend <= ADD_FPR;
                                issue_negate <= 1'b1;
                                issue_tag    <= {DEST_FPR, 10'd0};
                            end
                            5'd10: begin
                                issue_tag <= {DEST_BANK, 2'd0, matrix_address(3'd0, 4'd14)};
                            end
                            5'd11: begin
                                issue_tag <= {DEST_FPR, 10'd0};
                            end
                            5'd12: begin
                                issue_c   <= 4'd1;
                                issue_tag <= {DEST_COEF, 7'd0, 3'd0};
                            end
                            5'd13: begin
                                issue_c      <= 4'd2;
                                issue_negate <= 1'b1;
                                issue_tag    <= {DEST_COEF, 7'd0, 3'd1};
                            end
                            5'd14: begin
                                issue_negate <= 1'b1;
                                issue_tag    <= {DEST_COEF, 7'd0, 3'd3};
                            end
                            default: begin
                                issue_tag <= {DEST_COEF, 7'd0, 3'd4};
                            end
                        endcase
                    end
                end

                // ------------------------------------------------------------
                // Map step. Each lane maps one dot of a group through the
                // coefficients. The assignment writes targets back, and the
                // output phase streams the map.
                P_ASSIGN, P_OUTPUT: begin
                    if (step == 4'd0) begin
                        if (coef_clipped) begin
                            failed <= 1'b1;
                            phase  <= P_FINISH;
                        end
                        base        <= -10'(LANES);
                        group_cycle <= 5'd0;
                        used        <= 7'd0;
                        step        <= 4'd1;
                        if (phase == P_OUTPUT) begin
                            // Less the nearest multiple of 4096: the low 12 bits, signed
                            coef[2] <= 16'(signed'(coef[2][11:0]));
                            coef[5] <= 16'(signed'(coef[5][11:0]));
                        end
                    end else begin
                        group_cycle <= (group_cycle == 5'(GROUP_CYCLES - 1)) ? 5'd0 : group_cycle + 5'd1;
                        if (group_cycle == 5'(GROUP_CYCLES - 1)) begin
                            base <= next_base;
                        end

                        // Loads of the next group
                        for (int lane = 0; lane < LANES; lane++) begin
                            if ((group_cycle == capture_slot(3'(lane)))
                                && (signed'(10'(lane + LANES)) < base_left)) begin
                                request_read    <= 1'b1;
                                request_address <= 8'(next_base) + 8'(lane);
                                request_kind    <= K_DOT;
                            end
                        end

                        // Results of the previous group
                        if ((base >= signed'(10'(LANES))) && (base_left > -signed'(10'(LANES)))) begin
                            if (group_cycle == 5'd1) begin
                                for (int lane = 0; lane < LANES; lane++) begin
                                    u_result[lane] <= lane_shifted[lane];
                                end
                            end
                            if (group_cycle == 5'd2) begin
                                for (int lane = 0; lane < LANES; lane++) begin
                                    v_result[lane] <= lane_shifted[lane];
                                end
                            end
                            if ((group_cycle >= 5'd3) && (group_cycle < 5'(3 + LANES))
                                && ((signed'(10'(result_lane)) - signed'(10'(LANES))) < base_left)) begin
                                if (phase == P_ASSIGN) begin
                                    for (int lane = 0; lane < LANES; lane++) begin
                                        if (result_lane == LANE_BITS'(lane)) begin
                                            field_result[lane] <= assign_field;
                                        end
                                    end
                                    used                      <= used + 7'(assign_use);
                                end else begin
                                    map_valid <= 1'b1;
                                    map_u     <= assign_u;
                                    map_v     <= assign_v;
                                end
                            end
                            if (phase == P_ASSIGN) begin
                                for (int lane = 0; lane < LANES; lane++) begin
                                    if ((group_cycle == reread_slot(3'(lane)))
                                        && (signed'(10'(lane - LANES)) < base_left)) begin
                                        request_read    <= 1'b1;
                                        request_address <= 8'(result_base) + 8'(lane);
                                        request_kind    <= K_REREAD;
                                    end
                                end
                            end
                        end

                        // Write-back after the re-read
                        if (tag_valid[3] && (tag_kind[3] == K_REREAD)) begin
                            request_write   <= 1'b1;
                            request_address <= tag_address[3];
                            request_data    <= {writeback_field, read_data[31:0]};
                        end

                        // Done once no group is left for results
                        if ((group_cycle == 5'(GROUP_CYCLES - 1)) && (base_left <= 10'sd0)) begin
                            step <= 4'd0;
                            if (phase == P_OUTPUT) begin
                                phase <= P_FINISH;
                            end else if ((used < stage_minimum(stage))
                                         || ((stage == LAST_STAGE) && ({used, 4'd0} < 11'(kept) * 11'd11))) begin
                                // The last fit must also hold at least 11/16 of the kept dots
                                failed <= 1'b1;
                                phase  <= P_FINISH;
                            end else begin
                                phase      <= P_ACCUMULATE;
                                projective <= (stage != 3'd0);
                                chunk      <= 5'd0;
                            end
                        end
                    end
                end

                // ------------------------------------------------------------
                // Normal equations. Each lane sums one product over the used
                // dots, and a chunk of sums takes one pass over the dots.
                P_ACCUMULATE: begin
                    case (step)
                        4'd0: begin
                            lane_clear     <= 1'b1;
                            stream_run     <= 1'b1;
                            stream_address <= 8'd0;
                            stream_end     <= 8'(kept) - 8'd1;
                            stream_double  <= projective && ((chunk + 5'(LANES)) > 5'd17);
                            stream_slot    <= 1'b0;
                            stream_kind    <= K_DOT;
                            step           <= 4'd1;
                        end
                        4'd1: begin
                            if (tag_valid[7] && tag_last[7]) begin
                                step <= 4'd2;
                            end
                        end
                        default: begin
                            phase        <= P_STORE;
                            step         <= 4'd0;
                            store_lane   <= '0;
                            store_second <= 1'b0;
                        end
                    endcase
                end

                // Sums into the matrix
                P_STORE: begin
                    case (step)
                        4'd0: begin
                            if (((chunk + 5'(store_lane)) < sum_total) && entry[15]) begin
                                convert_valid    <= 1'b1;
                                convert_value    <= store_value;
                                convert_exponent <= 10'(signed'(entry[6:0]));
                                convert_negate   <= entry[7];
                                convert_tag      <= {DEST_BANK, 2'd0, matrix_address(entry[14:12], entry[11:8])};
                            end
                            store_second <= !store_second;
                            if (store_second) begin
                                store_lane <= store_lane + 1'b1;
                                if (32'(store_lane) == LANES - 1) begin
                                    step       <= 4'd5;
                                    wait_count <= 5'd6;
                                end
                            end
                        end
                        4'd1: begin
                            if (wait_count != 5'd0) begin
                                wait_count <= wait_count - 5'd1;
                            end else if (projective && (row < 4'd3)) begin
                                request_write   <= 1'b1;
                                request_address <= matrix_address(3'(row), column);
                                request_data    <= 48'd0;
                                if (column == 4'd5) begin
                                    column <= 4'd3;
                                    row    <= row + 4'd1;
                                end else begin
                                    column <= column + 4'd1;
                                end
                            end else begin
                                step <= 4'd2;
                            end
                        end
                        4'd2: begin
                            convert_valid    <= 1'b1;
                            convert_value    <= 40'(used);
                            convert_exponent <= 10'sd0;
                            convert_negate   <= 1'b0;
                            convert_tag      <= {DEST_BANK, 2'd0, matrix_address(3'd2, 4'd2)};
                            step             <= projective ? 4'd3 : 4'd4;
                        end
                        4'd3: begin
                            convert_valid    <= 1'b1;
                            convert_value    <= 40'(used);
                            convert_exponent <= 10'sd0;
                            convert_negate   <= 1'b0;
                            convert_tag      <= {DEST_BANK, 2'd0, matrix_address(3'd5, 4'd5)};
                            step             <= 4'd4;
                        end
                        4'd4: begin
                            step            <= 4'd0;
                            wait_count      <= 5'd6;
                            pivot           <= 4'hF;
                            row             <= 4'hF;
                            factor_row      <= 4'hF;
                            settle          <= 4'd0;
                            factor_wait     <= 3'd0;
                            inverse_pending <= 1'b0;
                            recip_ahead     <= 1'b0;
                            recip_ready     <= 1'b0;
                            port_reserved   <= 11'd0;
                            phase           <= P_SOLVE;
                        end
                        default: begin
                            // The chunk's writes leave the FPU before the port is read again
                            if (wait_count != 5'd0) begin
                                wait_count <= wait_count - 5'd1;
                            end else if ((chunk + 5'(LANES)) >= sum_total) begin
                                step   <= 4'd1;
                                column <= 4'd3;
                                row    <= 4'd0;
                            end else begin
                                chunk <= chunk + 5'(LANES);
                                phase <= P_ACCUMULATE;
                                step  <= 4'd0;
                            end
                        end
                    endcase
                end

                // ------------------------------------------------------------
                // Elimination without pivoting on the symmetric system, with
                // the pivot row read from the bank for every product. The
                // next pivot's reciprocal runs once the last factor is out.
                P_SOLVE: begin
                    port_reserved <= {1'b0, port_reserved[10:1]};
                    if (settle != 4'd0) begin
                        settle <= settle - 4'd1;
                    end
                    if (factor_wait != 3'd0) begin
                        factor_wait <= factor_wait - 3'd1;
                    end
                    if (recip_done) begin
                        recip_ready <= 1'b1;
                        if (pivot_bad) begin
                            failed <= 1'b1;
                            phase  <= P_FINISH;
                        end
                    end
                    case (step)
                        4'd0: begin
                            if (inverse_pending && port_free) begin
                                request_write   <= 1'b1;
                                request_address <= matrix_address(3'(pivot), pivot);
                                request_data    <= {22'd0, recip_exponent, recip_mantissa};
                                inverse_pending <= 1'b0;
                                if (pivot == variables - 4'd1) begin
                                    step <= 4'd1;
                                end
                            end else if ((row >= variables) && recip_ready && !inverse_pending) begin
                                // Next pivot, once every update of this one is out
                                pivot           <= pivot + 4'd1;
                                row             <= pivot + 4'd2;
                                column          <= pivot + 4'd2;
                                factor_row      <= pivot + 4'd2;
                                recip_ahead     <= 1'b0;
                                recip_ready     <= 1'b0;
                                inverse_pending <= 1'b1;
                            end else if ((factor_row < variables) && !recip_ahead && port_free
                                         && ((factor_row == row) || ((factor_row == row + 4'd1) && (column != row)))) begin
                                // Factor of a row, one row ahead of the updates
                                request_read    <= 1'b1;
                                request_address <= matrix_address(3'(pivot), factor_row);
                                request_kind    <= K_QUERY;
                                request_info    <= {2'd1, 7'd0, factor_row[0]};
                                factor_row      <= factor_row + 4'd1;
                                factor_wait     <= 3'd6;
                            end else if (((pivot + 4'd1) < variables) && !recip_ahead && (factor_row >= variables)
                                         && ((row != pivot + 4'd1) || (column != row)) && (settle == 4'd0) && port_free) begin
                                // Next pivot into the reciprocal, once this pivot's update
                                // of its diagonal has been issued and written
                                request_read    <= 1'b1;
                                request_address <= matrix_address(3'(pivot + 4'd1), pivot + 4'd1);
                                request_kind    <= K_QUERY;
                                request_info    <= {2'd3, 8'd0};
                                recip_ahead     <= 1'b1;
                            end else if ((row < variables) && update_free && (factor_row > row)
                                         && ((factor_row != row + 4'd1) || (factor_wait == 3'd0))) begin
                                request_read    <= 1'b1;
                                request_address <= matrix_address(3'(pivot), column);
                                request_kind    <= K_QUERY;
                                request_info    <= {2'd0, row[0], row[2:0], column};
                                port_reserved   <= {1'b0, port_reserved[10:1]} | 11'h204;
                                if ((row == pivot + 4'd1) && (column == row)) begin
                                    settle <= 4'd10;
                                end
                                if (column == width - 4'd1) begin
                                    row    <= row + 4'd1;
                                    column <= row + 4'd1;
                                end else begin
                                    column <= column + 4'd1;
                                end
                            end
                        end
                        4'd1, 4'd3: begin
                            // Pivot inverse of the column into FPR 2
                            if (port_free) begin
                                request_read    <= 1'b1;
                                request_address <= (step == 4'd1) ? matrix_address(3'(pivot), pivot)
                                                                  : matrix_address(3'(pivot - 4'd1), pivot - 4'd1);
                                request_kind    <= K_MATRIX;
                                step            <= step + 4'd1;
                            end
                        end
                        4'd2: begin
                            // Unknowns of the column, right side times the inverse
                            if ((settle == 4'd0) && port_free && !port_reserved[10]) begin
                                request_read    <= 1'b1;
                                request_address <= matrix_address(3'(pivot), variables + 4'(rhs));
                                request_kind    <= K_QUERY;
                                request_info    <= {2'd2, rhs, 3'(pivot + (rhs ? 4'd3 : 4'd0)), 4'd0};
                                port_reserved   <= {1'b0, port_reserved[10:1]} | 11'h200;
                                if (!projective && !rhs) begin
                                    rhs <= 1'b1;
                                end else begin
                                    rhs         <= 1'b0;
                                    factor_wait <= 3'd6;
                                    row         <= pivot - 4'd1;
                                    if (pivot == 4'd0) begin
                                        settle <= 4'd11;
                                        step   <= 4'd5;
                                    end else begin
                                        step <= 4'd3;
                                    end
                                end
                            end
                        end
                        4'd4: begin
                            // Take the unknowns out of the right sides above, the nearest first
                            if (update_free && (factor_wait == 3'd0)) begin
                                request_read    <= 1'b1;
                                request_address <= matrix_address(3'(row), pivot);
                                request_kind    <= K_QUERY;
                                request_info    <= {2'd0, rhs, row[2:0], variables + 4'(rhs)};
                                port_reserved   <= {1'b0, port_reserved[10:1]} | 11'h204;
                                if (row == pivot - 4'd1) begin
                                    settle <= 4'd10;
                                end
                                if (!projective && !rhs) begin
                                    rhs <= 1'b1;
                                end else begin
                                    rhs <= 1'b0;
                                    row <= row - 4'd1;
                                    if (row == 4'd0) begin
                                        pivot <= pivot - 4'd1;
                                        step  <= 4'd2;
                                    end
                                end
                            end
                        end
                        default: begin
                            // The last unknown reaches the bank, then the coefficients
                            if (settle == 4'd0) begin
                                phase <= P_COEF;
                                step  <= 4'd0;
                            end
                        end
                    endcase

                    // Products whose first operand is read: row updates, factors,
                    // unknowns and the pivot for the reciprocal
                    if (tag_valid[2] && (tag_kind[2] == K_QUERY)) begin
                        issue_b_bank <= 1'b1;
                        case (tag_info[2][9:8])
                            2'd0: begin
                                issue_valid     <= 1'b1;
                                issue_c         <= {3'd0, tag_info[2][7]};
                                issue_addend    <= ADD_BANK;
                                issue_negate    <= 1'b1;
                                issue_tag       <= {DEST_BANK, 2'd0, matrix_address(tag_info[2][6:4], tag_info[2][3:0])};
                                request_read    <= 1'b1;
                                request_address <= matrix_address(tag_info[2][6:4], tag_info[2][3:0]);
                                request_kind    <= K_DOT;
                            end
                            2'd1: begin
                                issue_valid <= 1'b1;
                                issue_c     <= 4'd8;
                                issue_tag   <= {DEST_FPR, 9'd0, tag_info[2][0]};
                            end
                            2'd2: begin
                                issue_valid <= 1'b1;
                                issue_c     <= 4'd2;
                                issue_tag   <= {DEST_BANK, 1'b1, tag_info[2][7], matrix_address(tag_info[2][6:4], 4'd15)};
                            end
                            default: begin
                                recip_start <= 1'b1;
                                recip_ahead <= 1'b1;
                            end
                        endcase
                    end
                end

                // ------------------------------------------------------------
                // Coefficients for the lanes, from the unknowns in the bank
                P_COEF: begin
                    if (step < 4'd8) begin
                        if (projective || (step < 4'd6)) begin
                            request_read    <= 1'b1;
                            request_address <= matrix_address(3'(step), 4'd15);
                            request_kind    <= K_QUERY;
                        end else begin
                            coef[3'(step)] <= 16'sd0;
                        end
                        step       <= step + 4'd1;
                        wait_count <= 5'd11;
                    end else if (wait_count != 5'd0) begin
                        wait_count <= wait_count - 5'd1;
                    end else if (coef_clipped) begin
                        failed <= 1'b1;
                        phase  <= P_FINISH;
                    end else begin
                        step <= 4'd0;
                        if (stage == LAST_STAGE) begin
                            phase <= P_OUTPUT;
                        end else begin
                            stage <= stage + 3'd1;
                            phase <= P_ASSIGN;
                        end
                    end
                    if (tag_valid[2] && (tag_kind[2] == K_QUERY)) begin
                        issue_valid      <= 1'b1;
                        issue_b_bank     <= 1'b1;
                        issue_c_constant <= 1'b1;
                        issue_constant   <= (tag_address[2][6:4] < 3'd6) ? CONST_SIXTH : CONST_ONE;
                        issue_tag        <= {DEST_COEF, 7'd0, tag_address[2][6:4]};
                    end
                end

                // ------------------------------------------------------------
                P_FINISH: begin
                    map_done <= 1'b1;
                    fit_ok   <= !failed;
                    phase    <= P_IDLE;
                    step     <= 4'd0;
                end

                default: begin
                    phase <= P_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------

    logic                 program_active;
    logic [4:0]           program_cycle;
    logic [LANE_BITS-1:0] capture_lane;
    logic [4:0]           chunk_sum [LANES];
    logic [16:0]          chunk_terms [LANES];

    assign program_active = (base >= 10'sd0) && (base_left > 10'sd0) && ((PROGRAM_OFFSET == 0) || (32'(group_cycle) >= PROGRAM_OFFSET));
    assign program_cycle  = group_cycle - 5'(PROGRAM_OFFSET);
    assign capture_lane   = LANE_BITS'(tag_address[4] - 8'(next_base));

    for (genvar lane = 0; lane < LANES; lane++) begin : g_chunk
        assign chunk_sum[lane]   = chunk + 5'(lane);
        assign chunk_terms[lane] = sum_terms(chunk_sum[lane]);
    end

    always_comb begin
        feature_mode        = MODE_FIT;
        constant_a          = 16'd0;
        constant_b          = 16'd0;
        lane_write_enable   = 1'b0;
        lane_write_register = 3'd0;
        lane_write_shift    = 2'd3;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_select_a[lane]  = 5'd0;
            lane_select_b[lane]  = 5'd0;
            lane_operation[lane] = OP_IDLE;
            lane_negate[lane]    = 1'b0;
            lane_capture[lane]   = 1'b0;
            lane_query[lane]     = 1'b0;
            search_valid[lane]   = 1'b0;
        end

        case (phase)
            P_RING, P_MOVE, P_ANCHOR: begin
                feature_mode = MODE_RAW;
            end

            P_CENTRE: begin
                feature_mode = MODE_CENTRE;
                if (tag_valid[4]) begin
                    lane_operation[0] = OP_PRODUCT;
                    lane_select_a[0]  = 5'd1;
                    lane_select_b[0]  = 5'd1;
                    lane_operation[1] = OP_PRODUCT;
                    lane_select_a[1]  = 5'd2;
                    lane_select_b[1]  = 5'd2;
                end
            end

            P_SEARCH: begin
                feature_mode = MODE_RAW;
                if (tag_valid[4]) begin
                    if (tag_kind[4] == K_QUERY) begin
                        for (int lane = 0; lane < LANES; lane++) begin
                            lane_query[lane] = (tag_address[4] == 8'(group_base) + 8'(lane));
                        end
                    end else begin
                        // A lane's query dot is word group_base + lane, never its own neighbour
                        for (int lane = 0; lane < LANES; lane++) begin
                            search_valid[lane] = (tag_address[4] != 8'(group_base) + 8'(lane));
                        end
                    end
                end
            end

            P_POWER: begin
                feature_mode = MODE_POWER;
                if (tag_valid[4] && (tag_kind[4] == K_DOT)) begin
                    lane_operation[0] = OP_ACCUMULATE;
                    lane_select_a[0]  = 5'd5;
                    lane_select_b[0]  = 5'd5;
                    lane_operation[1] = OP_ACCUMULATE;
                    lane_select_a[1]  = 5'd5;
                    lane_select_b[1]  = 5'd6;
                end
                if (tag_valid[5] && (tag_kind[5] == K_DOT)) begin
                    lane_operation[0] = OP_ACCUMULATE;
                    lane_negate[0]    = 1'b1;
                    lane_select_a[0]  = 5'd6;
                    lane_select_b[0]  = 5'd6;
                end
            end

            P_FOLD: begin
                feature_mode = MODE_FOLD;
                if ((step == 4'd4) && (wait_count == 5'd4)) begin
                    lane_operation[0] = OP_PRODUCT;
                    lane_select_a[0]  = SRC_CONST_A;
                    lane_select_b[0]  = SRC_CONST_B;
                    constant_a        = u_sum_x;
                    constant_b        = v_sum_y;
                end
                if ((step == 4'd4) && (wait_count == 5'd3)) begin
                    lane_operation[0] = OP_ACCUMULATE;
                    lane_negate[0]    = 1'b1;
                    lane_select_a[0]  = SRC_CONST_A;
                    lane_select_b[0]  = SRC_CONST_B;
                    constant_a        = u_sum_y;
                    constant_b        = v_sum_x;
                end
            end

            P_ASSIGN, P_OUTPUT: begin
                feature_mode = MODE_FIT;
                for (int lane = 0; lane < LANES; lane++) begin
                    if (tag_valid[4] && (tag_kind[4] == K_DOT) && (capture_lane == LANE_BITS'(lane))) begin
                        lane_capture[lane] = 1'b1;
                    end
                end
                if (program_active) begin
                    for (int lane = 0; lane < LANES; lane++) begin
                        case (program_cycle)
                            5'd0: begin
                                lane_operation[lane] = OP_PRODUCT;
                                lane_select_a[lane] = SRC_REGISTER + 5'd0;
                                lane_select_b[lane] = SRC_CONST_A;
                            end
                            5'd1: begin
                                lane_operation[lane] = OP_ACCUMULATE;
                                lane_select_a[lane] = SRC_REGISTER + 5'd1;
                                lane_select_b[lane] = SRC_CONST_A;
                            end
                            5'd2: begin
                                lane_operation[lane] = OP_PRODUCT;
                                lane_select_a[lane] = SRC_REGISTER + 5'd0;
                                lane_select_b[lane] = SRC_CONST_A;
                            end
                            5'd3: begin
                                lane_operation[lane] = OP_ACCUMULATE;
                                lane_select_a[lane] = SRC_REGISTER + 5'd1;
                                lane_select_b[lane] = SRC_CONST_A;
                            end
                            5'd4: begin
                                lane_operation[lane] = OP_ACCUMULATE;
                                lane_select_a[lane] = SRC_CONST_B;
                                lane_select_b[lane] = SRC_CONST_A;
                            end
                            5'd5: begin
                                lane_operation[lane] = OP_PRODUCT;
                                lane_select_a[lane] = SRC_CONST_B;
                                lane_select_b[lane] = SRC_CONST_B;
                            end
                            5'd6: begin
                                lane_operation[lane] = OP_ACCUMULATE;
                                lane_select_a[lane] = SRC_REGISTER + 5'd2;
                                lane_select_b[lane] = SRC_CONST_B;
                                lane_negate[lane] = 1'b1;
                            end
                            5'd7: begin
                                lane_operation[lane] = OP_PRODUCT;
                                lane_select_a[lane] = SRC_REGISTER + 5'd2;
                                lane_select_b[lane] = SRC_REGISTER + 5'd2;
                            end
                            5'd8: begin
                                lane_operation[lane] = OP_ACCUMULATE;
                                lane_select_a[lane] = SRC_CONST_B;
                                lane_select_b[lane] = SRC_CONST_B;
                            end
                            5'd9: begin
                                lane_operation[lane] = OP_PRODUCT;
                                lane_select_a[lane] = SRC_REGISTER + 5'd0;
                                lane_select_b[lane] = SRC_CONST_A;
                            end
                            5'd10: begin
                                lane_operation[lane] = OP_ACCUMULATE;
                                lane_select_a[lane] = SRC_REGISTER + 5'd1;
                                lane_select_b[lane] = SRC_CONST_A;
                            end
                            5'd11: begin
                                lane_operation[lane] = OP_ACCUMULATE;
                                lane_select_a[lane] = SRC_CONST_B;
                                lane_select_b[lane] = SRC_CONST_A;
                            end
                            5'd12: begin
                                lane_operation[lane] = OP_PRODUCT;
                                lane_select_a[lane] = SRC_REGISTER + 5'd4;
                                lane_select_b[lane] = SRC_REGISTER + 5'd2;
                            end
                            5'd16: begin
                                lane_operation[lane] = OP_PRODUCT;
                                lane_select_a[lane] = SRC_REGISTER + 5'd3;
                                lane_select_b[lane] = SRC_REGISTER + 5'd2;
                            end
                            5'd17: begin
                                lane_operation[lane] = OP_PRODUCT;
                                lane_select_a[lane] = SRC_REGISTER + 5'd4;
                                lane_select_b[lane] = SRC_REGISTER + 5'd2;
                            end
                            default: begin
                            end
                        endcase
                    end
                    case (program_cycle)
                        5'd0:  constant_a = coef[6];
                        5'd1:  constant_a = coef[7];
                        5'd2:  constant_a = coef[0];
                        5'd3:  constant_a = coef[1];
                        5'd4:  constant_a = coef[2];
                        5'd9:  constant_a = coef[3];
                        5'd10: constant_a = coef[4];
                        5'd11: constant_a = coef[5];
                        default: constant_a = 16'd0;
                    endcase
                    case (program_cycle)
                        5'd4, 5'd11:         constant_b = 16'd4096;
                        5'd5, 5'd6, 5'd8:    constant_b = 16'd16384;
                        default:             constant_b = 16'd0;
                    endcase
                    case (program_cycle)
                        5'd4: begin
                            lane_write_enable = 1'b1;
                            lane_write_register = 3'd2;
                            lane_write_shift = 2'd1;
                        end
                        5'd7: begin
                            lane_write_enable = 1'b1;
                            lane_write_register = 3'd3;
                            lane_write_shift = 2'd0;
                        end
                        5'd9: begin
                            lane_write_enable = 1'b1;
                            lane_write_register = 3'd4;
                            lane_write_shift = 2'd2;
                        end
                        5'd11: begin
                            lane_write_enable = 1'b1;
                            lane_write_register = 3'd2;
                            lane_write_shift = 2'd2;
                        end
                        5'd14: begin
                            lane_write_enable = 1'b1;
                            lane_write_register = 3'd4;
                            lane_write_shift = 2'd0;
                        end
                        5'd15: begin
                            lane_write_enable = 1'b1;
                            lane_write_register = 3'd2;
                            lane_write_shift = 2'd0;
                        end
                        default: begin
                        end
                    endcase
                end
            end

            P_ACCUMULATE: begin
                feature_mode = MODE_FIT;
                for (int lane = 0; lane < LANES; lane++) begin
                    if (chunk_sum[lane] < sum_total) begin
                        if (tag_valid[4] && (tag_kind[4] == K_DOT) && feature_use) begin
                            lane_operation[lane] = OP_ACCUMULATE;
                            lane_select_a[lane]  = 5'(chunk_terms[lane][15:12]);
                            lane_select_b[lane]  = 5'(chunk_terms[lane][11:8]);
                        end
                        if (tag_valid[5] && (tag_kind[5] == K_DOT) && stream_double && feature_use && chunk_terms[lane][16]) begin
                            lane_operation[lane] = OP_ACCUMULATE;
                            lane_select_a[lane]  = 5'(chunk_terms[lane][7:4]);
                            lane_select_b[lane]  = 5'(chunk_terms[lane][3:0]);
                        end
                    end
                end
            end

            default: begin
            end
        endcase

        // Floating-point products on lane 0
        if (issue_valid) begin
            lane_operation[0] = OP_PRODUCT;
            lane_select_a[0]  = SRC_CONST_A;
            lane_select_b[0]  = SRC_CONST_B;
            constant_a        = operand_b_mantissa;
            constant_b        = operand_c_mantissa;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // One access a cycle on the single port
    assert property (@(posedge clk) disable iff (!rst_n) !(be_dot_re && be_dot_we));

    // Dot reads stay inside the frame's list, matrix accesses inside scratch
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(be_dot_re && (phase != P_INIT) && (phase != P_SOLVE) && (phase != P_COEF)) || (9'(be_dot_addr) < count));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !((be_dot_re || be_dot_we) && ((phase == P_INIT) || (phase == P_SOLVE) || (phase == P_COEF))) || (be_dot_addr >= MATRIX_BASE));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(be_dot_we && ((phase == P_SEARCH) || (phase == P_ASSIGN))) || (be_dot_addr < 8'(kept)));

    // The search group holds while its queries and candidates stream
    assert property (@(posedge clk) disable iff (!rst_n)
                     (phase == P_SEARCH) && (step inside {[4'd1 : 4'd3]}) |=> $stable(group_base));

    // Tag info is zero outside the elimination, so its tags are its own
    assert property (@(posedge clk) disable iff (!rst_n)
                     (phase == P_SOLVE) && tag_valid[2] && (tag_kind[2] != K_DOT) |-> ($past(phase, 3) == P_SOLVE));

    // A kept dot's address and a fold vector load every cycle, and are read
    // only in the cycle after their dot
    assert property (@(posedge clk) disable iff (!rst_n) move_pending |-> $past(tag_valid[3] && (phase == P_MOVE)));
    assert property (@(posedge clk) disable iff (!rst_n) fold_valid |-> $past(tag_valid[4] && (phase == P_FOLD)));

    // Feature slots 1, 2, 3 and 5 have no hold and are read only in the cycle
    // after a dot's load
    for (genvar lane = 0; lane < LANES; lane++) begin : g_slot_check
        assert property (@(posedge clk) disable iff (!rst_n)
                         (lane_operation[lane] != OP_IDLE)
                         && ((lane_select_a[lane] inside {5'd1, 5'd2, 5'd3, 5'd5})
                             || (lane_select_b[lane] inside {5'd1, 5'd2, 5'd3, 5'd5}))
                         |-> tag_valid[4]);
    end

    // The FPU takes one operation a cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(convert_valid && delay_valid[3]));

    // Squared centre offsets fit in 29 bits
    for (genvar lane = 0; lane < 2; lane++) begin : g_centre_check
        assert property (@(posedge clk) disable iff (!rst_n)
                         !((phase == P_CENTRE) && tag_valid[7] && (tag_kind[7] == K_DOT))
                         || ((lane_accumulator[lane] >= 40'sd0) && (lane_accumulator[lane] <= 40'sd268435456)));
    end

    // Fold vectors are bytes, sign-extended on the feature bus
    assert property (@(posedge clk) disable iff (!rst_n)
                     !((phase == P_FOLD) && tag_valid[4])
                     || ((fold_a == 16'(signed'(fold_a[7:0]))) && (fold_b == 16'(signed'(fold_b[7:0])))));

    // A bank read never finds its word still waiting for an FPU result
    logic [8:0] pending_write [1:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_write[1] <= 9'd0;
            pending_write[2] <= 9'd0;
        end else begin
            pending_write[1] <= {delay_valid[3] && (delay_tag[3][11:10] == DEST_BANK), delay_tag[3][7:0]};
            pending_write[2] <= pending_write[1];
        end
    end

    function automatic logic write_pending(input logic valid, input logic [11:0] tag, input logic [7:0] address);
        return valid && (tag[11:10] == DEST_BANK) && (tag[7:0] == address);
    endfunction

    assert property (@(posedge clk) disable iff (!rst_n)
                     !be_dot_re || !(write_pending(delay_valid[1], delay_tag[1], be_dot_addr)
                                     || write_pending(delay_valid[2], delay_tag[2], be_dot_addr)
                                     || write_pending(delay_valid[3], delay_tag[3], be_dot_addr)
                                     || (pending_write[1][8] && (pending_write[1][7:0] == be_dot_addr))
                                     || (pending_write[2][8] && (pending_write[2][7:0] == be_dot_addr))
                                     || write_pending(result_valid, result_tag, be_dot_addr)));

    // The next pivot is read for its reciprocal only once this pivot's
    // update of it is written. A late write of the pivot before can also set
    // the flag, so the check covers the ordering within one pivot.
    logic       next_pivot_read;
    logic       next_pivot_written;
    logic [3:0] written_pivot;

    assign next_pivot_read = be_dot_re && (phase == P_SOLVE) && (request_kind == K_QUERY)
                             && (be_dot_addr == matrix_address(3'(pivot + 4'd1), pivot + 4'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_pivot_written <= 1'b0;
            written_pivot      <= 4'd0;
        end else begin
            written_pivot <= pivot;
            if ((phase != P_SOLVE) || (pivot != written_pivot) || next_pivot_read) begin
                next_pivot_written <= 1'b0;
            end else if (be_dot_we && (be_dot_addr == matrix_address(3'(pivot + 4'd1), pivot + 4'd1))) begin
                next_pivot_written <= 1'b1;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !next_pivot_read || (pivot == 4'hF) || next_pivot_written);

    // The map is only streamed in the output phase
    assert property (@(posedge clk) disable iff (!rst_n) !map_valid || (phase == P_OUTPUT));

endmodule
