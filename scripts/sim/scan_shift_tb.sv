// ============================================================================
// scan_shift_tb.sv: shift random patterns through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int    CHAINS = 4;
    localparam real   PERIOD = 40.0;
    localparam int    EXTRA  = 512;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic [3:0] scan_in = '0;
    wire  [3:0] scan_out;
    wire        pix_clk, pix_exp, pix_led, pix_rst_n, pix_stby, spi_miso, irq;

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
        .spi_sck   (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // A run that stalls fails instead of hanging.
    initial begin
        #20ms;
        $error("SCAN FAIL: no end after 20 ms");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Expected lengths
    // ------------------------------------------------------------------------
    int expected [CHAINS];
    int longest;
    int cycles;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
                $error("SCAN FAIL: no +length%0d", chain);
                $finish;
            end
            if (expected[chain] > longest) longest = expected[chain];
        end
        cycles = longest + EXTRA;
    end

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------
    // Zeros are shifted in first, because the SRAM read registers have no
    // reset, so a chain of length L then gives L zeros and its input pattern.
    logic sent     [CHAINS][$];
    logic received [CHAINS][$];
    int   errors;

    initial begin
        errors = 0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (longest + 16) @(negedge clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic value;
                value = logic'($urandom_range(1));
                scan_in[chain] = value;
                sent[chain].push_back(value);
            end
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain].push_back(scan_out[chain]);
            end
        end

        // Each chain's delay is the first that makes its output its input.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured;
            measured = -1;
            for (int delay = 1; delay <= longest + EXTRA / 2 && measured < 0; delay++) begin
                bit same;
                same = 1'b1;
                for (int cycle = 0; cycle < cycles && same; cycle++) begin
                    logic want;
                    want = (cycle < delay - 1) ? 1'b0 : sent[chain][cycle - delay + 1];
                    if (received[chain][cycle] !== want) same = 1'b0;
                end
                if (same) measured = delay;
            end
            if (measured == expected[chain]) begin
                $display("SCAN chain %0d: %0d flops, %0d random bits through", chain, measured, cycles - measured);
            end else begin
                int first;
                first = -1;
                for (int cycle = 0; cycle < cycles && first < 0; cycle++) begin
                    logic want;
                    want = (cycle < expected[chain] - 1) ? 1'b0 : sent[chain][cycle - expected[chain] + 1];
                    if (received[chain][cycle] !== want) first = cycle;
                end
                $display("SCAN FAIL: chain %0d shifts through %0d flops, the layout lists %0d (first difference in cycle %0d)",
                         chain, measured, expected[chain], first);
                errors++;
            end
        end

        if (errors == 0) $display("SCAN PASS");
        else $error("SCAN FAIL: %0d chains", errors);
        $finish;
    end

endmodule
