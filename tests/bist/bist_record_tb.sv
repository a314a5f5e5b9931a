// ============================================================================
// bist_record_tb.sv: memory BIST started and read over SPI
// ============================================================================
`timescale 1ns/1ps

module bist_record_tb;

    localparam real PERIOD       = 8.68;
    localparam int  RESET_CYCLES = 16;

    localparam logic [15:0] REG_ID      = 16'h0000;
    localparam logic [15:0] REG_STATUS  = 16'h0002;
    localparam logic [15:0] REG_COMMAND = 16'h000A;
    localparam logic [15:0] REG_BIST    = 16'h0018;

    localparam logic [31:0] CHIP_ID      = 32'h4450_4431;
    localparam logic [31:0] COMMAND_BIST = 32'h0000_0002;

    localparam int STATUS_TABLES       = 2;
    localparam int STATUS_BIST         = 3;
    localparam int STATUS_BIST_REFUSED = 8;
    localparam int BIST_DONE           = 0;

    // One read takes about 740 cycles, so each limit is about 100,000
    // cycles, ten times the BIST run.
    localparam int TABLE_POLLS = 135;
    localparam int BIST_POLLS  = 135;

    logic       clk = 1'b0;
    logic       rst_n;
    wire        spi_sck, spi_cs_n, spi_mosi, spi_miso;
    wire        pix_clk, pix_exp, pix_led, pix_rst_n, pix_stby, irq;
    wire  [3:0] scan_out;

    chip_host u_chip (.*);

    always #(PERIOD / 2) clk = ~clk;

    longint cycle = 0;

    always @(posedge clk)
        cycle++;

    // ------------------------------------------------------------------------
    // Probes at the macro pins
    // ------------------------------------------------------------------------
    bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_port_probe #(
        .MACRO("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("A"), .ADDR_BITS(8)
    ) u_probe_a (
        .clk(A_BIST_CLK), .bist_en(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
        .addr(A_BIST_ADDR)
    );

    bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_port_probe #(
        .MACRO("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("B"), .ADDR_BITS(8)
    ) u_probe_b (
        .clk(B_BIST_CLK), .bist_en(B_BIST_EN), .men(B_BIST_MEN), .wen(B_BIST_WEN), .ren(B_BIST_REN),
        .addr(B_BIST_ADDR)
    );

    bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_port_probe #(
        .MACRO("RM_IHPSG13_1P_256x64_c2_bm_bist"), .PORT("A"), .ADDR_BITS(8)
    ) u_probe_a (
        .clk(A_BIST_CLK), .bist_en(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
        .addr(A_BIST_ADDR)
    );

    bind RM_IHPSG13_1P_256x48_c2_bm_bist bist_port_probe #(
        .MACRO("RM_IHPSG13_1P_256x48_c2_bm_bist"), .PORT("A"), .ADDR_BITS(8)
    ) u_probe_a (
        .clk(A_BIST_CLK), .bist_en(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
        .addr(A_BIST_ADDR)
    );

    bind RM_IHPSG13_1P_512x16_c2_bm_bist bist_port_probe #(
        .MACRO("RM_IHPSG13_1P_512x16_c2_bm_bist"), .PORT("A"), .ADDR_BITS(9)
    ) u_probe_a (
        .clk(A_BIST_CLK), .bist_en(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
        .addr(A_BIST_ADDR)
    );

    // ------------------------------------------------------------------------
    // Host sequence
    // ------------------------------------------------------------------------
    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("BIST BENCH FAIL: %s", message);
    endtask

    logic [31:0] data;
    int          polls;
    longint      start_cycle;
    longint      done_cycle;

    initial begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (12) @(negedge clk);

        // identity and the table build after reset
        u_chip.u_host.read_word(REG_ID, data);
        if (data !== CHIP_ID)
            fail($sformatf("ID read 0x%08h", data));
        polls = 0;
        do begin
            u_chip.u_host.read_word(REG_STATUS, data);
            polls++;
        end while (data[STATUS_TABLES] !== 1'b0 && polls < TABLE_POLLS);
        if (data[3:0] !== 4'b0000)
            fail($sformatf("STATUS 0x%08h after %0d polls, expected an idle chip", data, polls));
        u_chip.u_host.read_word(REG_BIST, data);
        if (data !== 32'h0)
            fail($sformatf("BIST 0x%08h before the first start", data));

        // start, then poll BIST until DONE
        u_chip.u_host.write_word(REG_COMMAND, COMMAND_BIST);
        start_cycle = cycle;
        u_chip.u_host.read_word(REG_STATUS, data);
        if (data[STATUS_BIST] !== 1'b1 || data[STATUS_BIST_REFUSED] !== 1'b0)
            fail($sformatf("STATUS 0x%08h after the start, expected BIST and no refusal", data));
        polls = 0;
        do begin
            u_chip.u_host.read_word(REG_BIST, data);
            polls++;
        end while (data[BIST_DONE] !== 1'b1 && polls < BIST_POLLS);
        done_cycle = cycle;
        if (data[BIST_DONE] !== 1'b1)
            fail($sformatf("BIST 0x%08h, no DONE after %0d polls", data, polls));

        $display("BIST HOST start_to_done %0d cycles polls %0d", done_cycle - start_cycle, polls);
        $display("BIST REGISTER 0x%08h", data);
        if (failures == 0)
            $display("BIST BENCH DONE after %0d cycles", cycle);
        $finish;
    end

endmodule
