// ============================================================================
// edge_tb.sv: chip decodes of single case frames
// ============================================================================
`timescale 1ns/1ps

module edge_tb;

    // ========================================================================
    // Registers and case files
    // ========================================================================
    localparam logic [15:0] REG_CTRL   = 16'h0001;
    localparam logic [15:0] REG_STATUS = 16'h0002;
    localparam logic [15:0] REG_FRAME  = 16'h0010;

    localparam logic [31:0] CTRL_CAPTURE_RUN = 32'h0000_0003;

    localparam int RESULT_WORDS = 26;
    localparam int WORD_FRAME   = 0;
    localparam int WORD_RESULT  = 1;
    localparam int WORD_POS_X   = 2;
    localparam int WORD_POS_Y   = 3;
    localparam int WORD_CYCLES  = 4;
    localparam int WORD_SYMBOLS = 16;

    localparam int EXPECT_WORDS  = 18;
    localparam int CHIP_WORDS    = 15;
    localparam int EXPECT_DOTS   = 0;
    localparam int EXPECT_OVER   = 1;
    localparam int EXPECT_STATUS = 2;
    localparam int EXPECT_X      = 3;
    localparam int EXPECT_Y      = 4;
    localparam int EXPECT_ROW0   = 5;
    localparam int EXPECT_TRUE_X = 15;
    localparam int EXPECT_TRUE_Y = 16;
    localparam int EXPECT_LINES  = 17;

    localparam real     PERIOD          = 8.68;
    localparam int      RESET_CYCLES    = 16;
    localparam realtime RESET_TO_SELECT = 71.0;
    localparam int      TABLE_POLLS     = 8;
    localparam int      LINE_BLANK      = 32;
    localparam longint  IRQ_LIMIT       = 300_000;
    localparam longint  WATCHDOG        = 400_000;

    // ========================================================================
    // Chip, sensor, host and pin checks
    // ========================================================================
    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    wire  [7:0] pix_d;
    wire        pix_fval, pix_lval, pix_clk;
    wire        pix_exp, pix_led, pix_rst_n, pix_stby;
    wire        spi_sck, spi_cs_n, spi_mosi, spi_miso;
    wire        irq;
    wire  [3:0] scan_out;

    dpd_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_d     (pix_d),
        .pix_fval  (pix_fval),
        .pix_lval  (pix_lval),
        .pix_clk   (pix_clk),
        .pix_exp   (pix_exp),
        .pix_led   (pix_led),
        .pix_rst_n (pix_rst_n),
        .pix_stby  (pix_stby),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'h0),
        .scan_out  (scan_out)
    );

    sensor_model u_sensor (
        .pix_clk   (pix_clk),
        .pix_rst_n (pix_rst_n),
        .pix_stby  (pix_stby),
        .pix_d     (pix_d),
        .pix_fval  (pix_fval),
        .pix_lval  (pix_lval)
    );

    spi_host u_host (
        .clk      (clk),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    pin_monitor u_pins (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_clk   (pix_clk),
        .irq       (irq),
        .pix_exp   (pix_exp),
        .pix_led   (pix_led),
        .pix_rst_n (pix_rst_n),
        .pix_stby  (pix_stby),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_miso  (spi_miso),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Clock, watchdog and verdict
    // ========================================================================
    longint cycle = 0;
    int     failures = 0;
    string  case_name = "";
    string  case_dir = "chip_edge";
    bit     chip_format = 1'b0;

    always #(PERIOD / 2.0) clk = ~clk;

    always @(posedge clk) begin
        cycle++;
        if (cycle > WATCHDOG) begin
            fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG));
            finish();
        end
    end

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL %0t %s: %s", $time, case_name, message);
    endfunction

    function automatic void check(input logic condition, input string message);
        if (condition !== 1'b1)
            fail(message);
    endfunction

    task automatic finish();
        int total;
        total = failures + u_pins.failures;
        $display("bench: case %s ended after %0d cycles with %0d failures", case_name, cycle, total);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d checks failed", total);
        $finish;
    endtask

    // ========================================================================
    // Expected words
    // ========================================================================
    logic [31:0] expected [EXPECT_WORDS];

    // Bit 32 marks a word that the file did not supply. A file in the chip
    // bench's format ends after the symbol rows and stands for a whole frame.
    task automatic load_expected(input string path);
        logic [32:0] staging [EXPECT_WORDS];
        int          handle;
        int          words;

        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "BENCH FAIL cannot read %s", path);
        $fclose(handle);
        for (int i = 0; i < EXPECT_WORDS; i++)
            staging[i] = {1'b1, 32'h0};
        $readmemh(path, staging);
        words = chip_format ? CHIP_WORDS : EXPECT_WORDS;
        for (int i = 0; i < EXPECT_WORDS; i++) begin
            if (i < words && staging[i][32])
                $fatal(1, "BENCH FAIL %s has fewer than %0d values", path, words);
            if (i >= words && !staging[i][32])
                $fatal(1, "BENCH FAIL %s has more than %0d values", path, words);
            expected[i] = staging[i][31:0];
        end
        if (chip_format)
            expected[EXPECT_LINES] = 128;
        if (expected[EXPECT_LINES] == 0 || expected[EXPECT_LINES] > 128)
            $fatal(1, "BENCH FAIL %s gives %0d lines", path, expected[EXPECT_LINES]);
    endtask

    function automatic logic [31:0] result_word();
        return {6'h0, expected[EXPECT_OVER][0], expected[EXPECT_DOTS][8:0], 8'h0, expected[EXPECT_STATUS][7:0]};
    endfunction

    // ========================================================================
    // Result checks
    // ========================================================================
    logic [31:0] block [RESULT_WORDS];

    task automatic check_result();
        logic [31:0] result;
        logic [19:0] true_x;
        logic [19:0] true_y;

        result = block[WORD_RESULT];
        true_x = expected[EXPECT_TRUE_X][19:0];
        true_y = expected[EXPECT_TRUE_Y][19:0];
        if (chip_format)
            $display("bench: %s read status 0x%02h dots %0d overflow %0d x %0d y %0d",
                     case_name, result[7:0], result[24:16], result[25], block[WORD_POS_X], block[WORD_POS_Y]);
        else
            $display("bench: %s read status 0x%02h dots %0d overflow %0d x %0d y %0d, true grid point (%0d, %0d)",
                     case_name, result[7:0], result[24:16], result[25], block[WORD_POS_X], block[WORD_POS_Y],
                     true_x, true_y);

        check(block[WORD_FRAME] === 32'd1, $sformatf("FRAME read %0d, expected 1", block[WORD_FRAME]));
        check(result[7:0] === expected[EXPECT_STATUS][7:0],
              $sformatf("RESULT status read 0x%02h, expected 0x%02h", result[7:0], expected[EXPECT_STATUS][7:0]));
        check(result[24:16] === expected[EXPECT_DOTS][8:0],
              $sformatf("RESULT dot count read %0d, expected %0d", result[24:16], expected[EXPECT_DOTS]));
        check(result[25] === expected[EXPECT_OVER][0],
              $sformatf("RESULT overflow read %0d, expected %0d", result[25], expected[EXPECT_OVER][0]));
        check(result === result_word(),
              $sformatf("RESULT read 0x%08h, expected 0x%08h", result, result_word()));
        check(block[WORD_POS_X] === {12'h0, expected[EXPECT_X][19:0]},
              $sformatf("POS_X read %0d, expected %0d", block[WORD_POS_X], expected[EXPECT_X]));
        check(block[WORD_POS_Y] === {12'h0, expected[EXPECT_Y][19:0]},
              $sformatf("POS_Y read %0d, expected %0d", block[WORD_POS_Y], expected[EXPECT_Y]));
        for (int row = 0; row < 10; row++)
            check(block[WORD_SYMBOLS + row] === {2'b00, expected[EXPECT_ROW0 + row][29:0]},
                  $sformatf("SYMBOLS row %0d read 0x%08h, expected 0x%08h", row, block[WORD_SYMBOLS + row],
                            expected[EXPECT_ROW0 + row]));
        check(block[WORD_CYCLES] > 0 && block[WORD_CYCLES] <= 32'hF_FFFF,
              $sformatf("CYCLES read 0x%08h", block[WORD_CYCLES]));

        // A decoded position must be the pose's own grid point, whatever the
        // expected words say. The chip bench's format gives no grid point.
        if (chip_format)
            check(result[1:0] !== 2'b00 && result[1:0] !== 2'b11,
                  $sformatf("RESULT status 0x%02h is neither DECODED nor UNDECODABLE", result[7:0]));
        else if (result[0] === 1'b1)
            check(block[WORD_POS_X] === {12'h0, true_x} && block[WORD_POS_Y] === {12'h0, true_y},
                  $sformatf("decoded (%0d, %0d), the pose is at (%0d, %0d)", block[WORD_POS_X], block[WORD_POS_Y],
                            true_x, true_y));
        else
            check(result[1] === 1'b1, $sformatf("RESULT status 0x%02h is neither DECODED nor UNDECODABLE", result[7:0]));
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    initial begin
        logic [31:0] status;
        logic        cut;
        int          polls;
        longint      start;

        if (!$value$plusargs("case=%s", case_name))
            $fatal(1, "BENCH FAIL no +case=NAME given");
        if ($value$plusargs("dir=%s", case_dir))
            chip_format = 1'b1;
        load_expected({"tests/cases/", case_dir, "/", case_name, ".exp"});
        u_sensor.load({"tests/cases/", case_dir, "/", case_name, ".pix"});
        u_sensor.rows = int'(expected[EXPECT_LINES]);
        u_sensor.line_blank = LINE_BLANK;

        // reset, away from the sampling edge
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        #(RESET_TO_SELECT);

        // table build
        polls = 0;
        do begin
            u_host.read_word(REG_STATUS, status);
            polls++;
        end while (status[3:0] !== 4'h0 && polls < TABLE_POLLS);
        check(status[3:0] === 4'h0, $sformatf("STATUS bits 3:0 read 0x%01h after %0d polls", status[3:0], polls));

        // one frame
        u_host.write_word(REG_CTRL, CTRL_CAPTURE_RUN);
        fork
            u_sensor.send_frame(cut);
        join_none
        start = cycle;
        while (irq !== 1'b1 && cycle - start < IRQ_LIMIT)
            @(posedge clk);
        if (irq !== 1'b1) begin
            fail($sformatf("no interrupt within %0d cycles", IRQ_LIMIT));
            finish();
        end
        wait (u_sensor.streaming === 1'b0);
        check(cut === 1'b0, "sensor cut the frame short");

        // result burst, FRAME to SYMBOLS
        u_host.read_burst(REG_FRAME, RESULT_WORDS);
        for (int i = 0; i < RESULT_WORDS; i++)
            block[i] = u_host.words[i];
        check_result();
        finish();
    end

endmodule
