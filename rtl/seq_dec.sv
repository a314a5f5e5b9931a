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

    localparam int SIZE = 10;
    localparam int LAST = SIZE - 1;

    // Steps of one quarter-turn trial
    localparam logic [4:0] STEP_SELECT   = 5'd0;
    localparam logic [4:0] STEP_ISSUE_X  = 5'd1;
    localparam logic [4:0] STEP_ISSUE_Y  = 5'd5;
    localparam logic [4:0] STEP_CAPTURE  = 5'd4;
    localparam logic [4:0] STEP_AXIS_Y   = 5'd12;
    localparam logic [4:0] STEP_X_RESULT = 5'd12;
    localparam logic [4:0] STEP_TALLY    = 5'd16;

    typedef enum logic [1:0] {
        IDLE   = 2'd0,
        TRIAL  = 2'd1,
        REPORT = 2'd2
    } state_t;

    state_t     state;
    logic [1:0] turn;
    logic [4:0] step;

    // ------------------------------------------------------------------------
    // Table generator
    // ------------------------------------------------------------------------

    logic       tg_busy;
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
        .busy        (tg_busy),
        .write       (tg_write),
        .xaddr       (tg_xaddr),
        .yaddr       (tg_yaddr),
        .wdata       (tg_wdata)
    );

    // ------------------------------------------------------------------------
    // Full windows of the matrix
    // ------------------------------------------------------------------------

    // column_full[s][i]: column i valid in rows s..s+8
    // row_full[s][j]:    row j valid in columns s..s+8
    logic [SIZE-1:0] column_full [2];
    logic [SIZE-1:0] row_full    [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int line = 0; line < SIZE; line++) begin
                column_full[s][line] = 1'b1;
                row_full[s][line]    = 1'b1;
                for (int k = 0; k < 9; k++) begin
                    column_full[s][line] = column_full[s][line] && sym_matrix[3 * ((s + k) * SIZE + line) + 2];
                    row_full[s][line]    = row_full[s][line] && sym_matrix[3 * (line * SIZE + s + k) + 2];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Full windows of the turned matrix
    // ------------------------------------------------------------------------

    // Turn k reads cell (col, row) from the matrix cell that a quarter turn k
    // times brings there, and adds k to its code: turn 1 reads (9 - row, col),
    // turn 2 (9 - col, 9 - row) and turn 3 (row, 9 - col). Its columns and
    // rows are therefore the matrix lines, some reversed.
    logic [SIZE-1:0] turned_column_full [2];
    logic [SIZE-1:0] turned_row_full    [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int line = 0; line < SIZE; line++) begin
                case (turn)
                    2'd0: begin
                        turned_column_full[s][line] = column_full[s][line];
                        turned_row_full[s][line]    = row_full[s][line];
                    end
                    2'd1: begin
                        turned_column_full[s][line] = row_full[1 - s][line];
                        turned_row_full[s][line]    = column_full[s][LAST - line];
                    end
                    2'd2: begin
                        turned_column_full[s][line] = column_full[1 - s][LAST - line];
                        turned_row_full[s][line]    = row_full[1 - s][LAST - line];
                    end
                    default: begin
                        turned_column_full[s][line] = row_full[s][LAST - line];
                        turned_row_full[s][line]    = column_full[1 - s][line];
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group search
    // ------------------------------------------------------------------------

    // First group in order: window start 0 before 1, lines ascending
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
        for (int s = 1; s >= 0; s--) begin
            for (int line = 6; line >= 0; line--) begin
                if (&turned_column_full[s][line +: 4]) begin
                    column_found  = 1'b1;
                    column_first  = 3'(line);
                    column_window = 1'(s);
                end
                if (&turned_row_full[s][line +: 4]) begin
                    row_found  = 1'b1;
                    row_first  = 3'(line);
                    row_window = 1'(s);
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
    // Window address
    // ------------------------------------------------------------------------

    // Four x windows go out at steps 1..4, then four y windows at 5..8. The
    // turned column or row is a matrix line, taken forward or reversed.
    logic       issue_x;
    logic       issue_y;
    logic [1:0] issue_index;
    logic [3:0] line;
    logic       use_row;
    logic       flip_index;
    logic       reverse;
    logic       window_start;
    logic [3:0] source_line;

    assign issue_x     = (state == TRIAL) && (step >= STEP_ISSUE_X) && (step < STEP_ISSUE_Y);
    assign issue_y     = (state == TRIAL) && (step >= STEP_ISSUE_Y) && (step < STEP_ISSUE_Y + 5'd4);
    assign issue_index = issue_y ? 2'(step - STEP_ISSUE_Y) : 2'(step - STEP_ISSUE_X);

    always_comb begin
        if (issue_y) begin
            line         = 4'(y_first) + 4'(issue_index);
            window_start = y_window;
            use_row      = !turn[0];
            flip_index   = turn[1] ^ turn[0];
            reverse      = turn[1];
        end else begin
            line         = 4'(x_first) + 4'(issue_index);
            window_start = x_window;
            use_row      = turn[0];
            flip_index   = turn[1];
            reverse      = turn[1] ^ turn[0];
        end
    end

    assign source_line = flip_index ? 4'(LAST) - line : line;

    logic [1:0] column_codes [SIZE];
    logic [1:0] row_codes    [SIZE];
    logic [1:0] line_codes   [SIZE];
    logic [1:0] ordered      [SIZE];
    logic [8:0] window_address;

    always_comb begin
        for (int p = 0; p < SIZE; p++) begin
            column_codes[p] = 2'd0;
            row_codes[p]    = 2'd0;
            for (int k = 0; k < SIZE; k++) begin
                if (source_line == 4'(k)) begin
                    column_codes[p] = sym_matrix[3 * (p * SIZE + k) +: 2];
                    row_codes[p]    = sym_matrix[3 * (k * SIZE + p) +: 2];
                end
            end
        end
        for (int p = 0; p < SIZE; p++) begin
            line_codes[p] = use_row ? row_codes[p] : column_codes[p];
        end
        for (int p = 0; p < SIZE; p++) begin
            ordered[p] = reverse ? line_codes[LAST - p] : line_codes[p];
        end
    end

    // code + turn: x-bit d0 ^ k0, y-bit d1 ^ k1 ^ (d0 & k0)
    always_comb begin
        for (int k = 0; k < 9; k++) begin
            logic [1:0] code;
            code = window_start ? ordered[k + 1] : ordered[k];
            if (issue_y) begin
                window_address[8 - k] = code[1] ^ turn[1] ^ (code[0] & turn[0]);
            end else begin
                window_address[8 - k] = code[0] ^ turn[0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table ports
    // ------------------------------------------------------------------------

    // Every port is a register, because the macro inputs need setup and hold
    // that logic in front of them would eat into. Both tables share the write
    // enable and data, and read enable stays high (a write then reads through).
    logic       table_wen;
    logic [9:0] table_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xtab_men    <= 1'b0;
            ytab_men    <= 1'b0;
            table_wen   <= 1'b0;
            xtab_addr   <= 9'd0;
            ytab_addr   <= 9'd0;
            table_wdata <= 10'd0;
        end else begin
            xtab_men  <= !bist_active && (tg_write || (issue_x && x_found));
            ytab_men  <= !bist_active && (tg_write || (issue_y && y_found));
            table_wen <= tg_write;
            if (tg_write) begin
                xtab_addr   <= tg_xaddr;
                ytab_addr   <= tg_yaddr;
                table_wdata <= tg_wdata;
            end else begin
                if (issue_x) begin
                    xtab_addr <= window_address;
                end
                if (issue_y) begin
                    ytab_addr <= window_address;
                end
            end
        end
    end

    // Busy holds through the last write, so that a gated clock still clears
    // the port registers after it.
    assign tab_busy   = tg_busy || table_wen;
    assign xtab_wen   = table_wen;
    assign ytab_wen   = table_wen;
    assign xtab_ren   = 1'b1;
    assign ytab_ren   = 1'b1;
    assign xtab_wdata = {6'd0, table_wdata};
    assign ytab_wdata = {6'd0, table_wdata};

    // ------------------------------------------------------------------------
    // Table words
    // ------------------------------------------------------------------------

    // A read issued at step n is in the wrapper's read register at step n + 3,
    // so x words arrive at steps 4..7 and y words at 8..11.
    logic [9:0] word [4];
    logic       capture;
    logic       capture_y;

    assign capture   = (state == TRIAL) && (step >= STEP_CAPTURE) && (step < STEP_CAPTURE + 5'd8);
    assign capture_y = (step >= STEP_CAPTURE + 5'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 4; n++) begin
                word[n] <= 10'd0;
            end
        end else if (capture) begin
            for (int n = 0; n < 3; n++) begin
                word[n] <= word[n + 1];
            end
            word[3] <= capture_y ? ytab_rdata[9:0] : xtab_rdata[9:0];
        end
    end

    // ------------------------------------------------------------------------
    // Difference decode
    // ------------------------------------------------------------------------

    // The axis pipeline takes x words at step 8 and y words at step 12, and
    // gives each result 4 steps later.
    logic [3:0] anchor_col;
    logic [3:0] anchor_row;
    logic       axis_y;
    logic [4:0] axis_offset;
    logic       axis_legal;
    logic [19:0] axis_line;

    // Anchor cell (5, 5) lands on (5, 5), (5, 4), (4, 4), (4, 5) by turn
    assign anchor_col  = turn[1] ? 4'd4 : 4'd5;
    assign anchor_row  = (turn[1] ^ turn[0]) ? 4'd4 : 4'd5;
    assign axis_y      = (step >= STEP_AXIS_Y);
    assign axis_offset = axis_y ? 5'(anchor_row) - 5'(y_first) : 5'(anchor_col) - 5'(x_first);

    seq_axis u_axis (
        .clk    (clk),
        .rst_n  (rst_n),
        .found  (axis_y ? y_found : x_found),
        .word0  (word[0]),
        .word1  (word[1]),
        .word2  (word[2]),
        .word3  (word[3]),
        .offset (axis_offset),
        .legal  (axis_legal),
        .line   (axis_line)
    );

    logic        x_legal;
    logic [19:0] x_page;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_legal <= 1'b0;
            x_page  <= 20'd0;
        end else if (state == TRIAL && step == STEP_X_RESULT) begin
            x_legal <= axis_legal;
            x_page  <= axis_line;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    assign sd_busy = (state != IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            turn  <= 2'd0;
            step  <= 5'd0;
        end else begin
            case (state)
                IDLE: begin
                    turn <= 2'd0;
                    step <= 5'd0;
                    if (sym_ready) begin
                        state <= (sym_ok && !tab_busy) ? TRIAL : REPORT;
                    end
                end
                TRIAL: begin
                    if (step == STEP_TALLY) begin
                        step <= 5'd0;
                        turn <= turn + 2'd1;
                        if (turn == 2'd3) begin
                            state <= REPORT;
                        end
                    end else begin
                        step <= step + 5'd1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Tally
    // ------------------------------------------------------------------------

    logic [1:0]  legal_count;
    logic [1:0]  best_turn;
    logic [19:0] best_x;
    logic [19:0] best_y;
    logic        flag_overflow;
    logic        flag_fit_fail;
    logic        flag_rebuild;
    logic        flag_judged;
    logic        frame_start;

    assign frame_start = (state == IDLE) && sym_ready;

    // BIST during a decode would leave the tables holding test data, so the
    // frame is then reported as met by a rebuild.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_overflow <= 1'b0;
            flag_fit_fail <= 1'b0;
            flag_rebuild  <= 1'b0;
            flag_judged   <= 1'b0;
        end else if (frame_start) begin
            flag_judged   <= 1'b1;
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
        end else if (frame_start) begin
            legal_count <= 2'd0;
        end else if (state == TRIAL && step == STEP_TALLY && x_legal && axis_legal) begin
            if (legal_count == 2'd0) begin
                best_turn <= turn;
                best_x    <= x_page;
                best_y    <= axis_line;
            end
            if (legal_count != 2'd2) begin
                legal_count <= legal_count + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    // The result holds from res_valid until the next frame reaches the decoder,
    // and reads 0 from reset to the first result.
    logic decoded;

    assign decoded = (legal_count == 2'd1) && !flag_fit_fail && !flag_rebuild;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= (state == REPORT);
        end
    end

    assign res_x      = decoded ? best_x : 20'd0;
    assign res_y      = decoded ? best_y : 20'd0;
    assign res_status = {(legal_count == 2'd2) && !flag_rebuild,
                         flag_overflow,
                         flag_rebuild,
                         flag_fit_fail,
                         decoded ? best_turn : 2'd0,
                         flag_judged && !decoded,
                         decoded};

endmodule
