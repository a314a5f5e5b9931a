// ============================================================================
// blob_ext.sv: blob extractor, run labelling and centroids
// ============================================================================

module blob_ext (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [6:0]  window,
    input  logic        px_valid,
    input  logic [6:0]  px_row,
    input  logic [6:0]  px_col,
    input  logic        px_dark,
    input  logic [6:0]  px_weight,
    input  logic        px_last_col,
    input  logic        px_frame_end,
    output logic        acc_men,
    output logic        acc_wen,
    output logic        acc_ren,
    output logic [7:0]  acc_addr,
    output logic [63:0] acc_wdata,
    input  logic [63:0] acc_rdata,
    output logic        dot_we,
    output logic [7:0]  dot_addr,
    output logic [47:0] dot_wdata,
    output logic        frame_done,
    output logic [8:0]  dot_count,
    output logic        dot_overflow,
    output logic        blob_busy
);

    typedef struct packed {
        logic        cut;
        logic        saturated;
        logic [19:0] wy;
        logic [19:0] wx;
        logic [12:0] weight;
    } sums_t;

    localparam int QUEUE_DEPTH = 16;

    // A saturated target takes nothing more. An add that brings a saturated
    // source, or that would take the weight sum past 8191, keeps the target's
    // sums and sets its flag. The cut flag is taken in every add.
    function automatic sums_t accumulate(input sums_t target, input sums_t delta);
        logic [13:0] total;
        total      = {1'b0, target.weight} + {1'b0, delta.weight};
        accumulate = target;
        if (!target.saturated) begin
            if (delta.saturated || total[13]) begin
                accumulate.saturated = 1'b1;
            end else begin
                accumulate.weight = total[12:0];
                accumulate.wx     = target.wx + delta.wx;
                accumulate.wy     = target.wy + delta.wy;
            end
        end
        accumulate.cut = target.cut | delta.cut;
    endfunction

    // Entry: weight sum, x sum, y sum, link, saturated flag, cut flag, a zero
    // bit
    function automatic sums_t entry_sums(input logic [63:0] entry);
        entry_sums = {entry[62:61], entry[52:0]};
    endfunction

    function automatic logic [63:0] entry_word(input sums_t sums, input logic [7:0] link);
        entry_word = {1'b0, sums.cut, sums.saturated, link, sums.wy, sums.wx, sums.weight};
    endfunction

    // ------------------------------------------------------------------------
    // Slots: pixels, line-end slots and the blank line after a frame
    // ------------------------------------------------------------------------

    logic       frame_active;
    logic       line_end_pending;
    logic       blank_running;
    logic       draining;
    logic [7:0] blank_col;
    logic [1:0] slot_wait;
    logic       virtual_fire;
    logic       slot_fire;

    logic       blank_fire;

    assign virtual_fire = (slot_wait == 2'd0) & ~px_valid & (line_end_pending | blank_running);
    assign slot_fire    = px_valid | virtual_fire;
    assign blank_fire   = virtual_fire & ~line_end_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_end_pending <= 1'b0;
            blank_running    <= 1'b0;
            draining         <= 1'b0;
            blank_col        <= 8'd0;
            slot_wait        <= 2'd0;
        end else begin
            // Slot spacing
            if (slot_fire) begin
                slot_wait <= 2'd3;
            end else if (slot_wait != 2'd0) begin
                slot_wait <= slot_wait - 2'd1;
            end

            // Line-end slot
            if (px_valid && px_last_col) begin
                line_end_pending <= 1'b1;
            end else if (virtual_fire && line_end_pending) begin
                line_end_pending <= 1'b0;
            end

            // A pending line-end slot goes first, and the blank line follows
            if (px_frame_end) begin
                blank_running <= 1'b1;
                blank_col     <= 8'd0;
            end else if (virtual_fire && !line_end_pending) begin
                blank_col <= blank_col + 8'd1;
                if (blank_col == 8'd128) begin
                    blank_running <= 1'b0;
                    draining      <= 1'b1;
                end
            end

            // Drain until frame_done
            if (frame_done) begin
                draining <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: touches of the line above
    // ------------------------------------------------------------------------

    logic         s1_valid;
    logic         s1_dark;
    logic [6:0]   s1_weight;
    logic [6:0]   s1_col;
    logic [6:0]   s1_row;
    logic         s1_blank;
    logic         s1_edge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid  <= 1'b0;
            s1_dark   <= 1'b0;
            s1_weight <= 7'd0;
            s1_col    <= 7'd0;
            s1_row    <= 7'd0;
            s1_blank  <= 1'b0;
        end else begin
            s1_valid  <= slot_fire;
            s1_dark   <= px_dark;
            s1_weight <= px_weight;
            s1_col    <= px_col;
            s1_row    <= px_row;
            s1_blank  <= blank_fire;
        end
    end

    // A dark pixel in the first line or in the first or last column cuts its
    // blob: part of the dot may lie outside the image.
    assign s1_edge = (s1_row == 7'd0) | (s1_col == 7'd0) | (s1_col == 7'd127);

    // Dark bits of the line above. With one line-end slot after column 127
    // a line takes 129 slots, so a 128-slot delay gives up[c+1] at column c
    // and, past the line end, column 0 of the line just written.
    logic [127:0] line_bits;
    logic         up_left;
    logic         up_middle;
    logic         up_right;

    assign up_right = line_bits[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_bits <= 128'd0;
            up_left   <= 1'b0;
            up_middle <= 1'b0;
        end else if (s1_valid) begin
            line_bits <= {s1_dark, line_bits[127:1]};
            up_left   <= up_middle;
            up_middle <= line_bits[0];
        end
    end

    // Run state
    logic       run_open;
    logic       run_labelled;
    logic [7:0] run_label;

    logic [7:0] list_head;
    logic [7:0] list_next;
    logic       list_held;

    logic       above_near;
    logic       run_start;
    logic       touch_left;
    logic       touch_right;
    logic [7:0] right_label;
    logic       labelled_before;
    logic       adopt;
    logic [7:0] adopt_label;
    logic [7:0] survivor;
    logic       merge;
    logic       retire;
    logic       run_end;

    // The up-run covering column c-1 or c is the list's head. The one that
    // starts at c+1 follows it, or is the head when c-1 and c are blank.
    assign above_near      = up_left | up_middle;
    assign run_start       = s1_dark & ~run_open;
    assign touch_left      = run_start & above_near;
    assign touch_right     = s1_dark & up_right & ~up_middle;
    assign right_label     = above_near ? list_next : list_head;
    assign labelled_before = run_labelled & ~run_start;
    assign adopt           = (touch_left | touch_right) & ~labelled_before;
    assign adopt_label     = touch_left ? list_head : right_label;
    assign survivor        = labelled_before ? run_label : adopt_label;
    assign merge           = touch_right & (touch_left | labelled_before) & (right_label != survivor);
    assign retire          = s1_valid & up_left & ~up_middle;
    assign run_end         = s1_valid & ~s1_dark & run_open;

    // Open run and its label
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_open     <= 1'b0;
            run_labelled <= 1'b0;
            run_label    <= 8'd0;
        end else if (s1_valid) begin
            run_open     <= s1_dark;
            run_labelled <= s1_dark & (labelled_before | touch_left | touch_right);
            if (adopt) begin
                run_label <= adopt_label;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: relabel, update read and label allocation
    // ------------------------------------------------------------------------

    logic       s2_valid;
    logic       s2_dark;
    logic       s2_start;
    logic [6:0] s2_weight;
    logic [6:0] s2_row;
    logic       s2_blank;
    logic       s2_edge;
    logic       s2_merge;
    logic [7:0] s2_loser;
    logic       s2_retire;
    logic       s2_end;
    logic       s2_labelled;
    logic [7:0] s2_label;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid    <= 1'b0;
            s2_dark     <= 1'b0;
            s2_start    <= 1'b0;
            s2_weight   <= 7'd0;
            s2_row      <= 7'd0;
            s2_blank    <= 1'b0;
            s2_edge     <= 1'b0;
            s2_merge    <= 1'b0;
            s2_loser    <= 8'd0;
            s2_retire   <= 1'b0;
            s2_end      <= 1'b0;
            s2_labelled <= 1'b0;
            s2_label    <= 8'd0;
        end else begin
            s2_valid    <= s1_valid;
            s2_dark     <= s1_dark;
            s2_start    <= run_start;
            s2_weight   <= s1_weight;
            s2_row      <= s1_row;
            s2_blank    <= s1_blank;
            s2_edge     <= s1_edge;
            s2_merge    <= s1_valid & merge;
            s2_loser    <= right_label;
            s2_retire   <= retire;
            s2_end      <= run_end;
            s2_labelled <= run_labelled;
            s2_label    <= run_label;
        end
    end

    // Labels are handed out in order until all 256 have served in this
    // frame, then taken from the freed list.
    logic [8:0] fresh;
    logic [7:0] free_head;
    logic       update_read;
    logic       update_pop;
    logic [7:0] update_label;

    assign update_pop   = s2_end & ~s2_labelled & fresh[8];
    assign update_read  = s2_end & (s2_labelled | fresh[8]);
    assign update_label = s2_labelled ? s2_label : (fresh[8] ? free_head : fresh[7:0]);

    // Products of the pixel weight with its column, then its row
    logic [6:0]  product_operand;
    logic [6:0]  product_weight;
    logic [13:0] product;
    logic [13:0] product_x;
    logic [13:0] product_y;

    assign product_weight  = s1_valid ? s1_weight : s2_weight;
    assign product_operand = s1_valid ? s1_col : s2_row;
    assign product         = product_weight * product_operand;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_x <= 14'd0;
            product_y <= 14'd0;
        end else begin
            if (s1_valid) begin
                product_x <= product;
            end
            if (s2_valid) begin
                product_y <= product;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: retire, append, merge read and pixel sums
    // ------------------------------------------------------------------------

    logic       s3_valid;
    logic       s3_dark;
    logic       s3_start;
    logic [6:0] s3_weight;
    logic       s3_blank;
    logic       s3_edge;
    logic       s3_merge;
    logic [7:0] s3_loser;
    logic       s3_retire;
    logic       s3_end;
    logic       s3_copy;
    logic       s3_pop;
    logic [7:0] s3_label;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid  <= 1'b0;
            s3_dark   <= 1'b0;
            s3_start  <= 1'b0;
            s3_weight <= 7'd0;
            s3_blank  <= 1'b0;
            s3_edge   <= 1'b0;
            s3_merge  <= 1'b0;
            s3_loser  <= 8'd0;
            s3_retire <= 1'b0;
            s3_end    <= 1'b0;
            s3_copy   <= 1'b0;
            s3_pop    <= 1'b0;
            s3_label  <= 8'd0;
        end else begin
            s3_valid  <= s2_valid;
            s3_dark   <= s2_dark;
            s3_start  <= s2_start;
            s3_weight <= s2_weight;
            s3_blank  <= s2_blank;
            s3_edge   <= s2_edge;
            s3_merge  <= s2_merge;
            s3_loser  <= s2_loser;
            s3_retire <= s2_retire;
            s3_end    <= s2_end;
            s3_copy   <= ~s2_labelled;
            s3_pop    <= update_pop;
            s3_label  <= update_label;
        end
    end

    // The head's label is held by a later up-run, by a run of this line, by
    // the open run or by the run that ends at this slot. Otherwise it closes.
    logic       held;
    logic       close_label;
    logic       list_relabel;
    logic [7:0] list_match;

    assign list_relabel = s2_merge;
    assign list_match   = s2_merge ? s2_loser : list_head;
    assign held         = list_held
                        | (run_labelled & (run_label == list_head))
                        | (s3_end & (s3_label == list_head));
    assign close_label  = s3_retire & ~held;

    // Line list
    blob_run_list u_list (
        .clk         (clk),
        .rst_n       (rst_n),
        .pop         (s3_retire),
        .push        (s3_end),
        .push_label  (s3_label),
        .relabel     (list_relabel),
        .match_label (list_match),
        .new_label   (run_label),
        .head_label  (list_head),
        .next_label  (list_next),
        .held        (list_held)
    );

    // Run sums
    sums_t run_sums;
    sums_t pixel_sums;
    sums_t fold_sums;
    sums_t run_delta;
    sums_t run_next;

    logic  s4_end;
    logic  s4_copy;
    logic  s4_pop;
    logic  [7:0] s4_label;
    logic  s4_merge;
    logic  [7:0] s4_loser;
    logic  s5_merge;
    logic  [7:0] s5_loser;

    assign pixel_sums = {s3_edge, 1'b0, 6'd0, product_y, 6'd0, product_x, 6'd0, s3_weight};
    assign fold_sums  = entry_sums(acc_rdata);
    assign run_delta  = s5_merge ? fold_sums : pixel_sums;
    assign run_next   = (s3_dark & s3_start) ? pixel_sums : accumulate(run_sums, run_delta);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_sums <= '0;
        end else if (s3_dark || s5_merge) begin
            run_sums <= run_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stages 4 and 5: update write, merge fold and freed label
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_end   <= 1'b0;
            s4_copy  <= 1'b0;
            s4_pop   <= 1'b0;
            s4_label <= 8'd0;
            s4_merge <= 1'b0;
            s4_loser <= 8'd0;
            s5_merge <= 1'b0;
            s5_loser <= 8'd0;
        end else begin
            s4_end   <= s3_end;
            s4_copy  <= s3_copy;
            s4_pop   <= s3_pop;
            s4_label <= s3_label;
            s4_merge <= s3_merge;
            s4_loser <= s3_loser;
            s5_merge <= s4_merge;
            s5_loser <= s4_loser;
        end
    end

    // Entry update
    sums_t update_sums;

    assign update_sums = s4_copy ? run_sums : accumulate(entry_sums(acc_rdata), run_sums);

    // ------------------------------------------------------------------------
    // Close queue
    // ------------------------------------------------------------------------

    // A label that closes in the blank line has a run in the frame's last
    // line, so it is queued as cut.
    logic [7:0] queue_labels [QUEUE_DEPTH];
    logic       queue_cut [QUEUE_DEPTH];
    logic [3:0] queue_head;
    logic [3:0] queue_tail;
    logic [4:0] queue_count;
    logic       queue_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 4'd0;
            queue_tail  <= 4'd0;
            queue_count <= 5'd0;
            for (int index = 0; index < QUEUE_DEPTH; index++) begin
                queue_labels[index] <= 8'd0;
                queue_cut[index]    <= 1'b0;
            end
        end else begin
            if (close_label) begin
                queue_labels[queue_tail] <= list_head;
                queue_cut[queue_tail]    <= s3_blank;
                queue_tail               <= queue_tail + 4'd1;
            end
            if (queue_take) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + {4'd0, close_label} - {4'd0, queue_take};
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator port
    // ------------------------------------------------------------------------

    // Pixel slots own fixed cycles: update read, merge read, update write and
    // freed loser, at 2, 3, 4 and 5 cycles after the slot. A slot that ends a
    // run never merges, so at most two of them are taken, and the rest go to
    // the close queue's fetches and freed labels. A freed label is not
    // written in the cycle after a reused label's read, because the list head
    // is then replaced by that label's link and the freed label would be
    // lost. The cycle after that is the update write.
    logic       port_busy;
    logic       fetch;
    logic       fetch_first;
    logic       fetch_second;
    logic       fetch_cut;
    logic       push_pending;
    logic [7:0] push_label;
    logic       push_now;
    logic       divider_ready;

    logic       div_busy;
    logic [3:0] div_count;
    logic [12:0] div_weight;
    logic       div_cut;
    logic       div_done;
    logic       div_load;

    assign port_busy     = update_read | s3_merge | s4_end | s5_merge;
    assign push_now      = push_pending & ~port_busy & ~s3_pop;
    assign divider_ready = ~div_busy | (div_count <= 4'd2);
    assign fetch         = (queue_count != 5'd0) & ~port_busy & ~push_pending
                         & ~fetch_first & ~fetch_second & divider_ready;
    assign queue_take    = fetch;

    // Port priority
    always_comb begin
        acc_men   = 1'b0;
        acc_wen   = 1'b0;
        acc_ren   = 1'b0;
        acc_addr  = 8'd0;
        acc_wdata = 64'd0;
        if (update_read) begin
            acc_men  = 1'b1;
            acc_ren  = 1'b1;
            acc_addr = update_label;
        end else if (s3_merge) begin
            acc_men  = 1'b1;
            acc_ren  = 1'b1;
            acc_addr = s3_loser;
        end else if (s4_end) begin
            acc_men   = 1'b1;
            acc_wen   = 1'b1;
            acc_addr  = s4_label;
            acc_wdata = entry_word(update_sums, 8'd0);
        end else if (s5_merge) begin
            acc_men   = 1'b1;
            acc_wen   = 1'b1;
            acc_addr  = s5_loser;
            acc_wdata = entry_word('0, free_head);
        end else if (push_now) begin
            acc_men   = 1'b1;
            acc_wen   = 1'b1;
            acc_addr  = push_label;
            acc_wdata = entry_word('0, free_head);
        end else if (fetch) begin
            acc_men  = 1'b1;
            acc_ren  = 1'b1;
            acc_addr = queue_labels[queue_head];
        end
    end

    // Freed labels form a list through the link field. It is never followed
    // to its end, because fewer than 100 labels are in use at once.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh        <= 9'd0;
            free_head    <= 8'd0;
            push_pending <= 1'b0;
            push_label   <= 8'd0;
            fetch_first  <= 1'b0;
            fetch_second <= 1'b0;
            fetch_cut    <= 1'b0;
        end else begin
            // Fresh labels
            if (frame_done) begin
                fresh <= 9'd0;
            end else if (s2_end && !s2_labelled && !fresh[8]) begin
                fresh <= fresh + 9'd1;
            end

            // Freed list head
            if (s4_pop) begin
                free_head <= acc_rdata[60:53];
            end else if (s5_merge) begin
                free_head <= s5_loser;
            end else if (push_now) begin
                free_head <= push_label;
            end

            // Freed label write
            if (fetch) begin
                push_pending <= 1'b1;
                push_label   <= queue_labels[queue_head];
                fetch_cut    <= queue_cut[queue_head];
            end else if (push_now) begin
                push_pending <= 1'b0;
            end

            // Fetch delay
            fetch_first  <= fetch;
            fetch_second <= fetch_first;
        end
    end

    // ------------------------------------------------------------------------
    // Centroid
    // ------------------------------------------------------------------------

    logic [15:0] quotient_x;
    logic [15:0] quotient_y;

    // Divider start
    assign div_load = fetch_second & (acc_rdata[12:0] != 13'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_busy   <= 1'b0;
            div_count  <= 4'd0;
            div_weight <= 13'd0;
            div_cut    <= 1'b0;
            div_done   <= 1'b0;
        end else begin
            div_done <= div_busy & (div_count == 4'd1);
            if (div_load) begin
                div_busy   <= 1'b1;
                div_count  <= 4'd8;
                div_weight <= acc_rdata[12:0];
                div_cut    <= fetch_cut | acc_rdata[62];
            end else if (div_busy) begin
                div_count <= div_count - 4'd1;
                if (div_count == 4'd1) begin
                    div_busy <= 1'b0;
                end
            end
        end
    end

    blob_div u_div_x (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (div_load),
        .step      (div_busy),
        .numerator (acc_rdata[32:13]),
        .divisor   (div_weight),
        .quotient  (quotient_x)
    );

    blob_div u_div_y (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (div_load),
        .step      (div_busy),
        .numerator (acc_rdata[52:33]),
        .divisor   (div_weight),
        .quotient  (quotient_y)
    );

    // ------------------------------------------------------------------------
    // Window and dot list
    // ------------------------------------------------------------------------

    logic        result_valid;
    logic [15:0] result_x;
    logic [15:0] result_y;
    logic [12:0] result_weight;
    logic        result_cut;
    logic [17:0] window_span;
    logic [17:0] window_high;
    logic        inside_x;
    logic        inside_y;
    logic        keep;

    // Inside means |x - 64| <= WINDOW, counted in 7.9 units. A cut blob gives
    // no dot.
    assign window_span = {2'b00, window, 9'd0};
    assign window_high = 18'd32768 + window_span;
    assign inside_x    = ({2'b00, result_x} + window_span >= 18'd32768) & ({2'b00, result_x} <= window_high);
    assign inside_y    = ({2'b00, result_y} + window_span >= 18'd32768) & ({2'b00, result_y} <= window_high);
    assign keep        = result_valid & ~result_cut & inside_x & inside_y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid  <= 1'b0;
            result_x      <= 16'd0;
            result_y      <= 16'd0;
            result_weight <= 13'd0;
            result_cut    <= 1'b0;
            dot_we        <= 1'b0;
            dot_count     <= 9'd0;
            dot_overflow  <= 1'b0;
        end else begin
            result_valid <= div_done;
            if (div_done) begin
                result_x      <= quotient_x;
                result_y      <= quotient_y;
                result_weight <= div_weight;
                result_cut    <= div_cut;
            end
            // Dot write and count
            dot_we <= keep & ~dot_count[8];
            if (frame_done) begin
                dot_count    <= 9'd0;
                dot_overflow <= 1'b0;
            end else begin
                if (dot_we) begin
                    dot_count <= dot_count + 9'd1;
                end
                if (keep && dot_count[8]) begin
                    dot_overflow <= 1'b1;
                end
            end
        end
    end

    assign dot_addr  = dot_count[7:0];
    assign dot_wdata = {3'b000, result_weight, result_y, result_x};

    // ------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------

    logic quiet;

    // Pipeline empty
    assign quiet = ~s1_valid & ~s2_valid & ~s3_valid & ~s4_end & ~s4_merge & ~s5_merge
                 & (queue_count == 5'd0) & ~fetch_first & ~fetch_second
                 & ~div_busy & ~div_done & ~result_valid & ~dot_we;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            frame_done   <= 1'b0;
        end else begin
            frame_done <= draining & quiet & ~frame_done;
            if (px_valid || px_frame_end) begin
                frame_active <= 1'b1;
            end else if (frame_done) begin
                frame_active <= 1'b0;
            end
        end
    end

    assign blob_busy = frame_active;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Pixels come at least 4 cycles apart, the next line's first pixel waits
    // for the line-end slot, and the stream's fields are 0 outside a pixel
    // and the weight 0 for a light pixel.
    always_ff @(posedge clk) begin
        pixel_spacing : assert (rst_n !== 1'b1 || !px_valid || (slot_wait == 2'd0 && !line_end_pending));
        pixel_outside_blank : assert (rst_n !== 1'b1 || !(px_valid || px_frame_end) || (!blank_running && !draining));
        stream_zero_outside : assert (rst_n !== 1'b1 || px_valid || (!px_dark && px_weight == 7'd0));
        light_weight_zero : assert (rst_n !== 1'b1 || px_dark || px_weight == 7'd0);
        queue_never_full : assert (rst_n !== 1'b1 || !close_label || queue_count != 5'(QUEUE_DEPTH) || queue_take);
        merge_after_update : assert (rst_n !== 1'b1 || !s3_merge || !(s4_end && s4_label == s3_loser));
    end

endmodule
