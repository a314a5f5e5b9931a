// ============================================================================
// pix_fe_tb.sv: front-end unit testbench against the reference model
// ============================================================================

`timescale 1ns / 1ps

module pix_fe_tb;

    localparam int  FRAMES          = 7;
    localparam int  PIXELS          = 16384;
    localparam real PERIOD_NS       = 8.68;
    localparam int  LINE_BLANK      = 32;
    localparam int  FRAME_BLANK     = 1024;
    localparam int  FRAME_END_LIMIT = 2807;
    localparam int  WATCHDOG        = 4000000;

    // ------------------------------------------------------------------------
    // Clock, reset and phase
    // ------------------------------------------------------------------------

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic [1:0] phase = 2'd0;
    logic       phase0 = 1'b0;
    logic       phase1 = 1'b0;
    int         cycle = 0;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // Same sequence as the core's phase counter: phase is 0 in the cycle
    // after the edge that raises pix_clk. It keeps running through a core
    // reset here, so the sensor model keeps its own timing.
    always_ff @(posedge clk) begin
        phase  <= phase + 2'd1;
        phase0 <= (phase == 2'd2);
        phase1 <= (phase == 2'd3);
        cycle  <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Device and line buffers
    // ------------------------------------------------------------------------

    logic        capture_en = 1'b0;
    logic [7:0]  threshold = 8'd0;
    logic [15:0] expose = 16'd0;
    logic        led_en = 1'b0;
    logic        sensor_run = 1'b0;
    logic        standby = 1'b0;
    logic [7:0]  pix_d = 8'd0;
    logic        pix_fval = 1'b0;
    logic        pix_lval = 1'b0;
    logic        pix_exp;
    logic        pix_led;
    logic        pix_rst_n;
    logic        pix_stby;
    logic        raw_a_men;
    logic        raw_a_wen;
    logic [7:0]  raw_a_addr;
    logic [31:0] raw_a_wdata;
    logic        raw_b_men;
    logic        raw_b_ren;
    logic [7:0]  raw_b_addr;
    logic [31:0] raw_b_rdata;
    logic        bkg_a_men;
    logic        bkg_a_wen;
    logic [7:0]  bkg_a_addr;
    logic [31:0] bkg_a_wdata;
    logic        bkg_b_men;
    logic        bkg_b_ren;
    logic [7:0]  bkg_b_addr;
    logic [31:0] bkg_b_rdata;
    logic        px_valid;
    logic [6:0]  px_row;
    logic [6:0]  px_col;
    logic        px_dark;
    logic [6:0]  px_weight;
    logic        px_last_col;
    logic        px_frame_end;
    logic        fe_busy;
    logic [31:0] raw_a_unused;
    logic [31:0] bkg_a_unused;

    pix_fe dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .phase0       (phase0),
        .phase1       (phase1),
        .capture_en   (capture_en),
        .threshold    (threshold),
        .expose       (expose),
        .led_en       (led_en),
        .sensor_run   (sensor_run),
        .standby      (standby),
        .pix_d        (pix_d),
        .pix_fval     (pix_fval),
        .pix_lval     (pix_lval),
        .pix_exp      (pix_exp),
        .pix_led      (pix_led),
        .pix_rst_n    (pix_rst_n),
        .pix_stby     (pix_stby),
        .raw_a_men    (raw_a_men),
        .raw_a_wen    (raw_a_wen),
        .raw_a_addr   (raw_a_addr),
        .raw_a_wdata  (raw_a_wdata),
        .raw_b_men    (raw_b_men),
        .raw_b_ren    (raw_b_ren),
        .raw_b_addr   (raw_b_addr),
        .raw_b_rdata  (raw_b_rdata),
        .bkg_a_men    (bkg_a_men),
        .bkg_a_wen    (bkg_a_wen),
        .bkg_a_addr   (bkg_a_addr),
        .bkg_a_wdata  (bkg_a_wdata),
        .bkg_b_men    (bkg_b_men),
        .bkg_b_ren    (bkg_b_ren),
        .bkg_b_addr   (bkg_b_addr),
        .bkg_b_rdata  (bkg_b_rdata),
        .px_valid     (px_valid),
        .px_row       (px_row),
        .px_col       (px_col),
        .px_dark      (px_dark),
        .px_weight    (px_weight),
        .px_last_col  (px_last_col),
        .px_frame_end (px_frame_end),
        .fe_busy      (fe_busy)
    );

    sram_2p_256x32 u_raw_ram (
        .clk          (clk),
        .a_men        (raw_a_men),
        .a_wen        (raw_a_wen),
        .a_ren        (1'b0),
        .a_addr       (raw_a_addr),
        .a_wdata      (raw_a_wdata),
        .a_rdata      (raw_a_unused),
        .b_men        (raw_b_men),
        .b_wen        (1'b0),
        .b_ren        (raw_b_ren),
        .b_addr       (raw_b_addr),
        .b_wdata      (32'd0),
        .b_rdata      (raw_b_rdata),
        .func_allow   (1'b1),
        .bist_en      (1'b0),
        .a_bist_men   (1'b0),
        .a_bist_wen   (1'b0),
        .a_bist_ren   (1'b0),
        .a_bist_addr  (8'd0),
        .a_bist_wdata (32'd0),
        .b_bist_men   (1'b0),
        .b_bist_wen   (1'b0),
        .b_bist_ren   (1'b0),
        .b_bist_addr  (8'd0),
        .b_bist_wdata (32'd0)
    );

    sram_2p_256x32 u_bkg_ram (
        .clk          (clk),
        .a_men        (bkg_a_men),
        .a_wen        (bkg_a_wen),
        .a_ren        (1'b0),
        .a_addr       (bkg_a_addr),
        .a_wdata      (bkg_a_wdata),
        .a_rdata      (bkg_a_unused),
        .b_men        (bkg_b_men),
        .b_wen        (1'b0),
        .b_ren        (bkg_b_ren),
        .b_addr       (bkg_b_addr),
        .b_wdata      (32'd0),
        .b_rdata      (bkg_b_rdata),
        .func_allow   (1'b1),
        .bist_en      (1'b0),
        .a_bist_men   (1'b0),
        .a_bist_wen   (1'b0),
        .a_bist_ren   (1'b0),
        .a_bist_addr  (8'd0),
        .a_bist_wdata (32'd0),
        .b_bist_men   (1'b0),
        .b_bist_wen   (1'b0),
        .b_bist_ren   (1'b0),
        .b_bist_addr  (8'd0),
        .b_bist_wdata (32'd0)
    );

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [7:0]  image  [FRAMES][PIXELS];
    logic [31:0] stream [FRAMES][PIXELS];
    logic [15:0] setup  [FRAMES];
    int          errors = 0;

    function automatic int frame_lines(int index);
        return int'(setup[index][15:8]);
    endfunction

    task automatic load_cases();
        logic [7:0]  pixels [PIXELS];
        logic [31:0] words  [PIXELS];
        $readmemh("tests/cases/pix_fe/setup.hex", setup);
        for (int index = 0; index < FRAMES; index++) begin
            $readmemh($sformatf("tests/cases/pix_fe/frame%0d.hex", index), pixels);
            for (int k = 0; k < PIXELS; k++) begin
                image[index][k] = pixels[k];
                words[k] = 32'hxxxxxxxx;
            end
            $readmemh($sformatf("tests/cases/pix_fe/stream%0d.hex", index), words, 0,
                      frame_lines(index) * 128 - 1);
            for (int k = 0; k < PIXELS; k++) begin
                stream[index][k] = words[k];
            end
        end
    endtask

    task automatic fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("BENCH ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sensor
    // ------------------------------------------------------------------------

    // A value launched on a rising pix_clk is driven 27 ns later, in the
    // phase-3 cycle, and random data stands on the bus before that, so only
    // a sample on the next phase-0 edge reads the value.
    task automatic launch(input logic fval, input logic lval, input logic [7:0] data);
        do begin
            @(posedge clk);
            #1;
        end while (phase != 2'd0);
        pix_d    = 8'($urandom);
        pix_fval = 1'($urandom);
        pix_lval = 1'($urandom);
        #26;
        pix_d    = data;
        pix_fval = fval;
        pix_lval = lval;
    endtask

    task automatic idle(input int periods);
        for (int k = 0; k < periods; k++) begin
            launch(1'b0, 1'b0, 8'($urandom));
        end
    endtask

    // Lines and columns past the frame's 128 carry random pixels. The sensor
    // is stopped for a few periods in the blanking after line stop_line when
    // that is set.
    int stop_line = -1;

    task automatic send_frame(input int index, input int lines, input int columns,
                              input int lead, input int lag, input int blank);
        for (int k = 0; k < lead; k++) begin
            launch(1'b1, 1'b0, 8'($urandom));
        end
        for (int line = 0; line < lines; line++) begin
            for (int col = 0; col < columns; col++) begin
                if (line < 128 && col < 128) begin
                    launch(1'b1, 1'b1, image[index][line * 128 + col]);
                end else begin
                    launch(1'b1, 1'b1, 8'($urandom));
                end
            end
            if (line != lines - 1) begin
                for (int k = 0; k < LINE_BLANK; k++) begin
                    if (line == stop_line) begin
                        sensor_run = (k < 2 || k >= 10);
                    end
                    launch(1'b1, 1'b0, 8'($urandom));
                end
            end
        end
        for (int k = 0; k < lag; k++) begin
            launch(1'b1, 1'b0, 8'($urandom));
        end
        idle(blank);
    endtask

    // ------------------------------------------------------------------------
    // Stream check
    // ------------------------------------------------------------------------

    int expected[$];
    int current = -1;
    int count = 0;
    int last_valid = -100;
    int fall_cycle = 0;
    int end_latency = 0;
    int frames_checked = 0;
    logic sensor_fval = 1'b0;
    logic sensor_on = 1'b0;

    // A frame's input ends at the sample that sees pix_fval low, or when
    // sensor_run falls.
    always @(posedge clk) begin
        if (phase0) begin
            if (sensor_fval && !pix_fval) begin
                fall_cycle = cycle;
            end
            sensor_fval = pix_fval;
        end
        if (sensor_on && !sensor_run) begin
            fall_cycle = cycle;
        end
        sensor_on = sensor_run;
        if (!rst_n) begin
            current = -1;
            count = 0;
        end
        if (px_valid) begin
            if (cycle - last_valid < 4) begin
                fail($sformatf("px_valid %0d cycles after the last", cycle - last_valid));
            end
            last_valid = cycle;
            if (!fe_busy) begin
                fail("px_valid while fe_busy is low");
            end
            if (current < 0) begin
                if (expected.size() == 0) begin
                    fail("pixel from a frame that must be skipped");
                end else begin
                    current = expected.pop_front();
                    count = 0;
                end
            end
            if (current >= 0) begin
                if (count >= frame_lines(current) * 128) begin
                    fail($sformatf("frame %0d: pixel past the last row", current));
                end else if ({1'b0, px_row, 1'b0, px_col, 3'd0, px_dark, 1'b0, px_weight, 3'd0, px_last_col}
                             !== stream[current][count]) begin
                    fail($sformatf("frame %0d pixel %0d: row %0d col %0d dark %0d weight %0d last %0d, model %08x",
                                   current, count, px_row, px_col, px_dark, px_weight, px_last_col,
                                   stream[current][count]));
                end
                count++;
            end
        end else if ({px_row, px_col, px_dark, px_weight, px_last_col} != '0) begin
            fail("pixel fields not zero outside px_valid");
        end
        if (px_frame_end) begin
            if (px_valid) begin
                fail("px_frame_end with px_valid");
            end
            if (fe_busy) begin
                fail("fe_busy still high with px_frame_end");
            end
            if (current < 0) begin
                if (expected.size() == 0) begin
                    fail("px_frame_end of a frame that must be skipped");
                end else begin
                    current = expected.pop_front();
                    count = 0;
                end
            end
            if (current >= 0 && count != frame_lines(current) * 128) begin
                fail($sformatf("frame %0d ended after %0d pixels", current, count));
            end
            // The check sees registers one edge after they load
            if (cycle - 1 - fall_cycle > FRAME_END_LIMIT) begin
                fail($sformatf("px_frame_end %0d cycles after pix_fval fell", cycle - 1 - fall_cycle));
            end
            if (cycle - 1 - fall_cycle > end_latency) begin
                end_latency = cycle - 1 - fall_cycle;
            end
            frames_checked++;
            current = -1;
        end
    end

    // ------------------------------------------------------------------------
    // Sensor output check
    // ------------------------------------------------------------------------

    // Reference for the four pixel outputs, worked from the pins: a strobe
    // of EXPOSE pixel clock periods from the phase-1 edge after the sample
    // that sees pix_fval fall, and register copies of the controls.
    int   seen_samples = 0;
    logic seen_fval = 1'b0;
    logic last_seen_fval = 1'b0;
    int   exposure_left = 0;
    logic model_exp = 1'b0;
    logic model_led = 1'b0;
    logic model_rst_n = 1'b0;
    logic model_stby = 1'b0;
    int   strobes = 0;

    always @(posedge clk) begin
        if (rst_n && {pix_exp, pix_led, pix_rst_n, pix_stby} !== {model_exp, model_led, model_rst_n, model_stby}) begin
            fail($sformatf("sensor outputs %b%b%b%b, expected %b%b%b%b", pix_exp, pix_led, pix_rst_n, pix_stby,
                           model_exp, model_led, model_rst_n, model_stby));
        end
        if (!rst_n) begin
            if ({pix_exp, pix_led, pix_rst_n, pix_stby} != 4'b0000) begin
                fail("sensor outputs not low in reset");
            end
            seen_samples = 0;
            exposure_left = 0;
            {model_exp, model_led, model_rst_n, model_stby} = 4'b0000;
        end else begin
            if (phase1) begin
                if (!sensor_run) begin
                    exposure_left = 0;
                end else if (seen_samples >= 2 && last_seen_fval && !seen_fval) begin
                    exposure_left = int'(expose);
                    if (expose != 0) begin
                        strobes++;
                    end
                end
                model_exp = exposure_left != 0;
                model_led = model_exp && led_en;
                model_rst_n = sensor_run;
                model_stby = standby;
                if (exposure_left != 0) begin
                    exposure_left--;
                end
            end
            if (phase0) begin
                last_seen_fval = seen_fval;
                seen_fval = pix_fval;
                seen_samples = sensor_run ? seen_samples + 1 : 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset check
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            if ({raw_a_men, raw_b_men, bkg_a_men, bkg_b_men, px_valid, px_frame_end, fe_busy} != '0) begin
                fail("a memory enable, px_valid, px_frame_end or fe_busy is high in reset");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic reset_for(input int cycles);
        #1;
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #2;
        rst_n = 1'b1;
    endtask

    task automatic wait_frame_end();
        int limit;
        limit = cycle + 4 * FRAME_BLANK;
        while (fe_busy && cycle < limit) begin
            @(posedge clk);
        end
        if (fe_busy) begin
            fail("front end still busy long after the frame");
        end
    endtask

    task automatic run_stream();
        capture_en = 1'b1;
        sensor_run = 1'b1;
        led_en = 1'b1;
        for (int index = 0; index < FRAMES; index++) begin
            threshold = setup[index][7:0];
            expose = 16'((index * 97) % 400);
            expected.push_back(index);
            send_frame(index, frame_lines(index), 128, 4, 2, FRAME_BLANK);
        end
        wait_frame_end();
    endtask

    task automatic run_control();
        sensor_run = 1'b1;

        // Capture disabled, then enabled in mid-frame: both skipped
        capture_en = 1'b0;
        expose = 16'd0;
        send_frame(1, 128, 128, 4, 2, FRAME_BLANK);
        fork
            send_frame(1, 128, 128, 4, 2, FRAME_BLANK);
            begin
                repeat (20000) @(posedge clk);
                capture_en = 1'b1;
            end
        join

        // pix_fval and pix_lval rise together, exposure of one period
        threshold = setup[2][7:0];
        expose = 16'd1;
        led_en = 1'b1;
        expected.push_back(2);
        send_frame(2, 128, 128, 0, 0, FRAME_BLANK);

        // Capture disabled in mid-frame: the frame completes, the next is skipped
        threshold = setup[0][7:0];
        expose = 16'd5;
        led_en = 1'b0;
        expected.push_back(0);
        fork
            send_frame(0, 128, 128, 4, 2, FRAME_BLANK);
            begin
                repeat (30000) @(posedge clk);
                capture_en = 1'b0;
                standby = 1'b1;
            end
        join
        send_frame(3, 128, 128, 4, 2, FRAME_BLANK);
        capture_en = 1'b1;
        standby = 1'b0;

        // Frame blanking too short for the flush: the next frame is skipped
        threshold = setup[4][7:0];
        expose = 16'd300;
        led_en = 1'b1;
        expected.push_back(4);
        send_frame(4, 128, 128, 4, 2, 200);
        send_frame(5, 128, 128, 4, 2, FRAME_BLANK);

        // A short frame of 40 lines
        threshold = setup[6][7:0];
        expected.push_back(6);
        send_frame(6, frame_lines(6), 128, 4, 2, FRAME_BLANK);

        // The sensor stopped after 40 lines of a frame: the frame ends there
        // and its later lines are ignored
        expected.push_back(6);
        stop_line = 39;
        send_frame(6, 128, 128, 4, 2, FRAME_BLANK);
        stop_line = -1;

        // The sensor stopped during an exposure strobe: the strobe ends
        threshold = setup[5][7:0];
        expose = 16'd600;
        expected.push_back(5);
        fork
            send_frame(5, 128, 128, 4, 2, FRAME_BLANK);
            begin
                wait (pix_exp);
                repeat (400) @(posedge clk);
                #1;
                sensor_run = 1'b0;
                repeat (40) @(posedge clk);
                #1;
                sensor_run = 1'b1;
            end
        join

        // pix_fval first seen high on the sample that finds the sensor
        // stopped: no frame starts, and none later in that frame
        expose = 16'd3;
        fork
            send_frame(5, 128, 128, 4, 2, FRAME_BLANK);
            begin
                do begin
                    @(posedge clk);
                    #1;
                end while (phase != 2'd0);
                #30;
                sensor_run = 1'b0;
                repeat (40) @(posedge clk);
                #1;
                sensor_run = 1'b1;
            end
        join

        // A frame of 130 lines of 130 pixels keeps its first 128 of each
        threshold = setup[3][7:0];
        expose = 16'd2;
        expected.push_back(3);
        send_frame(3, 130, 130, 4, 2, FRAME_BLANK);
        wait_frame_end();

        // Core reset in mid-frame: the frame is dropped, the rest of it skipped
        threshold = setup[0][7:0];
        expected.push_back(0);
        fork
            send_frame(0, 128, 128, 4, 2, FRAME_BLANK);
            begin
                repeat (30000) @(posedge clk);
                expected.delete();
                reset_for(12);
            end
        join
        if (frames_checked != 7) begin
            fail($sformatf("%0d frames checked before the reset case, expected 7", frames_checked));
        end

        // Reset ends while pix_fval is already high: the frame is skipped
        rst_n = 1'b0;
        fork
            send_frame(1, 128, 128, 4, 2, FRAME_BLANK);
            begin
                do begin
                    @(posedge clk);
                    #1;
                end while (phase != 2'd0);
                #30;
                rst_n = 1'b1;
            end
        join

        // The frame starts on the first pixel clock after reset: it is taken
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        do begin
            @(posedge clk);
            #1;
        end while (phase != 2'd0);
        rst_n = 1'b1;
        threshold = setup[1][7:0];
        expected.push_back(1);
        send_frame(1, 128, 128, 0, 2, FRAME_BLANK);
        wait_frame_end();
        sensor_run = 1'b0;
        repeat (8) @(posedge clk);
    endtask

    initial begin
        string test;
        int    expected_frames;
        if (!$value$plusargs("test=%s", test)) begin
            test = "stream";
        end
        load_cases();
        reset_for(10);
        if (test == "stream") begin
            run_stream();
            expected_frames = FRAMES;
        end else if (test == "control") begin
            run_control();
            expected_frames = 8;
        end else begin
            fail($sformatf("unknown test %s", test));
            expected_frames = 0;
        end
        repeat (8) @(posedge clk);
        if (expected.size() != 0 || current >= 0) begin
            fail("a frame that must be captured never ended");
        end
        if (frames_checked != expected_frames) begin
            fail($sformatf("%0d frames checked, expected %0d", frames_checked, expected_frames));
        end
        if (strobes == 0) begin
            fail("no exposure strobe was seen");
        end
        $display("frames %0d, exposure strobes %0d, longest px_frame_end delay %0d cycles",
                 frames_checked, strobes, end_latency);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(WATCHDOG * PERIOD_NS);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
