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

    // floor(2^29 / m) for a normalized positive mantissa, m in [2^14, 2^15).
    // The quotient bits 15..0 come from restoring division of 2^29, whose
    // bits below 29 are all zero. The sequencer ends the frame on a pivot or
    // cross product that is not positive, so a negative mantissa is never
    // taken, and its result is never used.
    logic        [13:0] divisor;
    logic        [15:0] remainder;
    logic        [15:0] quotient;
    logic        [3:0]  count;
    logic               busy;
    logic signed [9:0]  base_exponent;
    logic        [16:0] trial_first;
    logic        [16:0] after_first;
    logic        [16:0] trial_second;
    logic               bit_first;
    logic               bit_second;

    assign trial_first  = {remainder, 1'b0};
    assign bit_first    = (trial_first >= {3'b001, divisor});
    assign after_first  = bit_first ? (trial_first - {3'b001, divisor}) : trial_first;
    assign trial_second = {after_first[15:0], 1'b0};
    assign bit_second   = (trial_second >= {3'b001, divisor});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divisor       <= 14'd0;
            remainder     <= 16'd0;
            quotient      <= 16'd0;
            count         <= 4'd0;
            busy          <= 1'b0;
            base_exponent <= 10'sd0;
        end else if (start) begin
            divisor       <= mantissa[13:0];
            remainder     <= 16'd8192;
            quotient      <= 16'd0;
            count         <= 4'd0;
            busy          <= 1'b1;
            base_exponent <= -10'sd29 - exponent;
        end else if (busy) begin
            remainder <= 16'(bit_second ? (trial_second - {3'b001, divisor}) : trial_second);
            quotient  <= {quotient[13:0], bit_first, bit_second};
            count     <= count + 4'd1;
            busy      <= (count != 4'd7);
        end
    end

    // ------------------------------------------------------------------------
    // Normalize
    // ------------------------------------------------------------------------

    // Only m = 2^14 gives a quotient of 2^15, which normalizes to 2^14 with
    // the exponent one higher. The result is taken from the quotient, which
    // holds from the last step until the next start.
    logic finished;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished <= 1'b0;
            done     <= 1'b0;
        end else begin
            finished <= busy && (count == 4'd7);
            done     <= finished;
        end
    end

    // One division at a time
    assert property (@(posedge clk) disable iff (!rst_n) !start || (!busy && !finished));

    assign result_mantissa = quotient[15] ? 16'sh4000 : signed'(quotient);
    assign result_exponent = base_exponent + 10'(quotient[15]);

endmodule
