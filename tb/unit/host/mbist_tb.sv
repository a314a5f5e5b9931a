// ============================================================================
// mbist_tb.sv: memory BIST unit testbench on the kit's SRAM models
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

    localparam realtime CLK_HALF = 4.34;

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #(CLK_HALF) clk = ~clk;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    logic       start = 1'b0;
    logic       busy;
    logic       done;
    logic       func_block;
    logic       bist_en;
    logic       op_valid;
    logic       op_write;
    logic       op_port;
    logic [8:0] op_addr;
    logic       op_data;
    logic [6:0] fail;

    mbist_ctrl u_mbist (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .busy       (busy),
        .done       (done),
        .func_block (func_block),
        .bist_en    (bist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data)
    );

    // ------------------------------------------------------------------------
    // Functional traffic
    // ------------------------------------------------------------------------

    // Every functional port reads all the time, so that only the collars'
    // enable gating keeps it off the macros around the BIST hand-over.
    logic       func_men   = 1'b0;
    logic       func_wen   = 1'b0;
    logic [8:0] func_addr  = 9'd0;
    logic [63:0] func_wdata = 64'd0;

    // ------------------------------------------------------------------------
    // Two-port line buffers
    // ------------------------------------------------------------------------

    logic [31:0] two_port_a_rdata [2];
    logic [31:0] two_port_b_rdata [2];
    logic        two_port_allow   [2];
    logic        two_port_en      [2];
    logic        two_port_a_men   [2];
    logic        two_port_a_wen   [2];
    logic        two_port_a_ren   [2];
    logic        two_port_b_men   [2];
    logic        two_port_b_wen   [2];
    logic        two_port_b_ren   [2];
    logic [7:0]  two_port_addr    [2];
    logic [31:0] two_port_wdata   [2];

    for (genvar k = 0; k < 2; k++) begin : g_two_port
        mbist_collar #(
            .WIDTH     (32),
            .ADDR_BITS (8),
            .TWO_PORT  (1'b1)
        ) u_collar (
            .clk        (clk),
            .rst_n      (rst_n),
            .clear      (start),
            .func_block (func_block),
            .bist_en_in (bist_en),
            .op_valid   (op_valid),
            .op_write   (op_write),
            .op_port    (op_port),
            .op_addr    (op_addr),
            .op_data    (op_data),
            .func_allow (two_port_allow[k]),
            .bist_en    (two_port_en[k]),
            .a_bist_men (two_port_a_men[k]),
            .a_bist_wen (two_port_a_wen[k]),
            .a_bist_ren (two_port_a_ren[k]),
            .b_bist_men (two_port_b_men[k]),
            .b_bist_wen (two_port_b_wen[k]),
            .b_bist_ren (two_port_b_ren[k]),
            .bist_addr  (two_port_addr[k]),
            .bist_wdata (two_port_wdata[k]),
            .a_rdata    (two_port_a_rdata[k]),
            .b_rdata    (two_port_b_rdata[k]),
            .fail       (fail[k])
        );

        sram_2p_256x32 u_ram (
            .clk          (clk),
            .a_men        (func_men),
            .a_wen        (func_wen),
            .a_ren        (!func_wen),
            .a_addr       (func_addr[7:0]),
            .a_wdata      (func_wdata[31:0]),
            .a_rdata      (two_port_a_rdata[k]),
            .b_men        (func_men && !func_wen),
            .b_wen        (1'b0),
            .b_ren        (1'b1),
            .b_addr       (func_addr[7:0]),
            .b_wdata      (32'd0),
            .b_rdata      (two_port_b_rdata[k]),
            .func_allow   (two_port_allow[k]),
            .bist_en      (two_port_en[k]),
            .a_bist_men   (two_port_a_men[k]),
            .a_bist_wen   (two_port_a_wen[k]),
            .a_bist_ren   (two_port_a_ren[k]),
            .a_bist_addr  (two_port_addr[k]),
            .a_bist_wdata (two_port_wdata[k]),
            .b_bist_men   (two_port_b_men[k]),
            .b_bist_wen   (two_port_b_wen[k]),
            .b_bist_ren   (two_port_b_ren[k]),
            .b_bist_addr  (two_port_addr[k]),
            .b_bist_wdata (two_port_wdata[k])
        );
    end

    // ------------------------------------------------------------------------
    // Single-port memories
    // ------------------------------------------------------------------------

    logic [63:0] acc_rdata;
    logic        acc_allow;
    logic        acc_en;
    logic        acc_men;
    logic        acc_wen;
    logic        acc_ren;
    logic [7:0]  acc_addr;
    logic [63:0] acc_wdata;

    mbist_collar #(
        .WIDTH     (64),
        .ADDR_BITS (8),
        .TWO_PORT  (1'b0)
    ) u_acc_collar (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (start),
        .func_block (func_block),
        .bist_en_in (bist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data),
        .func_allow (acc_allow),
        .bist_en    (acc_en),
        .a_bist_men (acc_men),
        .a_bist_wen (acc_wen),
        .a_bist_ren (acc_ren),
        .b_bist_men (),
        .b_bist_wen (),
        .b_bist_ren (),
        .bist_addr  (acc_addr),
        .bist_wdata (acc_wdata),
        .a_rdata    (acc_rdata),
        .b_rdata    (acc_rdata),
        .fail       (fail[2])
    );

    sram_1p_256x64 u_acc_ram (
        .clk        (clk),
        .men        (func_men),
        .wen        (func_wen),
        .ren        (!func_wen),
        .addr       (func_addr[7:0]),
        .wdata      (func_wdata),
        .rdata      (acc_rdata),
        .func_allow (acc_allow),
        .bist_en    (acc_en),
        .bist_men   (acc_men),
        .bist_wen   (acc_wen),
        .bist_ren   (acc_ren),
        .bist_addr  (acc_addr),
        .bist_wdata (acc_wdata)
    );

    logic [47:0] dots_rdata [2];
    logic        dots_allow [2];
    logic        dots_en    [2];
    logic        dots_men   [2];
    logic        dots_wen   [2];
    logic        dots_ren   [2];
    logic [7:0]  dots_addr  [2];
    logic [47:0] dots_wdata [2];

    for (genvar k = 0; k < 2; k++) begin : g_dots
        mbist_collar #(
            .WIDTH     (48),
            .ADDR_BITS (8),
            .TWO_PORT  (1'b0)
        ) u_collar (
            .clk        (clk),
            .rst_n      (rst_n),
            .clear      (start),
            .func_block (func_block),
            .bist_en_in (bist_en),
            .op_valid   (op_valid),
            .op_write   (op_write),
            .op_port    (op_port),
            .op_addr    (op_addr),
            .op_data    (op_data),
            .func_allow (dots_allow[k]),
            .bist_en    (dots_en[k]),
            .a_bist_men (dots_men[k]),
            .a_bist_wen (dots_wen[k]),
            .a_bist_ren (dots_ren[k]),
            .b_bist_men (),
            .b_bist_wen (),
            .b_bist_ren (),
            .bist_addr  (dots_addr[k]),
            .bist_wdata (dots_wdata[k]),
            .a_rdata    (dots_rdata[k]),
            .b_rdata    (dots_rdata[k]),
            .fail       (fail[3 + k])
        );

        sram_1p_256x48 u_ram (
            .clk        (clk),
            .men        (func_men),
            .wen        (func_wen),
            .ren        (!func_wen),
            .addr       (func_addr[7:0]),
            .wdata      (func_wdata[47:0]),
            .rdata      (dots_rdata[k]),
            .func_allow (dots_allow[k]),
            .bist_en    (dots_en[k]),
            .bist_men   (dots_men[k]),
            .bist_wen   (dots_wen[k]),
            .bist_ren   (dots_ren[k]),
            .bist_addr  (dots_addr[k]),
            .bist_wdata (dots_wdata[k])
        );
    end

    logic [15:0] table_rdata [2];
    logic        table_allow [2];
    logic        table_en    [2];
    logic        table_men   [2];
    logic        table_wen   [2];
    logic        table_ren   [2];
    logic [8:0]  table_addr  [2];
    logic [15:0] table_wdata [2];

    for (genvar k = 0; k < 2; k++) begin : g_table
        mbist_collar #(
            .WIDTH     (16),
            .ADDR_BITS (9),
            .TWO_PORT  (1'b0)
        ) u_collar (
            .clk        (clk),
            .rst_n      (rst_n),
            .clear      (start),
            .func_block (func_block),
            .bist_en_in (bist_en),
            .op_valid   (op_valid),
            .op_write   (op_write),
            .op_port    (op_port),
            .op_addr    (op_addr),
            .op_data    (op_data),
            .func_allow (table_allow[k]),
            .bist_en    (table_en[k]),
            .a_bist_men (table_men[k]),
            .a_bist_wen (table_wen[k]),
            .a_bist_ren (table_ren[k]),
            .b_bist_men (),
            .b_bist_wen (),
            .b_bist_ren (),
            .bist_addr  (table_addr[k]),
            .bist_wdata (table_wdata[k]),
            .a_rdata    (table_rdata[k]),
            .b_rdata    (table_rdata[k]),
            .fail       (fail[5 + k])
        );

        sram_1p_512x16 u_ram (
            .clk        (clk),
            .men        (func_men),
            .wen        (func_wen),
            .ren        (!func_wen),
            .addr       (func_addr),
            .wdata      (func_wdata[15:0]),
            .rdata      (table_rdata[k]),
            .func_allow (table_allow[k]),
            .bist_en    (table_en[k]),
            .bist_men   (table_men[k]),
            .bist_wen   (table_wen[k]),
            .bist_ren   (table_ren[k]),
            .bist_addr  (table_addr[k]),
            .bist_wdata (table_wdata[k])
        );
    end

    // ------------------------------------------------------------------------
    // Hand-over check at the macro pins
    // ------------------------------------------------------------------------

    // Any access, functional or BIST, in the cycle before, of or after a
    // BIST_EN change is an error. Read here on the accumulator macro, whose
    // functional port is busy throughout.
    logic [2:0] enable_history;
    logic [2:0] access_history;
    int         errors = 0;
    int         enable_edges = 0;

    always @(posedge clk) begin
        enable_history <= {enable_history[1:0], u_acc_ram.u_macro.A_BIST_EN};
        access_history <= {access_history[1:0], u_acc_ram.u_macro.A_MEN | u_acc_ram.u_macro.A_BIST_MEN};
        if (rst_n && enable_history[2] != enable_history[1]) begin
            enable_edges++;
            if (access_history[2] || access_history[1] || access_history[0]) begin
                errors++;
                $display("FAIL access next to a BIST enable edge at %0t", $time);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    logic [6:0] expected_fail;
    int         cycles;
    int         waited;

    // Cycles from the edge that takes start to the edge that raises done
    always @(posedge clk) begin
        if (start) begin
            cycles <= 1;
        end else if (!done) begin
            cycles <= cycles + 1;
        end
    end

    task automatic run_bist(input string what, input logic [6:0] wanted);
        @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start  <= 1'b0;
        waited = 0;
        #1;
        while (!done) begin
            @(posedge clk);
            #1;
            waited++;
            if (waited > 20000) begin
                $display("FAIL %s: BIST did not finish", what);
                errors++;
                break;
            end
        end
        if (fail !== wanted) begin
            errors++;
            $display("FAIL %s: fail vector %07b, expected %07b", what, fail, wanted);
        end
        $display("%s: %0d cycles, fail vector %07b", what, cycles, fail);
    endtask

    initial begin
        if (!$value$plusargs("expect_fail=%b", expected_fail)) begin
            expected_fail = 7'd0;
        end
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        func_men <= 1'b1;

        run_bist("first run", expected_fail);
        run_bist("second run", expected_fail);
        repeat (4) @(posedge clk);

        if (busy) begin
            errors++;
            $display("FAIL controller still busy");
        end
        if (enable_edges != 4) begin
            errors++;
            $display("FAIL %0d BIST enable edges seen, expected 4", enable_edges);
        end

        // Functional access works again after BIST
        @(posedge clk);
        func_wen   <= 1'b1;
        func_addr  <= 9'd37;
        func_wdata <= 64'h0123_4567_89AB_CDEF;
        @(posedge clk);
        func_wen <= 1'b0;
        repeat (3) @(posedge clk);
        if (acc_rdata !== 64'h0123_4567_89AB_CDEF || table_rdata[1] !== 16'hCDEF
            || two_port_b_rdata[0] !== 32'h89AB_CDEF) begin
            errors++;
            $display("FAIL functional access after BIST");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(2ms);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
