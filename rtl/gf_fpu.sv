// ============================================================================
// gf_fpu.sv: grid fitter floating-point align, add and normalize
// ============================================================================

module gf_fpu (
    input  logic               clk,
    input  logic               rst_n,

    // Product from lane 0, with the addend
    input  logic               valid,
    input  logic               convert,
    input  logic signed [39:0] product,
    input  logic signed [9:0]  product_exponent,
    input  logic               negate,
    input  logic signed [15:0] addend_mantissa,
    input  logic signed [9:0]  addend_exponent,
    input  logic [11:0]        tag_in,

    output logic               result_valid,
    output logic signed [15:0] result_mantissa,
    output logic signed [9:0]  result_exponent,
    output logic [11:0]        tag_out
);

    // ------------------------------------------------------------------------
    // Align
    // ------------------------------------------------------------------------

    // A convert passes the 40-bit integer straight to the normalizer. The
    // smaller operand loses the bits shifted out, exactly as the model does.
    logic signed [40:0] term;
    logic signed [31:0] wide;
    logic signed [9:0]  wide_exponent;
    logic signed [10:0] distance;
    logic        [4:0]  shift_product;
    logic        [4:0]  shift_wide;
    logic signed [40:0] greater;
    logic signed [40:0] lesser;
    logic signed [9:0]  greater_exponent;

    assign term          = negate ? -41'(product) : 41'(product);
    assign wide          = 32'(addend_mantissa) <<< 15;
    assign wide_exponent = addend_exponent - 10'sd15;
    assign distance      = 11'(product_exponent) - 11'(wide_exponent);
    assign shift_wide    = (distance > 11'sd31) ? 5'd31 : 5'(distance);
    assign shift_product = (distance < -11'sd31) ? 5'd31 : 5'(-distance);

    logic               aligned_valid;
    logic signed [40:0] aligned_greater;
    logic signed [40:0] aligned_lesser;
    logic signed [9:0]  aligned_exponent;
    logic [11:0]        aligned_tag;

    always_comb begin
        if (convert || (addend_mantissa == 16'sd0)) begin
            greater          = term;
            lesser        = 41'sd0;
            greater_exponent = product_exponent;
        end else if (term == 41'sd0) begin
            greater          = 41'(wide);
            lesser        = 41'sd0;
            greater_exponent = wide_exponent;
        end else if (distance >= 11'sd0) begin
            greater          = term;
            lesser        = 41'(wide >>> shift_wide);
            greater_exponent = product_exponent;
        end else begin
            greater          = 41'(wide);
            lesser        = term >>> shift_product;
            greater_exponent = wide_exponent;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid    <= 1'b0;
            aligned_greater      <= 41'sd0;
            aligned_lesser    <= 41'sd0;
            aligned_exponent <= 10'sd0;
            aligned_tag      <= 12'd0;
        end else begin
            aligned_valid    <= valid;
            aligned_tag      <= tag_in;
            if (valid) begin
                aligned_greater      <= greater;
                aligned_lesser    <= lesser;
                aligned_exponent <= greater_exponent;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Add
    // ------------------------------------------------------------------------

    logic               sum_valid;
    logic signed [40:0] sum;
    logic signed [9:0]  sum_exponent;
    logic [11:0]        sum_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid    <= 1'b0;
            sum          <= 41'sd0;
            sum_exponent <= 10'sd0;
            sum_tag      <= 12'd0;
        end else begin
            sum_valid    <= aligned_valid;
            sum_tag      <= aligned_tag;
            if (aligned_valid) begin
                sum          <= aligned_greater + aligned_lesser;
                sum_exponent <= aligned_exponent;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Normalize
    // ------------------------------------------------------------------------

    // The mantissa keeps 15 significant bits after the sign, so bits 15 and
    // 14 differ for every value other than zero.
    logic [5:0]         sign_run;
    logic signed [6:0]  shift;
    logic signed [40:0] shifted;

    always_comb begin
        sign_run = 6'd40;
        for (int position = 0; position < 40; position++) begin
            if (sum[position] != sum[40]) begin
                sign_run = 6'(39 - position);
            end
        end
    end

    assign shift   = 7'sd25 - 7'(sign_run);
    assign shifted = (shift > 7'sd0) ? (sum >>> shift[4:0]) : (sum <<< 5'(-shift));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid    <= 1'b0;
            result_mantissa <= 16'sd0;
            result_exponent <= 10'sd0;
            tag_out         <= 12'd0;
        end else begin
            result_valid <= sum_valid;
            tag_out      <= sum_tag;
            if (sum_valid) begin
                if (sum == 41'sd0) begin
                    result_mantissa <= 16'sd0;
                    result_exponent <= 10'sd0;
                end else begin
                    result_mantissa <= shifted[15:0];
                    result_exponent <= sum_exponent + 10'(shift);
                end
            end
        end
    end

endmodule
