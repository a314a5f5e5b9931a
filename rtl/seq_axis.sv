// ============================================================================
// seq_axis.sv: difference decode of one axis
// ============================================================================

module seq_axis (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        found,
    input  logic [9:0]  word0,
    input  logic [9:0]  word1,
    input  logic [9:0]  word2,
    input  logic [9:0]  word3,
    input  logic [4:0]  offset,
    output logic        legal,
    output logic [19:0] line
);

    // ------------------------------------------------------------------------
    // Stage 1: differences mod 511
    // ------------------------------------------------------------------------

    logic [9:0] raw_diff [3];
    logic [8:0] diff     [3];
    logic       words_valid;

    assign raw_diff[0] = {1'b0, word1[8:0]} - {1'b0, word0[8:0]};
    assign raw_diff[1] = {1'b0, word2[8:0]} - {1'b0, word1[8:0]};
    assign raw_diff[2] = {1'b0, word3[8:0]} - {1'b0, word2[8:0]};
    assign words_valid = found && word0[9] && word1[9] && word2[9] && word3[9];

    logic [8:0] s1_diff [3];
    logic       s1_ok;

    always_comb begin
        for (int n = 0; n < 3; n++) begin
            diff[n] = raw_diff[n][9] ? 9'(raw_diff[n] + 10'd511) : raw_diff[n][8:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 3; n++) begin
                s1_diff[n] <= 9'd0;
            end
            s1_ok <= 1'b0;
        end else begin
            for (int n = 0; n < 3; n++) begin
                s1_diff[n] <= diff[n];
            end
            s1_ok <= words_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: phases and chunks
    // ------------------------------------------------------------------------

    // Phase p = d >> 7 must run p0, p0 + 1, p0 + 2 (mod 3). A line group that
    // starts at phase 1 or 2 ends in the next m, whose low chunks are one more
    // than m's, so one is taken off with a borrow.
    logic [1:0]  phase [3];
    logic [6:0]  chunk [3];
    logic        phases_legal;
    logic [6:0]  low_chunk;
    logic [13:0] low_pair;
    logic [20:0] m;

    always_comb begin
        for (int n = 0; n < 3; n++) begin
            phase[n] = s1_diff[n][8:7];
            chunk[n] = s1_diff[n][6:0];
        end
    end

    always_comb begin
        case (phase[0])
            2'd0:    phases_legal = (phase[1] == 2'd1) && (phase[2] == 2'd2);
            2'd1:    phases_legal = (phase[1] == 2'd2) && (phase[2] == 2'd0);
            2'd2:    phases_legal = (phase[1] == 2'd0) && (phase[2] == 2'd1);
            default: phases_legal = 1'b0;
        endcase
    end

    assign low_chunk = chunk[2] - 7'd1;
    assign low_pair  = {chunk[2], chunk[1]} - 14'd1;

    always_comb begin
        case (phase[0])
            2'd0:    m = {chunk[2], chunk[1], chunk[0]};
            2'd1:    m = {chunk[1], chunk[0], low_chunk};
            default: m = {chunk[0], low_pair};
        endcase
    end

    logic [20:0] s2_m;
    logic [1:0]  s2_phase;
    logic        s2_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_m     <= 21'd0;
            s2_phase <= 2'd0;
            s2_ok    <= 1'b0;
        end else begin
            s2_m     <= m;
            s2_phase <= phase[0];
            s2_ok    <= s1_ok && phases_legal;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: first line j0 = 3m + p0
    // ------------------------------------------------------------------------

    logic [22:0] first_line;

    assign first_line = {s2_m, 1'b0} + {2'd0, s2_m} + {21'd0, s2_phase};

    logic [19:0] s3_line;
    logic        s3_ok;

    // The four lines must lie on the page, j0 + 3 < 2^20
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_line <= 20'd0;
            s3_ok   <= 1'b0;
        end else begin
            s3_line <= first_line[19:0];
            s3_ok   <= s2_ok && (first_line <= 23'd1048572);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: anchor line
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line  <= 20'd0;
            legal <= 1'b0;
        end else begin
            line  <= s3_line + {{15{offset[4]}}, offset};
            legal <= s3_ok;
        end
    end

endmodule
