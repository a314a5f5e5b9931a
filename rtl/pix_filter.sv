// ============================================================================
// pix_filter.sv: background filter, threshold and pixel stream
// ============================================================================

module pix_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        active,
    input  logic        input_done,
    input  logic [7:0]  lines_done,
    input  logic [7:0]  threshold,
    output logic        frame_done,
    output logic        raw_b_men,
    output logic        raw_b_ren,
    output logic [7:0]  raw_b_addr,
    input  logic [31:0] raw_b_rdata,
    output logic        bkg_a_men,
    output logic        bkg_a_wen,
    output logic [7:0]  bkg_a_addr,
    output logic [31:0] bkg_a_wdata,
    output logic        bkg_b_men,
    output logic        bkg_b_ren,
    output logic [7:0]  bkg_b_addr,
    input  logic [31:0] bkg_b_rdata,
    output logic        px_valid,
    output logic [6:0]  px_row,
    output logic [6:0]  px_col,
    output logic        px_dark,
    output logic [6:0]  px_weight,
    output logic        px_last_col,
    output logic        px_frame_end
);

    localparam logic [5:0] LAST_PERIOD = 6'd34;

    function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
        larger = (a > b) ? a : b;
    endfunction

    function automatic logic [31:0] larger_bytes(input logic [31:0] a, input logic [31:0] b);
        for (int lane = 0; lane < 4; lane++) begin
            larger_bytes[8*lane +: 8] = larger(a[8*lane +: 8], b[8*lane +: 8]);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Line sequencer
    // ------------------------------------------------------------------------

    // Line L of a frame is worked in 35 periods of 16 cycles. Period P reads
    // raw word P of line L and the words P-1 of the lines that the vertical
    // window needs, filters one pixel every 4 cycles, and writes the
    // filtered word P-3 of line L. Output row L-4 comes out with it, and
    // lines past the last input line are worked as blank lines.
    logic       running;
    logic [7:0] line;
    logic [5:0] period;
    logic [3:0] tick;
    logic [8:0] flush_end;
    logic       line_waiting;
    logic       start;
    logic       line_last;
    logic       real_line;
    logic       emit;
    logic [6:0] row;

    assign flush_end    = {1'b0, lines_done} + 9'd4;
    assign line_waiting = (line < lines_done) | (input_done & ({1'b0, line} < flush_end));
    assign start        = active & ~running & line_waiting;
    assign frame_done   = active & input_done & ~running & ({1'b0, line} == flush_end);
    assign line_last    = running & (period == LAST_PERIOD) & (tick == 4'd15);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            line      <= 8'd0;
            period    <= 6'd0;
            tick      <= 4'd0;
            real_line <= 1'b0;
            emit      <= 1'b0;
            row       <= 7'd0;
        end else if (!active) begin
            line <= 8'd0;
        end else if (start) begin
            running   <= 1'b1;
            period    <= 6'd0;
            tick      <= 4'd0;
            real_line <= line < lines_done;
            emit      <= line >= 8'd4;
            row       <= line[6:0] - 7'd4;
        end else if (running) begin
            tick <= tick + 4'd1;
            if (tick == 4'd15) begin
                period <= period + 6'd1;
            end
            if (line_last) begin
                running <= 1'b0;
                period  <= 6'd0;
                line    <= line + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Period windows
    // ------------------------------------------------------------------------

    logic       step0;
    logic       step1;
    logic       step2;
    logic       step3;
    logic [1:0] slot;
    logic       read_window;
    logic       raw_window;
    logic       filter_window;
    logic       hmax_window;
    logic [4:0] read_word;
    logic [4:0] write_word;

    assign step0         = running & (tick[1:0] == 2'd0);
    assign step1         = running & (tick[1:0] == 2'd1);
    assign step2         = running & (tick[1:0] == 2'd2);
    assign step3         = running & (tick[1:0] == 2'd3);
    assign slot          = tick[3:2];
    assign read_window   = emit & (period >= 6'd1) & (period <= 6'd32);
    assign raw_window    = real_line & (period <= 6'd31);
    assign filter_window = (period >= 6'd1) & (period <= 6'd33);
    assign hmax_window   = (period >= 6'd2) & (period <= 6'd33);
    assign read_word     = period[4:0] - 5'd1;
    assign write_word    = period[4:0] - 5'd3;

    // ------------------------------------------------------------------------
    // Raw line reads
    // ------------------------------------------------------------------------

    // Output row L-4 is read at tick 10 and line L at tick 11. The words are
    // taken from the read register at ticks 13 and 14, after the last pixel
    // of the period has left them.
    logic [31:0] raw_word;
    logic [31:0] out_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_b_men  <= 1'b0;
            raw_b_addr <= 8'd0;
            raw_word   <= 32'd0;
            out_word   <= 32'd0;
        end else begin
            raw_b_men <= running & (((tick == 4'd10) & read_window) | ((tick == 4'd11) & raw_window));
            if (running & (tick == 4'd10)) begin
                raw_b_addr <= {line[2:0] ^ 3'b100, read_word};
            end else if (running & (tick == 4'd11)) begin
                raw_b_addr <= {line[2:0], period[4:0]};
            end
            if (running & (tick == 4'd13)) begin
                out_word <= raw_b_rdata;
            end
            if (running & (tick == 4'd14)) begin
                raw_word <= raw_window ? raw_b_rdata : 32'd0;
            end
        end
    end

    assign raw_b_ren = 1'b1;

    // ------------------------------------------------------------------------
    // Vertical window reads
    // ------------------------------------------------------------------------

    // Lines L-1 to L-7 are read at ticks 0 to 6 and folded in at ticks 3 to
    // 9. Lines above row 0 read as zero, which leaves the maximum unchanged.
    logic [2:0]  above;
    logic        above_valid;
    logic [31:0] above_word;
    logic [31:0] column_next;
    logic [31:0] column_max;

    assign above       = tick[2:0] - 3'd2;
    assign above_valid = {5'd0, above} <= line;
    assign above_word  = above_valid ? bkg_b_rdata : 32'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bkg_b_men   <= 1'b0;
            bkg_b_addr  <= 8'd0;
            column_next <= 32'd0;
            column_max  <= 32'd0;
        end else begin
            bkg_b_men <= running & read_window & (tick <= 4'd6);
            if (running & (tick <= 4'd6)) begin
                bkg_b_addr <= {line[2:0] - tick[2:0] - 3'd1, read_word};
            end
            if (running & (tick == 4'd3)) begin
                column_next <= above_word;
            end else if (running & (tick >= 4'd4) & (tick <= 4'd9)) begin
                column_next <= larger_bytes(column_next, above_word);
            end
            if (running & (tick == 4'd15)) begin
                column_max <= column_next;
            end
        end
    end

    assign bkg_b_ren = 1'b1;

    // ------------------------------------------------------------------------
    // Horizontal maximum
    // ------------------------------------------------------------------------

    // Running maxima over 2, 4 and 8 pixels, one stage a cycle. The history
    // is cleared at the start of a line, which clips the window at column 0.
    logic [7:0] pixel_new;
    logic [7:0] pixel_old;
    logic [7:0] max2;
    logic [7:0] max2_d1;
    logic [7:0] max2_d2;
    logic [7:0] max4;
    logic [7:0] max4_d1;
    logic [7:0] max4_d2;
    logic [7:0] max4_d3;
    logic [7:0] max4_d4;
    logic [7:0] max8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_new <= 8'd0;
            pixel_old <= 8'd0;
            max2      <= 8'd0;
            max2_d1   <= 8'd0;
            max2_d2   <= 8'd0;
            max4      <= 8'd0;
            max4_d1   <= 8'd0;
            max4_d2   <= 8'd0;
            max4_d3   <= 8'd0;
            max4_d4   <= 8'd0;
            max8      <= 8'd0;
        end else if (start) begin
            pixel_new <= 8'd0;
            pixel_old <= 8'd0;
            max2      <= 8'd0;
            max2_d1   <= 8'd0;
            max2_d2   <= 8'd0;
            max4      <= 8'd0;
            max4_d1   <= 8'd0;
            max4_d2   <= 8'd0;
            max4_d3   <= 8'd0;
            max4_d4   <= 8'd0;
        end else if (filter_window) begin
            if (step0) begin
                pixel_new <= raw_word[8*slot +: 8];
                pixel_old <= pixel_new;
            end
            if (step1) begin
                max2    <= larger(pixel_new, pixel_old);
                max2_d1 <= max2;
                max2_d2 <= max2_d1;
            end
            if (step2) begin
                max4    <= larger(max2, max2_d2);
                max4_d1 <= max4;
                max4_d2 <= max4_d1;
                max4_d3 <= max4_d2;
                max4_d4 <= max4_d3;
            end
            if (step3) begin
                max8 <= larger(max4, max4_d4);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Filtered line writes
    // ------------------------------------------------------------------------

    // Each line maximum is both written for the lines below and used at once
    // for the current output row. Byte 3 goes out with the write strobe.
    logic max8_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            max8_valid  <= 1'b0;
            bkg_a_men   <= 1'b0;
            bkg_a_addr  <= 8'd0;
            bkg_a_wdata <= 32'd0;
        end else begin
            if (step3) begin
                max8_valid <= hmax_window;
            end
            bkg_a_men <= step0 & (slot == 2'd0) & max8_valid;
            if (step0 & max8_valid) begin
                case (slot)
                    2'd1:    bkg_a_wdata[7:0]   <= max8;
                    2'd2:    bkg_a_wdata[15:8]  <= max8;
                    2'd3:    bkg_a_wdata[23:16] <= max8;
                    default: bkg_a_wdata[31:24] <= max8;
                endcase
                if (slot == 2'd0) begin
                    bkg_a_addr <= {line[2:0], write_word};
                end
            end
        end
    end

    assign bkg_a_wen = 1'b1;

    // ------------------------------------------------------------------------
    // Background and threshold
    // ------------------------------------------------------------------------

    logic [7:0] above_level;
    logic [7:0] raw_level;
    logic [7:0] background;
    logic [7:0] pixel;
    logic       level_valid;
    logic [7:0] contrast;
    logic       contrast_valid;
    logic [6:0] column;
    logic       dark;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            above_level    <= 8'd0;
            raw_level      <= 8'd0;
            background     <= 8'd0;
            pixel          <= 8'd0;
            level_valid    <= 1'b0;
            contrast       <= 8'd0;
            contrast_valid <= 1'b0;
        end else begin
            if (step0) begin
                background  <= larger(max8, above_level);
                pixel       <= raw_level;
                level_valid <= max8_valid & emit;
                above_level <= column_max[8*slot +: 8];
                raw_level   <= out_word[8*slot +: 8];
            end
            if (step1) begin
                contrast       <= background - pixel;
                contrast_valid <= level_valid;
            end
        end
    end

    assign dark = contrast > threshold;

    // ------------------------------------------------------------------------
    // Pixel stream
    // ------------------------------------------------------------------------

    // Every field is zero outside the cycle of px_valid.
    logic emit_pixel;

    assign emit_pixel = step2 & contrast_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column       <= 7'd0;
            px_valid     <= 1'b0;
            px_row       <= 7'd0;
            px_col       <= 7'd0;
            px_dark      <= 1'b0;
            px_weight    <= 7'd0;
            px_last_col  <= 1'b0;
            px_frame_end <= 1'b0;
        end else begin
            if (start) begin
                column <= 7'd0;
            end else if (emit_pixel) begin
                column <= column + 7'd1;
            end
            px_valid     <= emit_pixel;
            px_row       <= emit_pixel ? row : 7'd0;
            px_col       <= emit_pixel ? column : 7'd0;
            px_dark      <= emit_pixel & dark;
            px_weight    <= (emit_pixel & dark) ? contrast[7:1] : 7'd0;
            px_last_col  <= emit_pixel & (column == 7'd127);
            px_frame_end <= frame_done;
        end
    end

    always_ff @(posedge clk) begin
        filtered_write_apart : assert (rst_n !== 1'b1 || !(bkg_a_men & bkg_b_men & (bkg_a_addr == bkg_b_addr)));
    end

endmodule
