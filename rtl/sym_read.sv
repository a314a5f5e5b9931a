// ============================================================================
// sym_read.sv: symbol reader, mapped dots to the symbol matrix
// ============================================================================

module sym_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         map_valid,
    input  logic [15:0]  map_u,
    input  logic [15:0]  map_v,
    input  logic         map_done,
    input  logic         fit_ok,
    output logic [299:0] sym_matrix,
    output logic         sym_ready,
    output logic         sym_ok
);

    localparam int SIZE  = 10;
    localparam int CELLS = SIZE * SIZE;

    // ------------------------------------------------------------------------
    // Snap to the grid
    // ------------------------------------------------------------------------

    // round(u) = floor(u + 1/2), so the integer part is u[15:8] + u[7] and the
    // offset from the grid point is u[7:0] read as a signed byte.
    logic signed [9:0] col_index;
    logic signed [9:0] row_index;
    logic signed [7:0] offset_u;
    logic signed [7:0] offset_v;
    logic        [7:0] size_u;
    logic        [7:0] size_v;
    logic              in_matrix;
    logic              u_major;
    logic        [7:0] major;
    logic        [7:0] minor;
    logic              code_ok;
    logic        [1:0] code;
    logic        [SIZE-1:0] col_hot;
    logic        [SIZE-1:0] row_hot;

    assign col_index = 10'(signed'(map_u[15:8])) + 10'(map_u[7]) + 10'sd5;
    assign row_index = 10'(signed'(map_v[15:8])) + 10'(map_v[7]) + 10'sd5;
    assign in_matrix = !col_index[9] && (col_index < 10'sd10) && !row_index[9] && (row_index < 10'sd10);

    // Offsets and their sizes
    assign offset_u  = signed'(map_u[7:0]);
    assign offset_v  = signed'(map_v[7:0]);
    assign size_u    = offset_u[7] ? 8'(-offset_u) : 8'(offset_u);
    assign size_v    = offset_v[7] ? 8'(-offset_v) : 8'(offset_v);
    assign u_major   = (size_u > size_v);
    assign major     = u_major ? size_u : size_v;
    assign minor     = u_major ? size_v : size_u;

    // A printed dot sits about 43/256 along one axis. Offsets in the dead
    // zone, on the diagonal, or beyond the limits give no code, and such a
    // dot (mostly speckle) is dropped without touching its cell.
    assign code_ok   = (major >= 8'd16) && (major <= 8'd72) && (minor <= 8'd24) && (size_u != size_v);

    // 0 right, 1 up, 2 left, 3 down
    always_comb begin
        if (u_major) begin
            code = offset_u[7] ? 2'd2 : 2'd0;
        end else begin
            code = offset_v[7] ? 2'd1 : 2'd3;
        end
    end

    // One-hot cell position
    always_comb begin
        for (int i = 0; i < SIZE; i++) begin
            col_hot[i] = (col_index == 10'(i));
            row_hot[i] = (row_index == 10'(i));
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1 registers
    // ------------------------------------------------------------------------

    logic            s1_valid;
    logic            s1_done;
    logic            s1_fit_ok;
    logic [1:0]      s1_code;
    logic [SIZE-1:0] s1_col_hot;
    logic [SIZE-1:0] s1_row_hot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid   <= 1'b0;
            s1_done    <= 1'b0;
            s1_fit_ok  <= 1'b0;
            s1_code    <= 2'd0;
            s1_col_hot <= '0;
            s1_row_hot <= '0;
        end else begin
            s1_valid   <= map_valid && in_matrix && code_ok;
            s1_done    <= map_done;
            s1_fit_ok  <= fit_ok;
            s1_code    <= code;
            s1_col_hot <= col_hot;
            s1_row_hot <= row_hot;
        end
    end

    // ------------------------------------------------------------------------
    // Matrix cells
    // ------------------------------------------------------------------------

    // Fresh is set once a matrix is handed over. The next frame's first dot,
    // or its done strobe if it has no dots, then clears every cell.
    logic fresh;
    logic wipe;

    assign wipe = fresh && (s1_valid || s1_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= 1'b1;
        end else if (s1_done) begin
            fresh <= 1'b1;
        end else if (s1_valid) begin
            fresh <= 1'b0;
        end
    end

    // A cell holds {valid, code}. A cell hit by a second dot is marked by
    // valid 0 with code 1 and reads as 0.
    logic [CELLS-1:0] valid;
    logic [1:0]       cell_code [CELLS];

    for (genvar row = 0; row < SIZE; row++) begin : g_row
        for (genvar col = 0; col < SIZE; col++) begin : g_col
            localparam int C = row * SIZE + col;

            logic select;
            logic hit_before;

            assign select     = s1_valid && s1_col_hot[col] && s1_row_hot[row];
            assign hit_before = (valid[C] || cell_code[C] != 2'd0) && !wipe;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid[C]     <= 1'b0;
                    cell_code[C] <= 2'd0;
                end else if (select) begin
                    valid[C]     <= !hit_before;
                    cell_code[C] <= hit_before ? 2'd1 : s1_code;
                end else if (wipe) begin
                    valid[C]     <= 1'b0;
                    cell_code[C] <= 2'd0;
                end
            end

            assign sym_matrix[3*C+2] = valid[C];
            assign sym_matrix[3*C+1] = valid[C] && cell_code[C][1];
            assign sym_matrix[3*C]   = valid[C] && cell_code[C][0];
        end
    end

    // ------------------------------------------------------------------------
    // Hand-over
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_ready <= 1'b0;
            sym_ok    <= 1'b0;
        end else begin
            sym_ready <= s1_done;
            if (s1_done) begin
                sym_ok <= s1_fit_ok;
            end
        end
    end

endmodule
