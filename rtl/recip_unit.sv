// ============================================================================
// recip_unit.sv: shared floating-point reciprocal, two quotient bits a cycle
// ============================================================================

module recip_unit (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [15:0] mantissa,
    input  logic signed [9:0]  exponent,
    output logic               done,
    output logic signed [15:0] result_mantissa,
    output logic signed [9:0]  result_exponent
);

    // floor(2^29 / |m|) for a normalized mantissa, |m| in [2^14, 2^15]. The
    // quotient bits 15..0 come from restoring division of 2^29, whose bits
    // below 29 are all zero.
    logic        [15:0] divisor;
    logic        [15:0] remainder;
    logic        [15:0] quotient;
    logic        [3:0]  count;
    logic               busy;
    logic               negative;
    logic signed [9:0]  base_exponent;
    logic        [16:0] trial_first;
    logic        [16:0] after_first;
    logic        [16:0] trial_second;
    logic               bit_first;
    logic               bit_second;

    assign trial_first  = {remainder, 1'b0};
    assign bit_first    = (trial_first >= {1'b0, divisor});
    assign after_first  = bit_first ? (trial_first - {1'b0, divisor}) : trial_first;
    assign trial_second = {after_first[15:0], 1'b0};
    assign bit_second   = (trial_second >= {1'b0, divisor});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divisor       <= 16'd0;
            remainder     <= 16'd0;
            quotient      <= 16'd0;
            count         <= 4'd0;
            busy          <= 1'b0;
            negative      <= 1'b0;
            base_exponent <= 10'sd0;
        end else if (start) begin
            divisor       <= mantissa[15] ? 16'(-mantissa) : 16'(mantissa);
            remainder     <= 16'd8192;
            quotient      <= 16'd0;
            count         <= 4'd0;
            busy          <= 1'b1;
            negative      <= mantissa[15];
            base_exponent <= -10'sd29 - exponent;
        end else if (busy) begin
            remainder <= 16'(bit_second ? (trial_second - {1'b0, divisor}) : trial_second);
            quotient  <= {quotient[13:0], bit_first, bit_second};
            count     <= count + 4'd1;
            busy      <= (count != 4'd7);
        end
    end

    // ------------------------------------------------------------------------
    // Normalize and sign
    // ------------------------------------------------------------------------

    logic finished;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished        <= 1'b0;
            done            <= 1'b0;
            result_mantissa <= 16'sd0;
            result_exponent <= 10'sd0;
        end else begin
            finished <= busy && (count == 4'd7);
            done     <= finished;
            if (finished) begin
                if (!negative) begin
                    if (quotient == 16'h8000) begin
                        result_mantissa <= 16'sh4000;
                        result_exponent <= base_exponent + 10'sd1;
                    end else begin
                        result_mantissa <= signed'(quotient);
                        result_exponent <= base_exponent;
                    end
                end else begin
                    if (quotient == 16'h4000) begin
                        result_mantissa <= 16'sh8000;
                        result_exponent <= base_exponent - 10'sd1;
                    end else begin
                        result_mantissa <= -signed'(quotient);
                        result_exponent <= base_exponent;
                    end
                end
            end
        end
    end

endmodule
