// ============================================================================
// host_tb.sv: SPI slave and host register unit testbench
// ============================================================================

`timescale 1ns/1ps

module host_tb;

    import dpd_pkg::*;

    localparam realtime CLK_HALF = 4.34;
    localparam realtime SCK_HALF = 50.0;

    // ------------------------------------------------------------------------
    // Clocks and pins
    // ------------------------------------------------------------------------

    logic clk       = 1'b0;
    logic rst_n     = 1'b0;
    logic spi_sck   = 1'b0;
    logic spi_cs_n  = 1'b1;
    logic spi_mosi  = 1'b0;
    logic spi_miso;
    logic irq;

    always #(CLK_HALF) clk = ~clk;

    // ------------------------------------------------------------------------
    // Core-side stimulus
    // ------------------------------------------------------------------------

    logic         fe_busy       = 1'b0;
    logic         blob_busy     = 1'b0;
    logic         be_busy       = 1'b0;
    logic         tab_busy      = 1'b0;
    logic         bist_busy     = 1'b0;
    logic         bist_done     = 1'b0;
    logic [6:0]   bist_fail     = 7'd0;
    logic         frame_dropped = 1'b0;
    logic         be_start      = 1'b0;
    logic [15:0]  be_frame      = 16'd0;
    logic [8:0]   be_dot_count  = 9'd0;
    logic         be_overflow   = 1'b0;
    logic         res_valid     = 1'b0;
    logic [19:0]  res_x         = 20'd0;
    logic [19:0]  res_y         = 20'd0;
    logic [7:0]   res_status    = 8'd0;
    logic [299:0] sym_matrix    = 300'd0;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        core_rst_n;
    logic        spi_clk;
    logic        spi_rst_n;
    logic [1:0]  phase;
    logic        phase0;
    logic        phase1;
    logic        pix_clk;
    logic        booting;
    logic        reg_req;
    logic        reg_write;
    logic        reg_first;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_rvalid;
    logic [31:0] reg_rdata;
    logic        capture_en;
    logic        sensor_run;
    logic        standby;
    logic        led_en;
    logic [7:0]  threshold;
    logic [6:0]  window;
    logic [15:0] expose;
    logic [17:0] xcoef;
    logic [17:0] ycoef;
    logic        rebuild_cmd;
    logic        bist_start;
    logic        ctrl_wake;

    clk_rst u_clkrst (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .fe_wake    (1'b0),
        .blob_wake  (1'b0),
        .gf_wake    (1'b0),
        .dec_wake   (1'b0),
        .bist_wake  (1'b0),
        .core_rst_n (core_rst_n),
        .spi_clk    (spi_clk),
        .spi_rst_n  (spi_rst_n),
        .phase      (phase),
        .phase0     (phase0),
        .phase1     (phase1),
        .pix_clk    (pix_clk),
        .booting    (booting),
        .fe_clk     (),
        .blob_clk   (),
        .gf_clk     (),
        .dec_clk    (),
        .bist_clk   ()
    );

    spi_slave u_spi (
        .spi_clk    (spi_clk),
        .spi_rst_n  (spi_rst_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_first  (reg_first),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rvalid (reg_rvalid),
        .reg_rdata  (reg_rdata)
    );

    host_regs #(
        .LANES (4)
    ) u_regs (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .phase0        (phase0),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_first     (reg_first),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rvalid    (reg_rvalid),
        .reg_rdata     (reg_rdata),
        .capture_en    (capture_en),
        .sensor_run    (sensor_run),
        .standby       (standby),
        .led_en        (led_en),
        .threshold     (threshold),
        .window        (window),
        .expose        (expose),
        .xcoef         (xcoef),
        .ycoef         (ycoef),
        .rebuild_cmd   (rebuild_cmd),
        .bist_start    (bist_start),
        .ctrl_wake     (ctrl_wake),
        .fe_busy       (fe_busy),
        .blob_busy     (blob_busy),
        .be_busy       (be_busy),
        .tab_busy      (tab_busy),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .frame_done    (1'b0),
        .frame_dropped (frame_dropped),
        .be_start      (be_start),
        .be_frame      (be_frame),
        .be_dot_count  (be_dot_count),
        .be_overflow   (be_overflow),
        .res_valid     (res_valid),
        .res_x         (res_x),
        .res_y         (res_y),
        .res_status    (res_status),
        .sym_matrix    (sym_matrix),
        .irq           (irq)
    );

    // ------------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------------

    int errors = 0;
    int checks = 0;

    task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] wanted);
        checks++;
        if (seen !== wanted) begin
            errors++;
            $display("FAIL %s: read %08x, expected %08x at %0t", what, seen, wanted, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // SPI master, mode 0
    // ------------------------------------------------------------------------

    // MOSI changes after the falling edge and is sampled on the rising edge.
    // MISO is sampled just before the rising edge, which is where the slave
    // promises the bit launched on the edge before.
    logic [31:0] data_words [64];
    logic [31:0] read_words [64];
    int          stop_after = -1;
    int          bits_sent;
    event        at_bit;

    task automatic sck_bit(input logic out_bit, output logic in_bit);
        spi_mosi = out_bit;
        #(SCK_HALF);
        in_bit = spi_miso;
        spi_sck = 1'b1;
        bits_sent++;
        -> at_bit;
        #(SCK_HALF);
        spi_sck = 1'b0;
    endtask

    task automatic spi_frame(input logic read, input logic [7:0] command, input logic [15:0] address, input int count);
        logic [31:0] header;
        int          header_bits;
        logic        in_bit;
        logic [31:0] word;

        header      = read ? {command, address, 8'h00} : {command, address, 8'h00};
        header_bits = read ? 32 : 24;
        bits_sent   = 0;
        spi_cs_n    = 1'b0;
        #(SCK_HALF);
        for (int i = 0; i < header_bits; i++) begin
            if (bits_sent == stop_after) break;
            sck_bit(header[31 - i], in_bit);
        end
        for (int w = 0; w < count; w++) begin
            word = 32'd0;
            for (int i = 0; i < 32; i++) begin
                if (bits_sent == stop_after) break;
                sck_bit(read ? 1'b0 : data_words[w][31 - i], in_bit);
                word = {word[30:0], in_bit};
            end
            read_words[w] = word;
        end
        #(SCK_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SCK_HALF);
    endtask

    task automatic spi_read(input logic [15:0] address, input int count);
        spi_frame(1'b1, 8'h80, address, count);
    endtask

    task automatic spi_write(input logic [15:0] address, input int count);
        spi_frame(1'b0, 8'h00, address, count);
    endtask

    task automatic read_one(input logic [15:0] address, output logic [31:0] value);
        spi_read(address, 1);
        value = read_words[0];
    endtask

    task automatic write_one(input logic [15:0] address, input logic [31:0] value);
        data_words[0] = value;
        spi_write(address, 1);
    endtask

    task automatic check_reg(input string what, input logic [15:0] address, input logic [31:0] wanted);
        logic [31:0] value;
        read_one(address, value);
        expect_word(what, value, wanted);
    endtask

    // ------------------------------------------------------------------------
    // Result delivery as the back end gives it
    // ------------------------------------------------------------------------

    task automatic deliver_result(input logic [15:0] frame, input logic [19:0] x, input logic [19:0] y,
                                  input logic [7:0] status, input int decode_cycles);
        @(posedge clk);
        be_start     <= 1'b1;
        be_frame     <= frame;
        be_dot_count <= 9'(frame) + 9'd7;
        be_overflow  <= frame[0];
        @(posedge clk);
        be_start <= 1'b0;
        be_busy  <= 1'b1;
        repeat (decode_cycles - 1) @(posedge clk);
        res_valid  <= 1'b1;
        res_x      <= x;
        res_y      <= y;
        res_status <= status;
        for (int c = 0; c < 100; c++) begin
            sym_matrix[3 * c +: 3] <= 3'((c + frame) % 8);
        end
        @(posedge clk);
        res_valid <= 1'b0;
        be_busy   <= 1'b0;
    endtask

    function automatic logic [31:0] symbol_row(input logic [15:0] frame, input int row);
        logic [31:0] word = 32'd0;
        for (int i = 0; i < 10; i++) begin
            word[3 * i +: 3] = 3'((row * 10 + i + frame) % 8);
        end
        return word;
    endfunction

    task automatic check_result_burst(input string what, input logic [15:0] frame, input logic [19:0] x,
                                      input logic [19:0] y, input logic [7:0] status, input int decode_cycles);
        spi_read(ADDR_FRAME, 26);
        expect_word({what, " FRAME"},  read_words[0], {16'd0, frame});
        expect_word({what, " RESULT"}, read_words[1], {6'd0, frame[0], 9'(frame) + 9'd7, 8'd0, status});
        expect_word({what, " POS_X"},  read_words[2], {12'd0, x});
        expect_word({what, " POS_Y"},  read_words[3], {12'd0, y});
        expect_word({what, " CYCLES"}, read_words[4], 32'(decode_cycles));
        for (int r = 0; r < 10; r++) begin
            expect_word($sformatf("%s SYMBOLS row %0d", what, r), read_words[16 + r], symbol_row(frame, r));
        end
    endtask

    // ------------------------------------------------------------------------
    // Interrupt pin timing
    // ------------------------------------------------------------------------

    // irq may change only on the edge that raises pix_clk.
    logic irq_before;
    logic pix_clk_before;

    always @(posedge clk) begin
        irq_before     <= irq;
        pix_clk_before <= pix_clk;
    end

    always @(negedge clk) begin
        if (core_rst_n && irq !== irq_before && !(pix_clk && !pix_clk_before)) begin
            errors++;
            $display("FAIL irq changed off the phase-0 edge at %0t", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    logic [31:0] value;
    int          bist_starts = 0;
    int          rebuilds    = 0;

    always @(posedge clk) begin
        if (bist_start) bist_starts++;
        if (rebuild_cmd) rebuilds++;
    end

    task automatic core_reset_pulse();
        rst_n = 1'b0;
        #(3 * CLK_HALF * 2);
        rst_n = 1'b1;
    endtask

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // Identity and reset values
        check_reg("ID",      ADDR_ID,      CHIP_ID);
        check_reg("CTRL",    ADDR_CTRL,    32'd0);
        check_reg("THRESH",  ADDR_THRESH,  {24'd0, THRESH_RESET});
        check_reg("WINDOW",  ADDR_WINDOW,  {25'd0, WINDOW_RESET});
        check_reg("EXPOSE",  ADDR_EXPOSE,  {16'd0, EXPOSE_RESET});
        check_reg("CONFIG",  ADDR_CONFIG,  32'd4);
        check_reg("XCOEF",   ADDR_XCOEF,   {7'd0, XCOEF_RESET[17:9], 7'd0, XCOEF_RESET[8:0]});
        check_reg("YCOEF",   ADDR_YCOEF,   {7'd0, YCOEF_RESET[17:9], 7'd0, YCOEF_RESET[8:0]});
        check_reg("unused",  16'h0040,     32'd0);

        // Single writes and read-back
        write_one(ADDR_CTRL, 32'hFFFF_FFFE);
        check_reg("CTRL written", ADDR_CTRL, 32'h0000_000E);
        if (!(sensor_run && standby && led_en && !capture_en)) begin
            errors++;
            $display("FAIL CTRL outputs");
        end
        write_one(ADDR_XCOEF, 32'h0155_01AB);
        check_reg("XCOEF written", ADDR_XCOEF, 32'h0155_01AB);
        expect_word("xcoef port", {14'd0, xcoef}, {14'd0, 9'h155, 9'h1AB});
        write_one(ADDR_ID, 32'h1234_5678);
        check_reg("ID after write", ADDR_ID, CHIP_ID);

        // Burst write, then a burst read across the block
        data_words[0] = 32'h0000_00A5;
        data_words[1] = 32'h0000_0033;
        data_words[2] = 32'h0000_BEEF;
        spi_write(ADDR_THRESH, 3);
        expect_word("threshold port", {24'd0, threshold}, 32'hA5);
        expect_word("window port",    {25'd0, window},    32'h33);
        expect_word("expose port",    {16'd0, expose},    32'hBEEF);
        spi_read(ADDR_ID, 8);
        expect_word("burst ID",     read_words[0], CHIP_ID);
        expect_word("burst CTRL",   read_words[1], 32'h0000_000E);
        expect_word("burst STATUS", read_words[2], 32'd0);
        expect_word("burst THRESH", read_words[3], 32'hA5);
        expect_word("burst WINDOW", read_words[4], 32'h33);
        expect_word("burst EXPOSE", read_words[5], 32'hBEEF);
        expect_word("burst CONFIG", read_words[6], 32'd4);
        expect_word("burst DROPPED", read_words[7], 32'd0);

        // Reserved command bits make the frame a no-op
        data_words[0] = 32'h0000_0011;
        spi_frame(1'b0, 8'h01, ADDR_THRESH, 1);
        check_reg("THRESH after reserved command", ADDR_THRESH, 32'hA5);

        // A partial word at the end of a frame is dropped
        data_words[0] = 32'h0000_0077;
        stop_after = 24 + 20;
        spi_write(ADDR_THRESH, 1);
        stop_after = -1;
        check_reg("THRESH after partial word", ADDR_THRESH, 32'hA5);

        // Results, interrupt and acknowledge
        deliver_result(16'd1, 20'h12345, 20'h6789A, 8'h81, 1000);
        repeat (8) @(posedge clk);
        if (irq !== 1'b1) begin
            errors++;
            $display("FAIL irq not raised by frame 1");
        end
        check_result_burst("frame 1", 16'd1, 20'h12345, 20'h6789A, 8'h81, 1000);
        write_one(ADDR_IRQ_ACK, 32'd1);
        repeat (8) @(posedge clk);
        if (irq !== 1'b0) begin
            errors++;
            $display("FAIL irq still high after acknowledge");
        end
        check_reg("IRQ_ACK", ADDR_IRQ_ACK, 32'd1);

        // A result that arrives inside a burst leaves the burst consistent
        fork
            check_result_burst("snapshot", 16'd1, 20'h12345, 20'h6789A, 8'h81, 1000);
            begin
                @(posedge spi_sck);
                repeat (100) @(posedge spi_sck);
                deliver_result(16'd2, 20'hABCDE, 20'h13579, 8'h01, 500);
            end
        join
        check_result_burst("frame 2", 16'd2, 20'hABCDE, 20'h13579, 8'h01, 500);
        write_one(ADDR_IRQ_ACK, 32'd2);

        // An acknowledge of an older frame leaves the interrupt up
        deliver_result(16'd3, 20'h00001, 20'h00002, 8'h01, 300);
        write_one(ADDR_IRQ_ACK, 32'd2);
        repeat (8) @(posedge clk);
        if (irq !== 1'b1) begin
            errors++;
            $display("FAIL irq cleared by a stale acknowledge");
        end
        write_one(ADDR_IRQ_ACK, 32'h0000_FFFF);
        repeat (8) @(posedge clk);
        if (irq !== 1'b1) begin
            errors++;
            $display("FAIL irq cleared by an acknowledge above the frame number");
        end
        write_one(ADDR_IRQ_ACK, 32'd3);
        repeat (8) @(posedge clk);
        if (irq !== 1'b0) begin
            errors++;
            $display("FAIL irq still high after acknowledging frame 3");
        end

        // Coefficient writes are refused while the tables build
        tab_busy = 1'b1;
        write_one(ADDR_YCOEF, 32'h0001_0003);
        check_reg("YCOEF refused", ADDR_YCOEF, {7'd0, YCOEF_RESET[17:9], 7'd0, YCOEF_RESET[8:0]});
        check_reg("STATUS coef refused", ADDR_STATUS, 32'h0000_0204);
        tab_busy = 1'b0;
        write_one(ADDR_STATUS, 32'h0000_0200);
        check_reg("STATUS cleared", ADDR_STATUS, 32'd0);

        // Frame drops are counted and flagged
        @(posedge clk);
        frame_dropped <= 1'b1;
        @(posedge clk);
        frame_dropped <= 1'b0;
        check_reg("DROPPED", ADDR_DROPPED, 32'd1);
        check_reg("STATUS dropped", ADDR_STATUS, 32'h0000_0400);
        write_one(ADDR_STATUS, 32'h0000_0400);

        // BIST start is refused while capture is enabled, accepted when idle
        write_one(ADDR_CTRL, 32'h1);
        write_one(ADDR_COMMAND, 32'h2);
        check_reg("STATUS bist refused", ADDR_STATUS, 32'h0000_0100);
        expect_word("BIST starts while capturing", bist_starts, 0);
        write_one(ADDR_CTRL, 32'h0);
        write_one(ADDR_STATUS, 32'h0000_0100);
        write_one(ADDR_COMMAND, 32'h3);
        expect_word("BIST starts when idle", bist_starts, 1);
        expect_word("rebuild with BIST start", rebuilds, 0);
        @(posedge clk);
        bist_busy <= 1'b1;
        check_reg("BIST busy", ADDR_BIST, 32'h0000_0004);
        @(posedge clk);
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= 7'b0010000;
        @(posedge clk);
        bist_done <= 1'b0;
        check_reg("BIST result", ADDR_BIST, 32'h0000_1001);
        write_one(ADDR_COMMAND, 32'h1);
        expect_word("rebuild command", rebuilds, 1);

        // Core reset in the middle of a read: zeros, then a clean read. The
        // address is chosen so that the rest of the frame, taken as a new
        // frame, would read ID.
        fork
            spi_read(16'h8000, 2);
            begin
                wait (bits_sent == 8);
                core_reset_pulse();
            end
        join
        expect_word("read cut by reset, word 0", read_words[0], 32'd0);
        expect_word("read cut by reset, word 1", read_words[1], 32'd0);
        check_reg("ID right after reset", ADDR_ID, CHIP_ID);

        // Core reset in the middle of a burst write: the words after it are
        // dropped, although taken as a new frame they would write THRESH.
        data_words[0] = 32'h0000_0011;
        data_words[1] = {8'h00, ADDR_THRESH, 8'h00};
        data_words[2] = 32'h0000_9900;
        fork
            spi_write(ADDR_WINDOW, 3);
            begin
                wait (bits_sent == 24 + 32);
                core_reset_pulse();
            end
        join
        check_reg("THRESH after cut burst", ADDR_THRESH, {24'd0, THRESH_RESET});
        check_reg("WINDOW after cut burst", ADDR_WINDOW, {25'd0, WINDOW_RESET});
        check_reg("EXPOSE after cut burst", ADDR_EXPOSE, {16'd0, EXPOSE_RESET});

        // The first frame that the port accepts after a reset starts 70 ns
        // after rst_n rises, and one that starts sooner is ignored whole.
        rst_n = 1'b0;
        #(5 * CLK_HALF * 2);
        rst_n = 1'b1;
        #(20.0);
        data_words[0] = 32'h0000_0044;
        spi_frame(1'b0, 8'h00, ADDR_THRESH, 1);
        check_reg("THRESH after a write 20 ns after reset", ADDR_THRESH, {24'd0, THRESH_RESET});
        rst_n = 1'b0;
        #(5 * CLK_HALF * 2);
        rst_n = 1'b1;
        #(70.0);
        write_one(ADDR_THRESH, 32'h0000_005A);
        check_reg("THRESH written 70 ns after reset", ADDR_THRESH, 32'h5A);

        // A transfer that starts during reset is dropped whole
        rst_n = 1'b0;
        fork
            begin
                data_words[0] = 32'h0000_0066;
                spi_write(ADDR_THRESH, 1);
            end
            begin
                #(400);
                rst_n = 1'b1;
            end
        join
        check_reg("THRESH after write during reset", ADDR_THRESH, {24'd0, THRESH_RESET});

        // spi_cs_n high in the middle of a read ends it cleanly
        stop_after = 40;
        spi_read(ADDR_ID, 1);
        stop_after = -1;
        check_reg("ID after cut read", ADDR_ID, CHIP_ID);

        if (errors == 0 && checks > 60) begin
            $display("host_tb: %0d checks", checks);
            $display("BENCH PASS");
        end else begin
            $display("host_tb: %0d errors in %0d checks", errors, checks);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(5ms);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
