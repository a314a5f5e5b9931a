// ============================================================================
// four_state_tb.sv: no unknown control output after reset
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

    localparam real PERIOD = 8.68;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    wire        spi_sck, spi_cs_n, spi_mosi, spi_miso;
    wire        pix_clk, pix_exp, pix_led, pix_rst_n, pix_stby, irq;
    wire  [3:0] scan_out;

    dpd_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_d     (8'd0),
        .pix_fval  (1'b0),
        .pix_lval  (1'b0),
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
        .scan_in   (4'd0),
        .scan_out  (scan_out)
    );

    spi_host u_host (
        .clk      (clk),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    always #(PERIOD / 2) clk = ~clk;

    // A run that stalls fails instead of hanging.
    initial begin
        #1ms;
        $error("FOUR-STATE FAIL: no end after 1 ms");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Output watch
    // ------------------------------------------------------------------------
    // Outputs are judged from the eighth core cycle after rst_n rises, once
    // the reset synchronizer has let go and pix_clk has started.
    logic watching = 1'b0;
    int   unknowns = 0;
    int   samples = 0;

    always @(negedge clk) begin
        if (watching) begin
            samples++;
            if ($isunknown({irq, pix_clk, pix_exp, pix_led, pix_rst_n, pix_stby, scan_out})
                || (!spi_cs_n && $isunknown(spi_miso))) begin
                unknowns++;
                if (unknowns <= 10) begin
                    $display("FOUR-STATE unknown at %0t: irq=%b pix_clk=%b exp=%b led=%b rst_n=%b stby=%b miso=%b scan_out=%b",
                             $time, irq, pix_clk, pix_exp, pix_led, pix_rst_n, pix_stby, spi_miso, scan_out);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    logic [31:0] id;
    logic [31:0] control;

    initial begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        watching = 1'b1;

        u_host.read_word(16'h0000, id);
        u_host.write_word(16'h0001, 32'h0000_000e);
        u_host.read_word(16'h0001, control);
        repeat (200) @(negedge clk);

        if (id !== 32'h4450_4431) begin
            $error("FOUR-STATE FAIL: ID read 0x%h", id);
        end
        if (control !== 32'h0000_000e) begin
            $error("FOUR-STATE FAIL: CTRL read 0x%h after writing 0x0000000e", control);
        end
        if (pix_rst_n !== 1'b1 || pix_stby !== 1'b1) begin
            $error("FOUR-STATE FAIL: pix_rst_n=%b pix_stby=%b after the CTRL write", pix_rst_n, pix_stby);
        end
        if (unknowns != 0) begin
            $error("FOUR-STATE FAIL: %0d of %0d samples had an unknown output", unknowns, samples);
        end else begin
            $display("FOUR-STATE PASS: %0d samples, no unknown output", samples);
        end
        $finish;
    end

endmodule
