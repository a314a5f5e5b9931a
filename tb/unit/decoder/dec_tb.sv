// ============================================================================
// dec_tb.sv: symbol reader and sequence decoder unit testbench
// ============================================================================

`timescale 1ns / 1ps

module dec_tb;

    localparam int FRAME_WORDS  = 16;
    localparam int MAX_FRAMES   = 64;
    localparam int MAX_MAPS     = 16384;
    localparam int TABLE_WORDS  = 6 * 512;
    localparam int BUILD_CYCLES = 1023;

    localparam logic [2:0] FLAG_FIT_OK   = 3'b001;
    localparam logic [2:0] FLAG_OVERFLOW = 3'b010;
    localparam logic [2:0] FLAG_REBUILD  = 3'b100;

    // ------------------------------------------------------------------------
    // Clock, reset and stimulus signals
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.34 clk = ~clk;

    // The units run on a gated clock with the core's wake terms, so that a
    // register that changes outside them shows up here.
    logic dec_clk;
    logic dec_wake;
    logic frame_busy = 1'b0;
    int   boot_count = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boot_count <= 0;
        end else if (boot_count < 15) begin
            boot_count <= boot_count + 1;
        end
    end

    clk_gate u_dec_gate (
        .clk         (clk),
        .enable      (dec_wake),
        .test_enable (1'b0),
        .gated_clk   (dec_clk)
    );

    logic         map_valid = 1'b0;
    logic [15:0]  map_u = '0;
    logic [15:0]  map_v = '0;
    logic         map_done = 1'b0;
    logic         fit_ok = 1'b0;
    logic         frame_overflow = 1'b0;
    logic [17:0]  xcoef = '0;
    logic [17:0]  ycoef = '0;
    logic         rebuild_cmd = 1'b0;
    logic         bist_active = 1'b0;
    logic         bist_done = 1'b0;
    logic         bist_men = 1'b0;
    logic         bist_wen = 1'b0;
    logic [8:0]   bist_addr = '0;
    logic [15:0]  bist_wdata = '0;

    logic [299:0] sym_matrix;
    logic         sym_ready;
    logic         sym_ok;
    logic         tab_busy;
    logic         res_valid;
    logic [19:0]  res_x;
    logic [19:0]  res_y;
    logic [7:0]   res_status;
    logic         sd_busy;
    logic         xtab_men;
    logic         xtab_wen;
    logic         xtab_ren;
    logic [8:0]   xtab_addr;
    logic [15:0]  xtab_wdata;
    logic [15:0]  xtab_rdata;
    logic         ytab_men;
    logic         ytab_wen;
    logic         ytab_ren;
    logic [8:0]   ytab_addr;
    logic [15:0]  ytab_wdata;
    logic [15:0]  ytab_rdata;

    assign dec_wake = frame_busy || map_valid || map_done || sym_ready || res_valid || sd_busy
                      || tab_busy || rebuild_cmd || bist_done || !rst_n || boot_count < 15;

    // ------------------------------------------------------------------------
    // Units and tables
    // ------------------------------------------------------------------------

    sym_read u_sym (
        .clk        (dec_clk),
        .rst_n      (rst_n),
        .map_valid  (map_valid),
        .map_u      (map_u),
        .map_v      (map_v),
        .map_done   (map_done),
        .fit_ok     (fit_ok),
        .sym_matrix (sym_matrix),
        .sym_ready  (sym_ready),
        .sym_ok     (sym_ok)
    );

    seq_dec u_seqd (
        .clk            (dec_clk),
        .rst_n          (rst_n),
        .sym_matrix     (sym_matrix),
        .sym_ready      (sym_ready),
        .sym_ok         (sym_ok),
        .frame_overflow (frame_overflow),
        .xcoef          (xcoef),
        .ycoef          (ycoef),
        .rebuild_cmd    (rebuild_cmd),
        .bist_active    (bist_active),
        .bist_done      (bist_done),
        .tab_busy       (tab_busy),
        .res_valid      (res_valid),
        .res_x          (res_x),
        .res_y          (res_y),
        .res_status     (res_status),
        .sd_busy        (sd_busy),
        .xtab_men       (xtab_men),
        .xtab_wen       (xtab_wen),
        .xtab_ren       (xtab_ren),
        .xtab_addr      (xtab_addr),
        .xtab_wdata     (xtab_wdata),
        .xtab_rdata     (xtab_rdata),
        .ytab_men       (ytab_men),
        .ytab_wen       (ytab_wen),
        .ytab_ren       (ytab_ren),
        .ytab_addr      (ytab_addr),
        .ytab_wdata     (ytab_wdata),
        .ytab_rdata     (ytab_rdata)
    );

    sram_1p_512x16 u_xtab_ram (
        .clk        (clk),
        .men        (xtab_men),
        .wen        (xtab_wen),
        .ren        (xtab_ren),
        .addr       (xtab_addr),
        .wdata      (xtab_wdata),
        .rdata      (xtab_rdata),
        .func_allow (1'b1),
        .bist_en    (bist_active),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (1'b0),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    sram_1p_512x16 u_ytab_ram (
        .clk        (clk),
        .men        (ytab_men),
        .wen        (ytab_wen),
        .ren        (ytab_ren),
        .addr       (ytab_addr),
        .wdata      (ytab_wdata),
        .rdata      (ytab_rdata),
        .func_allow (1'b1),
        .bist_en    (bist_active),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (1'b0),
        .bist_addr  (bist_addr),
        .bist_wdata (~bist_wdata)
    );

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    logic [31:0] frames [MAX_FRAMES * FRAME_WORDS];
    logic [31:0] maps   [MAX_MAPS];
    logic [15:0] tables [TABLE_WORDS];
    logic [19:0] coefs  [8];

    int errors = 0;
    int checks = 0;

    task automatic fail(input string text);
        errors++;
        $display("BENCH FAIL %0t: %s", $time, text);
    endtask

    // ------------------------------------------------------------------------
    // Write monitor and port rules
    // ------------------------------------------------------------------------

    logic [15:0] shadow_x [512];
    logic [15:0] shadow_y [512];
    int          writes = 0;
    int          writes_mark = 0;
    logic        bist_seen = 1'b0;
    logic        written_in_decode = 1'b0;

    always @(posedge clk) begin
        if (xtab_men && xtab_wen) begin
            shadow_x[xtab_addr] <= xtab_wdata;
            writes <= writes + 1;
        end
        if (ytab_men && ytab_wen) begin
            shadow_y[ytab_addr] <= ytab_wdata;
        end
        bist_seen <= bist_active;
        if (res_valid) begin
            written_in_decode <= 1'b0;
        end else if (sd_busy && xtab_men && xtab_wen) begin
            written_in_decode <= 1'b1;
        end
    end

    // No table access may follow a cycle with BIST active or happen while
    // both busy flags are low (the clock may then be gated off), and a frame
    // that meets a table write must be reported as met by a rebuild.
    always @(posedge clk) begin
        if (rst_n) begin
            if (bist_seen && (xtab_men || ytab_men)) begin
                fail("table access while BIST is active");
            end
            if (res_valid && written_in_decode && !res_status[5]) begin
                fail("tables written during a decode");
            end
            if (!tab_busy && !sd_busy && (xtab_men || ytab_men)) begin
                fail("table access while the decoder reports idle");
            end
            if (xtab_men && ytab_men && (xtab_wen != ytab_wen)) begin
                fail("tables accessed in different directions");
            end
        end
    end

    task automatic check_tables(input int set);
        int bad = 0;
        for (int a = 0; a < 512; a++) begin
            if (shadow_x[a] !== tables[set * 1024 + a] || shadow_y[a] !== tables[set * 1024 + 512 + a]) begin
                bad++;
                if (bad < 4) begin
                    $display("  table set %0d entry %0d: x %h/%h y %h/%h", set, a, shadow_x[a],
                             tables[set * 1024 + a], shadow_y[a], tables[set * 1024 + 512 + a]);
                end
            end
        end
        checks++;
        if (bad != 0) begin
            fail($sformatf("table set %0d has %0d wrong entries", set, bad));
        end
    endtask

    task automatic wait_build(input string what);
        int cycles = 0;
        while (tab_busy) begin
            @(posedge clk);
            cycles++;
            if (cycles > 3000) begin
                fail($sformatf("%s: table build does not end", what));
                return;
            end
        end
        @(posedge clk);
        checks++;
        if (cycles < BUILD_CYCLES - 4 || cycles > BUILD_CYCLES + 4) begin
            fail($sformatf("%s: build took %0d cycles", what, cycles));
        end
        if (writes - writes_mark != BUILD_CYCLES) begin
            fail($sformatf("%s: %0d table writes", what, writes - writes_mark));
        end
        $display("  %s: tables built in %0d cycles", what, cycles);
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    int decode_cycles_max = 0;

    // Streams a frame's maps and checks the matrix and the result. Extra
    // rebuild commands are given at map_done (mode 1) or during the decode
    // (mode 2).
    task automatic run_frame(input int index, input int mode, input logic [2:0] force_flags,
                             input logic use_force);
        int          first;
        int          count;
        logic [2:0]  flags;
        logic [7:0]  status;
        logic [19:0] x;
        logic [19:0] y;
        int          cycles;
        int          base;

        base   = index * FRAME_WORDS;
        first  = int'(frames[base]);
        count  = int'(frames[base + 1]);
        flags  = use_force ? force_flags : frames[base + 2][2:0];
        status = frames[base + 3][7:0];
        x      = frames[base + 4][19:0];
        y      = frames[base + 5][19:0];

        frame_overflow = flags[1];
        @(negedge clk);
        frame_busy = 1'b1;
        repeat (index % 3) @(negedge clk);
        for (int n = 0; n < count; n++) begin
            @(negedge clk);
            map_valid = 1'b1;
            map_u     = maps[first + n][31:16];
            map_v     = maps[first + n][15:0];
            if ((n + index) % 5 == 4) begin
                @(negedge clk);
                map_valid = 1'b0;
                map_u     = 16'hxxxx;
            end
        end
        @(negedge clk);
        map_valid = 1'b0;
        map_done  = 1'b1;
        fit_ok    = flags[0];
        if (mode == 1) begin
            rebuild_cmd = 1'b1;
            writes_mark = writes;
        end
        @(negedge clk);
        map_done    = 1'b0;
        fit_ok      = 1'b0;
        rebuild_cmd = 1'b0;

        cycles = 0;
        while (!sym_ready) begin
            @(negedge clk);
            cycles++;
            if (cycles > 10) begin
                fail($sformatf("frame %0d: no sym_ready", index));
                return;
            end
        end
        checks++;
        if (sym_ok !== flags[0]) begin
            fail($sformatf("frame %0d: sym_ok %b", index, sym_ok));
        end
        for (int row = 0; row < 10; row++) begin
            if (sym_matrix[30*row +: 30] !== frames[base + 6 + row][29:0]) begin
                fail($sformatf("frame %0d: matrix row %0d %h, model %h", index, row,
                               sym_matrix[30*row +: 30], frames[base + 6 + row][29:0]));
            end
        end

        cycles = 0;
        while (!res_valid) begin
            @(negedge clk);
            cycles++;
            if (mode == 2 && cycles == 20) begin
                rebuild_cmd = 1'b1;
                writes_mark = writes;
                @(negedge clk);
                rebuild_cmd = 1'b0;
                cycles++;
                if (!tab_busy || !sd_busy) begin
                    fail($sformatf("frame %0d: rebuild not held", index));
                end
            end
            if (cycles > 200) begin
                fail($sformatf("frame %0d: no result", index));
                return;
            end
        end
        frame_busy = 1'b0;
        checks++;
        if (cycles > decode_cycles_max) begin
            decode_cycles_max = cycles;
        end
        if (res_status !== status || res_x !== x || res_y !== y) begin
            fail($sformatf("frame %0d: status %h x %0d y %0d, model %h x %0d y %0d", index,
                           res_status, res_x, res_y, status, x, y));
        end
        @(negedge clk);
        if (res_valid || sd_busy) begin
            fail($sformatf("frame %0d: result strobe or busy held", index));
        end
        frame_overflow = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int first_count;
    int second_count;
    int rebuild_frame;

    initial begin
        $readmemh("tests/cases/decoder/frames.hex", frames);
        $readmemh("tests/cases/decoder/maps.hex", maps);
        $readmemh("tests/cases/decoder/tables.hex", tables);
        $readmemh("tests/cases/decoder/coef.hex", coefs);
        first_count  = int'(coefs[6]);
        second_count = int'(coefs[7]);
        rebuild_frame = -1;
        for (int f = 0; f < first_count; f++) begin
            if (frames[f * FRAME_WORDS + 2][2]) begin
                rebuild_frame = f;
            end
        end
        if (first_count == 0 || rebuild_frame < 0 || first_count + second_count > MAX_FRAMES) begin
            fail("case files missing or incomplete");
        end

        // Build after reset
        xcoef = coefs[0][17:0];
        ycoef = coefs[1][17:0];
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        writes_mark = writes;
        @(negedge clk);
        if (!tab_busy) begin
            fail("tables not busy after reset");
        end
        wait_build("reset");
        check_tables(0);

        // Default tables
        for (int f = 0; f < first_count; f++) begin
            run_frame(f, frames[f * FRAME_WORDS + 2][2] ? 1 : 0, 3'b000, 1'b0);
            if (tab_busy) begin
                wait_build("rebuild command at a frame");
                check_tables(0);
            end
        end

        // a rebuild command during a decode waits for the result
        run_frame(0, 2, 3'b000, 1'b0);
        wait_build("rebuild command during a decode");
        check_tables(0);

        // New coefficients
        xcoef = coefs[2][17:0];
        ycoef = coefs[3][17:0];
        @(negedge clk);
        rebuild_cmd = 1'b1;
        writes_mark = writes;
        @(negedge clk);
        rebuild_cmd = 1'b0;
        wait_build("alternative coefficients");
        check_tables(1);
        for (int f = 0; f < second_count; f++) begin
            run_frame(first_count + f, 0, 3'b000, 1'b0);
        end

        // Taps that are not primitive still end
        xcoef = coefs[4][17:0];
        ycoef = coefs[5][17:0];
        @(negedge clk);
        rebuild_cmd = 1'b1;
        writes_mark = writes;
        @(negedge clk);
        rebuild_cmd = 1'b0;
        wait_build("non-primitive coefficients");
        check_tables(2);

        // Frame refused during BIST
        xcoef = coefs[0][17:0];
        ycoef = coefs[1][17:0];
        @(negedge clk);
        bist_active = 1'b1;
        @(negedge clk);
        if (!tab_busy) begin
            fail("tables not busy during BIST");
        end
        for (int a = 0; a < 512; a++) begin
            @(negedge clk);
            bist_men   = 1'b1;
            bist_wen   = 1'b1;
            bist_addr  = 9'(a);
            bist_wdata = 16'(a * 40503);
        end
        @(negedge clk);
        bist_men = 1'b0;
        bist_wen = 1'b0;
        run_frame(rebuild_frame, 0, FLAG_FIT_OK | FLAG_OVERFLOW, 1'b1);
        @(negedge clk);
        bist_active = 1'b0;
        @(negedge clk);
        bist_done = 1'b1;
        writes_mark = writes;
        @(negedge clk);
        bist_done = 1'b0;
        wait_build("after BIST");
        check_tables(0);
        run_frame(0, 0, 3'b000, 1'b0);

        // Reset in the middle of a decode
        fork
            run_frame(1, 0, 3'b000, 1'b0);
            begin
                @(posedge sd_busy);
                repeat (17) @(negedge clk);
                rst_n = 1'b0;
            end
        join_any
        disable fork;
        map_valid = 1'b0;
        map_done = 1'b0;
        rebuild_cmd = 1'b0;
        frame_busy = 1'b0;
        repeat (3) @(negedge clk);
        if (sd_busy || res_valid || sym_ready || res_status != 8'd0 || xtab_men || ytab_men) begin
            fail("outputs not cleared by reset");
        end
        rst_n = 1'b1;
        writes_mark = writes;
        @(negedge clk);
        wait_build("reset during a decode");
        check_tables(0);
        run_frame(2, 0, 3'b000, 1'b0);

        $display("FIGURE decoder_cycles %0d", decode_cycles_max);
        $display("checks %0d, errors %0d", checks, errors);
        if (errors == 0 && checks > 40) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #3ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
