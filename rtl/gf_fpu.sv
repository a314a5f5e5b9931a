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
    // A product of two mantissas fits in 32 bits, and so does the addend
    // shifted into place, so one 32-bit shifter aligns either of them.
    logic signed [40:0] term;
    logic signed [31:0] wide;
    logic signed [9:0]  wide_exponent;
    logic signed [10:0] distance;
    logic        [10:0] distance_size;
    logic        [4:0]  shift_lesser;
    logic               product_greater;
    logic signed [40:0] greater;
    logic signed [31:0] lesser;
    logic signed [9:0]  greater_exponent;

    assign term             = negate ? -41'(product) : 41'(product);
    assign wide             = 32'(addend_mantissa) <<< 15;
    assign wide_exponent    = addend_exponent - 10'sd15;
    assign distance         = 11'(product_exponent) - 11'(wide_exponent);
    assign distance_size    = distance[10] ? 11'(-distance) : 11'(distance);
    assign shift_lesser     = (distance_size > 11'd31) ? 5'd31 : 5'(distance_size);
    assign product_greater  = convert || (addend_mantissa == 16'sd0)
                           || ((product[31:0] != 32'd0) && !distance[10]);
    assign greater          = product_greater ? term : 41'(wide);
    assign greater_exponent = product_greater ? product_exponent : wide_exponent;
    assign lesser           = (product_greater ? wide : signed'(term[31:0])) >>> shift_lesser;

    // Products fit in 32 bits, and converts come without an addend
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(valid && !convert) || ((product[39:31] == {9{product[31]}}) && (product[31:0] != 32'h8000_0000)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(valid && convert) || (addend_mantissa == 16'sd0));

    // Stage registers load every cycle, and only a valid stage is read
    logic               aligned_valid;
    logic signed [40:0] aligned_greater;
    logic signed [31:0] aligned_lesser;
    logic signed [9:0]  aligned_exponent;
    logic [11:0]        aligned_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid    <= 1'b0;
            aligned_greater  <= 41'sd0;
            aligned_lesser   <= 32'sd0;
            aligned_exponent <= 10'sd0;
            aligned_tag      <= 12'd0;
        end else begin
            aligned_valid    <= valid;
            aligned_tag      <= tag_in;
            aligned_greater  <= greater;
            aligned_lesser   <= lesser;
            aligned_exponent <= greater_exponent;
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
            sum          <= aligned_greater + 41'(aligned_lesser);
            sum_exponent <= aligned_exponent;
        end
    end

    // ------------------------------------------------------------------------
    // Normalize
    // ------------------------------------------------------------------------

    // The mantissa keeps 15 significant bits after the sign, so bits 15 and
    // 14 differ for every value other than zero. Six steps shift left by
    // 32, 16, 8, 4, 2 and 1 while the bits shifted out copy the sign, and
    // bits 40..25 are taken.
    logic [5:0]         sign_run;
    logic signed [40:0] stage_value [7];
    logic signed [40:0] shifted;

    assign stage_value[0] = sum;

    for (genvar level = 0; level < 6; level++) begin : g_normalize
        localparam int STEP = 32 >> level;
        logic signed [40:0] probe;
        assign probe                    = stage_value[level] >>> (40 - STEP);
        assign sign_run[5 - level]      = (probe == 41'sd0) || (probe == -41'sd1);
        assign stage_value[level + 1]   = sign_run[5 - level] ? (stage_value[level] <<< STEP) : stage_value[level];
    end

    assign shifted = stage_value[6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid    <= 1'b0;
            result_mantissa <= 16'sd0;
            result_exponent <= 10'sd0;
            tag_out         <= 12'd0;
        end else begin
            result_valid <= sum_valid;
            tag_out      <= sum_tag;
            if (sum == 41'sd0) begin
                result_mantissa <= 16'sd0;
                result_exponent <= 10'sd0;
            end else begin
                result_mantissa <= shifted[40:25];
                result_exponent <= sum_exponent + 10'sd25 - 10'(sign_run);
            end
        end
    end

endmodule
