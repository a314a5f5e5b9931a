// ============================================================================
// four_state_tb.sv: control outputs known from reset release on
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

    localparam real PERIOD       = 8.68;
    localparam int  RESET_CYCLES = 16;

    logic       clk = 1'b0;
    logic       rst_n;
    wire        spi_sck, spi_cs_n, spi_mosi, spi_miso;
    wire        pix_clk, pix_exp, pix_led, pix_rst_n, pix_stby, irq;
    wire  [3:0] scan_out;

    chip_host u_chip (.*);

    always #(PERIOD / 2) clk = ~clk;

    // ------------------------------------------------------------------------
    // Output watch
    // ------------------------------------------------------------------------
    // Every control output is judged at each clk edge and each SCK edge from
    // the first clk edge on, reset included, and spi_miso with chip select
    // high as well.
    logic [11:0] outputs;
    int          samples = 0;
    int          unknowns = 0;

    assign outputs = {irq, spi_miso, pix_exp, pix_led, pix_rst_n, pix_stby, pix_clk, scan_out};

    task automatic sample(input string edge_name);
        samples++;
        if ($isunknown(outputs)) begin
            unknowns++;
            if (unknowns <= 10) begin
                $display("FOUR-STATE unknown at %0.2f ns (%s): irq=%b miso=%b exp=%b led=%b rst_n=%b stby=%b pix_clk=%b scan_out=%b",
                         $realtime, edge_name, irq, spi_miso, pix_exp, pix_led, pix_rst_n, pix_stby, pix_clk, scan_out);
            end
        end
    endtask

    always @(posedge clk) sample("clk rising");
    always @(negedge clk) sample("clk falling");
    always @(posedge spi_sck) sample("sck rising");

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        #100_000;
        $error("FOUR-STATE FAIL: watchdog at %0.2f ns", $realtime);
        $finish;
    end

    logic [31:0] id;
    logic [31:0] control;
    logic [31:0] status;
    int          failures = 0;

    task automatic fail(input string message);
        failures++;
        $error("FOUR-STATE FAIL: %s", message);
    endtask

    // rst_n falls from unknown at time 0, so the asynchronous resets act
    // before the first clk edge.
    initial begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;

        // SPI traffic and every sensor control output driven both ways
        repeat (12) @(negedge clk);
        u_chip.u_host.read_word(16'h0000, id);
        u_chip.u_host.write_word(16'h0001, 32'h0000_000e);
        u_chip.u_host.read_word(16'h0001, control);
        repeat (64) @(negedge clk);
        if (pix_rst_n !== 1'b1 || pix_stby !== 1'b1) begin
            fail($sformatf("pix_rst_n=%b pix_stby=%b after CTRL = 0xe", pix_rst_n, pix_stby));
        end
        u_chip.u_host.write_word(16'h0001, 32'h0000_0000);
        u_chip.u_host.read_word(16'h0002, status);
        repeat (64) @(negedge clk);
        if (pix_rst_n !== 1'b0 || pix_stby !== 1'b0) begin
            fail($sformatf("pix_rst_n=%b pix_stby=%b after CTRL = 0", pix_rst_n, pix_stby));
        end

        if (id !== 32'h4450_4431) begin
            fail($sformatf("ID read 0x%h", id));
        end
        if (control !== 32'h0000_000e) begin
            fail($sformatf("CTRL read 0x%h after writing 0x0000000e", control));
        end
        if ($isunknown(status)) begin
            fail($sformatf("STATUS read 0x%h", status));
        end
        if (samples < 1000) begin
            fail($sformatf("only %0d samples", samples));
        end
        if (unknowns != 0) begin
            fail($sformatf("%0d of %0d samples held an unknown output", unknowns, samples));
        end
        if (failures == 0) begin
            $display("FOUR-STATE PASS: %0d samples from the first clk edge on, no unknown output", samples);
        end
        $finish;
    end

endmodule
