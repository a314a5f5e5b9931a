// ============================================================================
// seq_dec.sv: sequence decoder, symbol windows to page position
// ============================================================================

module seq_dec (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [299:0] sym_matrix,
    input  logic         sym_ready,
    input  logic         sym_ok,
    input  logic         frame_overflow,
    input  logic [17:0]  xcoef,
    input  logic [17:0]  ycoef,
    input  logic         rebuild_cmd,
    input  logic         bist_active,
    input  logic         bist_done,
    output logic         tab_busy,
    output logic         res_valid,
    output logic [19:0]  res_x,
    output logic [19:0]  res_y,
    output logic [7:0]   res_status,
    output logic         sd_busy,
    output logic         xtab_men,
    output logic         xtab_wen,
    output logic         xtab_ren,
    output logic [8:0]   xtab_addr,
    output logic [15:0]  xtab_wdata,
    input  logic [15:0]  xtab_rdata,
    output logic         ytab_men,
    output logic         ytab_wen,
    output logic         ytab_ren,
    output logic [8:0]   ytab_addr,
    output logic [15:0]  ytab_wdata,
    input  logic [15:0]  ytab_rdata
);

    localparam int SIZE  = 10;
    localparam int LAST  = SIZE - 1;

    // steps of one quarter-turn trial
    localparam logic [3:0] STEP_SELECT  = 4'd0;
    localparam logic [3:0] STEP_ISSUE   = 4'd1;
    localparam logic [3:0] STEP_CAPTURE = 4'd4;
    localparam logic [3:0] STEP_TALLY   = 4'd12;

    typedef enum logic [1:0] {
        IDLE   = 2'd0,
        TRIAL  = 2'd1,
        REPORT = 2'd2
    } state_t;

    state_t     state;
    logic [1:0] turn;
    logic [3:0] step;

    // ------------------------------------------------------------------------
    // Table generator
    // ------------------------------------------------------------------------

    logic       tg_write;
    logic [8:0] tg_xaddr;
    logic [8:0] tg_yaddr;
    logic [9:0] tg_wdata;

    table_gen u_table_gen (
        .clk         (clk),
        .rst_n       (rst_n),
        .xcoef       (xcoef),
        .ycoef       (ycoef),
        .rebuild_cmd (rebuild_cmd),
        .bist_active (bist_active),
        .bist_done   (bist_done),
        .hold        (sd_busy || sym_ready),
        .busy        (tab_busy),
        .write       (tg_write),
        .xaddr       (tg_xaddr),
        .yaddr       (tg_yaddr),
        .wdata       (tg_wdata)
    );

    // ------------------------------------------------------------------------
    // Turned view of the matrix
    // ------------------------------------------------------------------------

    // Cell (col, row) of turn k is read from the matrix turned k quarter
    // turns, and k is added to its code: turn 1 reads (9 - row, col), turn 2
    // (9 - col, 9 - row) and turn 3 (row, 9 - col).
    logic [SIZE-1:0] view_valid [SIZE];
    logic [SIZE-1:0] view_xbit  [SIZE];
    logic [SIZE-1:0] view_ybit  [SIZE];

    for (genvar row = 0; row < SIZE; row++) begin : g_view_row
        for (genvar col = 0; col < SIZE; col++) begin : g_view_col
            localparam int C0 = row * SIZE + col;
            localparam int C1 = col * SIZE + (LAST - row);
            localparam int C2 = (LAST - row) * SIZE + (LAST - col);
            localparam int C3 = (LAST - col) * SIZE + row;

            logic [2:0] source_cell;

            always_comb begin
                case (turn)
                    2'd0:    source_cell = sym_matrix[3*C0 +: 3];
                    2'd1:    source_cell = sym_matrix[3*C1 +: 3];
                    2'd2:    source_cell = sym_matrix[3*C2 +: 3];
                    default: source_cell = sym_matrix[3*C3 +: 3];
                endcase
            end

            assign view_valid[col][row] = source_cell[2];
            assign view_xbit[col][row]  = source_cell[0] ^ turn[0];
            assign view_ybit[col][row]  = source_cell[1] ^ turn[1] ^ (source_cell[0] & turn[0]);
        end
    end

    // ------------------------------------------------------------------------
    // Window search
    // ------------------------------------------------------------------------

    // full columns: 9 valid cells from row 0 or row 1
    logic [SIZE-1:0] column_full [2];
    logic [SIZE-1:0] row_full    [2];
    logic [6:0]      column_group [2];
    logic [6:0]      row_group    [2];

    always_comb begin
        for (int first = 0; first < 2; first++) begin
            for (int line = 0; line < SIZE; line++) begin
                column_full[first][line] = 1'b1;
                row_full[first][line]    = 1'b1;
                for (int k = 0; k < 9; k++) begin
                    column_full[first][line] = column_full[first][line] && view_valid[line][first + k];
                    row_full[first][line]    = row_full[first][line] && view_valid[first + k][line];
                end
            end
            for (int line = 0; line < 7; line++) begin
                column_group[first][line] = &column_full[first][line +: 4];
                row_group[first][line]    = &row_full[first][line +: 4];
            end
        end
    end

    // first group in order: window start 0 before 1, lines ascending
    logic       column_found;
    logic [2:0] column_first;
    logic       column_window;
    logic       row_found;
    logic [2:0] row_first;
    logic       row_window;

    always_comb begin
        column_found  = 1'b0;
        column_first  = 3'd0;
        column_window = 1'b0;
        row_found     = 1'b0;
        row_first     = 3'd0;
        row_window    = 1'b0;
        for (int first = 1; first >= 0; first--) begin
            for (int line = 6; line >= 0; line--) begin
                if (column_group[first][line]) begin
                    column_found  = 1'b1;
                    column_first  = 3'(line);
                    column_window = 1'(first);
                end
                if (row_group[first][line]) begin
                    row_found  = 1'b1;
                    row_first  = 3'(line);
                    row_window = 1'(first);
                end
            end
        end
    end

    logic       x_found;
    logic [2:0] x_first;
    logic       x_window;
    logic       y_found;
    logic [2:0] y_first;
    logic       y_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_found  <= 1'b0;
            x_first  <= 3'd0;
            x_window <= 1'b0;
            y_found  <= 1'b0;
            y_first  <= 3'd0;
            y_window <= 1'b0;
        end else if (state == TRIAL && step == STEP_SELECT) begin
            x_found  <= column_found;
            x_first  <= column_first;
            x_window <= column_window;
            y_found  <= row_found;
            y_first  <= row_first;
            y_window <= row_window;
        end
    end

    // ------------------------------------------------------------------------
    // Window addresses
    // ------------------------------------------------------------------------

    logic       issue;
    logic [1:0] issue_index;
    logic [3:0] x_line;
    logic [3:0] y_line;
    logic [SIZE-1:0] x_bits;
    logic [SIZE-1:0] y_bits;
    logic [8:0] x_window_address;
    logic [8:0] y_window_address;

    assign issue       = (state == TRIAL) && (step >= STEP_ISSUE) && (step < STEP_ISSUE + 4'd4);
    assign issue_index = 2'(step - STEP_ISSUE);
    assign x_line      = 4'(x_first) + 4'(issue_index);
    assign y_line      = 4'(y_first) + 4'(issue_index);

    always_comb begin
        x_bits = '0;
        y_bits = '0;
        for (int k = 0; k < SIZE; k++) begin
            if (x_line == 4'(k)) begin
                x_bits = view_xbit[k];
            end
            for (int col = 0; col < SIZE; col++) begin
                if (y_line == 4'(k)) begin
                    y_bits[col] = view_ybit[col][k];
                end
            end
        end
    end

    // first symbol of the window is the address MSB
    always_comb begin
        for (int k = 0; k < 9; k++) begin
            x_window_address[8 - k] = x_window ? x_bits[k + 1] : x_bits[k];
            y_window_address[8 - k] = y_window ? y_bits[k + 1] : y_bits[k];
        end
    end

    // ------------------------------------------------------------------------
    // Table ports
    // ------------------------------------------------------------------------

    // Every port is a register, because the macro inputs need setup and hold
    // that logic in front of them would eat into.
    logic x_men_next;
    logic y_men_next;

    assign x_men_next = !bist_active && (tg_write || (issue && x_found));
    assign y_men_next = !bist_active && (tg_write || (issue && y_found));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xtab_men   <= 1'b0;
            xtab_wen   <= 1'b0;
            xtab_ren   <= 1'b0;
            xtab_addr  <= 9'd0;
            xtab_wdata <= 16'd0;
            ytab_men   <= 1'b0;
            ytab_wen   <= 1'b0;
            ytab_ren   <= 1'b0;
            ytab_addr  <= 9'd0;
            ytab_wdata <= 16'd0;
        end else begin
            xtab_men <= x_men_next;
            ytab_men <= y_men_next;
            xtab_wen <= tg_write;
            ytab_wen <= tg_write;
            xtab_ren <= !tg_write;
            ytab_ren <= !tg_write;
            if (tg_write) begin
                xtab_addr  <= tg_xaddr;
                ytab_addr  <= tg_yaddr;
                xtab_wdata <= {6'd0, tg_wdata};
                ytab_wdata <= {6'd0, tg_wdata};
            end else if (issue) begin
                xtab_addr  <= x_window_address;
                ytab_addr  <= y_window_address;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table words
    // ------------------------------------------------------------------------

    // A read issued at step n returns its word in the read register for
    // step n + 3.
    logic [9:0] x_word [4];
    logic [9:0] y_word [4];
    logic       capture;

    assign capture = (state == TRIAL) && (step >= STEP_CAPTURE) && (step < STEP_CAPTURE + 4'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 4; n++) begin
                x_word[n] <= 10'd0;
                y_word[n] <= 10'd0;
            end
        end else if (capture) begin
            for (int n = 0; n < 3; n++) begin
                x_word[n] <= x_word[n + 1];
                y_word[n] <= y_word[n + 1];
            end
            x_word[3] <= xtab_rdata[9:0];
            y_word[3] <= ytab_rdata[9:0];
        end
    end

    // ------------------------------------------------------------------------
    // Difference decode
    // ------------------------------------------------------------------------

    // anchor source_cell (5, 5) lands on (5, 5), (5, 4), (4, 4), (4, 5) by turn
    logic [3:0] anchor_col;
    logic [3:0] anchor_row;

    assign anchor_col = turn[1] ? 4'd4 : 4'd5;
    assign anchor_row = (turn == 2'd1 || turn == 2'd2) ? 4'd4 : 4'd5;

    logic        x_legal;
    logic        y_legal;
    logic [19:0] x_page;
    logic [19:0] y_page;

    seq_axis u_x_axis (
        .clk     (clk),
        .rst_n   (rst_n),
        .found   (x_found),
        .word0   (x_word[0]),
        .word1   (x_word[1]),
        .word2   (x_word[2]),
        .word3   (x_word[3]),
        .offset  (5'(anchor_col) - 5'(x_first)),
        .legal   (x_legal),
        .line    (x_page)
    );

    seq_axis u_y_axis (
        .clk     (clk),
        .rst_n   (rst_n),
        .found   (y_found),
        .word0   (y_word[0]),
        .word1   (y_word[1]),
        .word2   (y_word[2]),
        .word3   (y_word[3]),
        .offset  (5'(anchor_row) - 5'(y_first)),
        .legal   (y_legal),
        .line    (y_page)
    );

    // ------------------------------------------------------------------------
    // Sequence and tally
    // ------------------------------------------------------------------------

    logic [1:0]  legal_count;
    logic [1:0]  best_turn;
    logic [19:0] best_x;
    logic [19:0] best_y;
    logic        flag_overflow;
    logic        flag_fit_fail;
    logic        flag_rebuild;
    logic        trial_legal;

    assign trial_legal = x_legal && y_legal;
    assign sd_busy     = (state != IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            turn  <= 2'd0;
            step  <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    turn <= 2'd0;
                    step <= 4'd0;
                    if (sym_ready) begin
                        state <= (sym_ok && !tab_busy) ? TRIAL : REPORT;
                    end
                end
                TRIAL: begin
                    if (step == STEP_TALLY) begin
                        step <= 4'd0;
                        turn <= turn + 2'd1;
                        if (turn == 2'd3) begin
                            state <= REPORT;
                        end
                    end else begin
                        step <= step + 4'd1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // BIST during a decode would leave the tables holding test data, so the
    // frame is then reported as met by a rebuild.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_overflow <= 1'b0;
            flag_fit_fail <= 1'b0;
            flag_rebuild  <= 1'b0;
        end else if (state == IDLE && sym_ready) begin
            flag_overflow <= frame_overflow;
            flag_fit_fail <= !sym_ok && !tab_busy;
            flag_rebuild  <= tab_busy;
        end else if (state == TRIAL && bist_active) begin
            flag_rebuild  <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            legal_count <= 2'd0;
            best_turn   <= 2'd0;
            best_x      <= 20'd0;
            best_y      <= 20'd0;
        end else if (state == IDLE) begin
            legal_count <= 2'd0;
            best_turn   <= 2'd0;
            best_x      <= 20'd0;
            best_y      <= 20'd0;
        end else if (state == TRIAL && step == STEP_TALLY && trial_legal) begin
            if (legal_count == 2'd0) begin
                best_turn <= turn;
                best_x    <= x_page;
                best_y    <= y_page;
            end
            if (legal_count != 2'd2) begin
                legal_count <= legal_count + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    logic decoded;

    assign decoded = (legal_count == 2'd1) && !flag_fit_fail && !flag_rebuild;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid  <= 1'b0;
            res_x      <= 20'd0;
            res_y      <= 20'd0;
            res_status <= 8'd0;
        end else begin
            res_valid <= (state == REPORT);
            if (state == REPORT) begin
                res_x      <= decoded ? best_x : 20'd0;
                res_y      <= decoded ? best_y : 20'd0;
                res_status <= {(legal_count == 2'd2) && !flag_rebuild,
                               flag_overflow,
                               flag_rebuild,
                               flag_fit_fail,
                               decoded ? best_turn : 2'd0,
                               !decoded,
                               decoded};
            end
        end
    end

endmodule
