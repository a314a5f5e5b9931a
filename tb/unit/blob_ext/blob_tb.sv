// ============================================================================
// blob_tb.sv: blob extractor unit testbench
// ============================================================================

`timescale 1ns / 1ps

module blob_tb;

    localparam int MAX_STIM     = 600000;
    localparam int MAX_EXPECTED = 8192;
    localparam int WATCHDOG     = 20000000;

    // ------------------------------------------------------------------------
    // Clock, reset and stimulus signals
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.34 clk = ~clk;

    logic [6:0]  window = 7'd0;
    logic        px_valid = 1'b0;
    logic [6:0]  px_row = 7'd0;
    logic [6:0]  px_col = 7'd0;
    logic        px_dark = 1'b0;
    logic [6:0]  px_weight = 7'd0;
    logic        px_last_col = 1'b0;
    logic        px_frame_end = 1'b0;

    logic        acc_men;
    logic        acc_wen;
    logic        acc_ren;
    logic [7:0]  acc_addr;
    logic [63:0] acc_wdata;
    logic [63:0] acc_rdata;
    logic        dot_we;
    logic [7:0]  dot_addr;
    logic [47:0] dot_wdata;
    logic        frame_done;
    logic [8:0]  dot_count;
    logic        dot_overflow;
    logic        blob_busy;

    // ------------------------------------------------------------------------
    // Unit, its clock gate and the accumulator SRAM
    // ------------------------------------------------------------------------

    // The unit runs on its gated clock with the core's enable, and the SRAM
    // on the free-running clock, as in the core.
    logic blob_clk;

    clk_gate u_gate (
        .clk         (clk),
        .enable      (blob_busy | px_valid | px_frame_end | frame_done),
        .test_enable (1'b0),
        .gated_clk   (blob_clk)
    );

    blob_ext dut (
        .clk          (blob_clk),
        .rst_n        (rst_n),
        .window       (window),
        .px_valid     (px_valid),
        .px_row       (px_row),
        .px_col       (px_col),
        .px_dark      (px_dark),
        .px_weight    (px_weight),
        .px_last_col  (px_last_col),
        .px_frame_end (px_frame_end),
        .acc_men      (acc_men),
        .acc_wen      (acc_wen),
        .acc_ren      (acc_ren),
        .acc_addr     (acc_addr),
        .acc_wdata    (acc_wdata),
        .acc_rdata    (acc_rdata),
        .dot_we       (dot_we),
        .dot_addr     (dot_addr),
        .dot_wdata    (dot_wdata),
        .frame_done   (frame_done),
        .dot_count    (dot_count),
        .dot_overflow (dot_overflow),
        .blob_busy    (blob_busy)
    );

    sram_1p_256x64 u_acc_ram (
        .clk        (clk),
        .men        (acc_men),
        .wen        (acc_wen),
        .ren        (acc_ren),
        .addr       (acc_addr),
        .wdata      (acc_wdata),
        .rdata      (acc_rdata),
        .func_allow (1'b1),
        .bist_en    (1'b0),
        .bist_men   (1'b0),
        .bist_wen   (1'b0),
        .bist_ren   (1'b0),
        .bist_addr  (8'd0),
        .bist_wdata (64'd0)
    );

    // ------------------------------------------------------------------------
    // Case and options
    // ------------------------------------------------------------------------

    logic [15:0] stim [MAX_STIM];
    logic [47:0] expected [MAX_EXPECTED];
    string       case_name;
    string       case_dir;
    int          cadence;
    int          jitter;
    int          line_gap;
    int          frame_gap;
    int          reset_at;
    int          end_gap;
    int          seed;
    int          errors = 0;
    int          frames_checked = 0;
    int          frame_total = 0;

    // ------------------------------------------------------------------------
    // Dot list checker
    // ------------------------------------------------------------------------

    int          expect_base = 0;
    int          expect_count = 0;
    logic        expect_overflow = 1'b0;
    int          dots_seen = 0;
    logic        checking = 1'b0;
    logic        frame_done_seen = 1'b0;
    longint      cycle = 0;
    longint      frame_end_cycle = 0;
    longint      drain_max = 0;
    int          queue_peak = 0;

    // Close queue depth, for the record only
    always @(posedge clk) begin
        if (rst_n && int'(dut.queue_count) > queue_peak) begin
            queue_peak = int'(dut.queue_count);
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Accumulator port trace
    logic trace = 1'b0;

    always @(posedge clk) begin
        if (trace && acc_men) begin
            $display("%0d acc %s %02h %016h", cycle, acc_wen ? "write" : "read ", acc_addr,
                     acc_wen ? acc_wdata : 64'd0);
        end
        if (trace && px_valid && px_dark) begin
            $display("%0d pixel %0d,%0d weight %0d", cycle, px_row, px_col, px_weight);
        end
    end

    always @(posedge clk) begin
        if (rst_n && checking && dot_we) begin
            if (dots_seen >= expect_count) begin
                $display("ERROR frame %0d: extra dot %012h at %0d", frames_checked, dot_wdata, dot_addr);
                errors++;
            end else begin
                if (dot_addr !== 8'(dots_seen) || dot_wdata !== expected[expect_base + 1 + dots_seen]) begin
                    $display("ERROR frame %0d dot %0d: got %012h at %0d, expected %012h", frames_checked,
                             dots_seen, dot_wdata, dot_addr, expected[expect_base + 1 + dots_seen]);
                    errors++;
                end
            end
            dots_seen++;
        end
        if (rst_n && checking && frame_done) begin
            if (dots_seen != expect_count || dot_count !== 9'(expect_count) || dot_overflow !== expect_overflow) begin
                $display("ERROR frame %0d: %0d dots written, dot_count %0d overflow %0d, expected %0d overflow %0d",
                         frames_checked, dots_seen, dot_count, dot_overflow, expect_count, expect_overflow);
                errors++;
            end
            if (cycle - frame_end_cycle > drain_max) begin
                drain_max = cycle - frame_end_cycle;
            end
            frame_done_seen <= 1'b1;
            frames_checked++;
        end
        if (rst_n && !checking && (dot_we || frame_done)) begin
            $display("ERROR output while no frame is expected");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Stimulus changes 1 ns after a rising edge. The unit runs on a clock
    // gated from that edge, and the Verilator scheduler lets a gated clock's
    // registers see a testbench assignment made at the same edge.
    task automatic step();
        @(posedge clk);
        #1;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) step();
    endtask

    task automatic send_pixel(input int row, input int col, input logic [7:0] value);
        px_valid    = 1'b1;
        px_row      = 7'(row);
        px_col      = 7'(col);
        px_dark     = value[7];
        px_weight   = value[7] ? value[6:0] : 7'd0;
        px_last_col = (col == 127);
        step();
        px_valid    = 1'b0;
        px_row      = 7'd0;
        px_col      = 7'd0;
        px_dark     = 1'b0;
        px_weight   = 7'd0;
        px_last_col = 1'b0;
    endtask

    // Sends one frame. With a positive limit, stops after that many pixels
    // and returns without a frame end.
    task automatic send_frame(input int position, input int limit);
        int rows;
        int sent;
        int spacing;
        rows    = int'(stim[position][14:7]);
        window   = stim[position][6:0];
        sent    = 0;
        for (int row = 0; row < rows; row++) begin
            for (int col = 0; col < 128; col++) begin
                send_pixel(row, col, stim[position + 1 + row * 128 + col][7:0]);
                sent++;
                if (limit > 0 && sent == limit) begin
                    return;
                end
                spacing = (col == 127) ? line_gap : cadence + ((jitter > 0) ? $urandom_range(jitter) : 0);
                if (end_gap > 0 && row == rows - 1 && col == 127) begin
                    spacing = end_gap;
                end
                idle(spacing - 1);
            end
        end
        px_frame_end = 1'b1;
        step();
        px_frame_end    = 1'b0;
        frame_end_cycle = cycle;
    endtask

    task automatic run_frames(input int stop_after);
        int position;
        int base;
        frame_total = int'(stim[0]);
        position    = 1;
        base        = 0;
        for (int frame = 0; frame < frame_total; frame++) begin
            expect_base     = base;
            expect_count    = int'(expected[base][8:0]);
            expect_overflow = expected[base][9];
            dots_seen       = 0;
            frame_done_seen <= 1'b0;
            checking        = 1'b1;
            if (frame == 0 && stop_after > 0) begin
                send_frame(position, stop_after);
                return;
            end
            send_frame(position, 0);
            idle(frame_gap);
            if (!frame_done_seen) begin
                $display("ERROR frame %0d: no frame_done within %0d cycles of the frame end", frame, frame_gap);
                errors++;
                wait (frame_done_seen);
            end
            if (blob_busy) begin
                $display("ERROR frame %0d: blob_busy still high after frame_done", frame);
                errors++;
            end
            checking = 1'b0;
            position += 1 + int'(stim[position][14:7]) * 128;
            base     += 1 + expect_count;
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "basic";
        end
        if (!$value$plusargs("case_dir=%s", case_dir)) begin
            case_dir = "tests/cases/blob_ext/";
        end
        if (!$value$plusargs("cadence=%d", cadence)) begin
            cadence = 4;
        end
        if (!$value$plusargs("jitter=%d", jitter)) begin
            jitter = 0;
        end
        if (!$value$plusargs("line_gap=%d", line_gap)) begin
            line_gap = 128;
        end
        if (!$value$plusargs("frame_gap=%d", frame_gap)) begin
            frame_gap = 1024;
        end
        if (!$value$plusargs("end_gap=%d", end_gap)) begin
            end_gap = 0;
        end
        if (!$value$plusargs("reset_at=%d", reset_at)) begin
            reset_at = 0;
        end
        trace = $test$plusargs("trace");
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        $readmemh({case_dir, case_name, ".stim"}, stim);
        $readmemh({case_dir, case_name, ".exp"}, expected);
        $display("case %s: %0d frames, cadence %0d jitter %0d, line gap %0d, frame gap %0d",
                 case_name, stim[0], cadence, jitter, line_gap, frame_gap);

        idle(3);
        rst_n = 1'b1;
        idle(2);

        // Reset in the middle of a frame, then the case from the first cycle
        // after the reset ends.
        if (reset_at > 0) begin
            run_frames(reset_at);
            idle(3);
            rst_n    = 1'b0;
            checking = 1'b0;
            idle(2);
            rst_n = 1'b1;
        end

        run_frames(0);
        idle(20);

        if (frames_checked != frame_total) begin
            $display("ERROR %0d of %0d frames checked", frames_checked, frame_total);
            errors++;
        end
        $display("FIGURE blob_drain_cycles %0d", drain_max);
        $display("FIGURE blob_queue_peak %0d", queue_peak);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (WATCHDOG) @(posedge clk);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
