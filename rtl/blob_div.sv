// ============================================================================
// blob_div.sv: centroid divider, two quotient bits a cycle
// ============================================================================

module blob_div (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic        step,
    input  logic [19:0] numerator,
    input  logic [12:0] divisor,
    output logic [15:0] quotient
);

    // The dividend is numerator * 512. Its top 13 bits, numerator[19:7], are
    // below the divisor because a centroid never exceeds 127, so they load
    // straight into the remainder and 16 quotient bits remain to be found.
    logic [12:0] remainder;
    logic [15:0] bits;
    logic [13:0] trial_first;
    logic [14:0] diff_first;
    logic [12:0] rest_first;
    logic [13:0] trial_second;
    logic [14:0] diff_second;
    logic [12:0] rest_second;

    // Restoring steps
    assign trial_first  = {remainder, bits[15]};
    assign diff_first   = {1'b0, trial_first} - {2'b00, divisor};
    assign rest_first   = diff_first[14] ? trial_first[12:0] : diff_first[12:0];
    assign trial_second = {rest_first, bits[14]};
    assign diff_second  = {1'b0, trial_second} - {2'b00, divisor};
    assign rest_second  = diff_second[14] ? trial_second[12:0] : diff_second[12:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 13'd0;
            bits      <= 16'd0;
        end else if (load) begin
            remainder <= numerator[19:7];
            bits      <= {numerator[6:0], 9'd0};
        end else if (step) begin
            remainder <= rest_second;
            bits      <= {bits[13:0], ~diff_first[14], ~diff_second[14]};
        end
    end

    assign quotient = bits;

endmodule
