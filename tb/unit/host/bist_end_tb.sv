// ============================================================================
// bist_end_tb.sv: BIST and STATUS read in every cycle around the end of BIST
// ============================================================================
//
// Two equal copies of the host registers, the BIST controller and the
// sequence decoder (with its table generator), wired as in dpd_core, run side
// by side from one reset and one COMMAND write. Copy 0 reads the BIST
// register and copy 1 the STATUS register at every clock edge, so that the
// two reads of a cycle see the same state. The bench checks the Interface,
// section 8 and section 5.1: after an accepted start the BIST register reads
// BUSY (0x4) or DONE and PASS (0x3) in every cycle, and STATUS bits 3:0
// never read 0 from the start to the end of the rebuild that follows BIST.

`timescale 1ns/1ps

module bist_end_tb;

    import dpd_pkg::*;

    localparam realtime CLK_HALF = 4.34;

    // The edge that takes the COMMAND write starts BIST, and the result is
    // in 10,252 cycles later (Interface, section 8). A read request at the
    // edge n cycles after the write returns the state after that edge, so
    // DONE and the clear STATUS.BIST are first read at n = 10,253.
    localparam int RUN_CYCLES = 10253;

    // The table rebuild clears and fills 1,023 words and cannot take fewer
    // cycles than that.
    localparam int REBUILD_MIN = 1023;

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #(CLK_HALF) clk = ~clk;

    // ------------------------------------------------------------------------
    // Two copies
    // ------------------------------------------------------------------------

    logic        reg_req   [2];
    logic        reg_write [2];
    logic [15:0] reg_addr  [2];
    logic [31:0] reg_wdata [2];
    logic        reg_rvalid[2];
    logic [31:0] reg_rdata [2];

    for (genvar c = 0; c < 2; c++) begin : g_copy
        logic        rebuild_cmd;
        logic        bist_start;
        logic        bist_busy;
        logic        bist_done;
        logic        tab_busy;
        logic        sd_busy;
        logic        res_valid;
        logic [19:0] res_x;
        logic [19:0] res_y;
        logic [7:0]  res_status;
        logic [17:0] xcoef;
        logic [17:0] ycoef;

        host_regs #(.LANES(2)) u_host (
            .clk           (clk),
            .rst_n         (rst_n),
            .phase0        (1'b1),
            .reg_req       (reg_req[c]),
            .reg_write     (reg_write[c]),
            .reg_first     (1'b0),
            .reg_addr      (reg_addr[c]),
            .reg_wdata     (reg_wdata[c]),
            .reg_rvalid    (reg_rvalid[c]),
            .reg_rdata     (reg_rdata[c]),
            .capture_en    (),
            .sensor_run    (),
            .standby       (),
            .led_en        (),
            .threshold     (),
            .window        (),
            .expose        (),
            .xcoef         (xcoef),
            .ycoef         (ycoef),
            .rebuild_cmd   (rebuild_cmd),
            .bist_start    (bist_start),
            .ctrl_wake     (),
            .fe_busy       (1'b0),
            .blob_busy     (1'b0),
            .be_busy       (1'b0),
            .tab_busy      (tab_busy),
            .bist_busy     (bist_busy),
            .bist_done     (bist_done),
            .bist_fail     (7'd0),
            .frame_done    (1'b0),
            .frame_dropped (1'b0),
            .be_start      (1'b0),
            .be_frame      (16'd0),
            .be_dot_count  (9'd0),
            .be_overflow   (1'b0),
            .res_valid     (res_valid),
            .res_x         (res_x),
            .res_y         (res_y),
            .res_status    (res_status),
            .sym_matrix    (300'd0),
            .irq           ()
        );

        seq_dec u_seqd (
            .clk            (clk),
            .rst_n          (rst_n),
            .sym_matrix     (300'd0),
            .sym_ready      (1'b0),
            .sym_ok         (1'b0),
            .frame_overflow (1'b0),
            .xcoef          (xcoef),
            .ycoef          (ycoef),
            .rebuild_cmd    (rebuild_cmd),
            .bist_active    (bist_busy),
            .bist_done      (bist_done),
            .tab_busy       (tab_busy),
            .res_valid      (res_valid),
            .res_x          (res_x),
            .res_y          (res_y),
            .res_status     (res_status),
            .sd_busy        (sd_busy),
            .xtab_men       (),
            .xtab_wen       (),
            .xtab_ren       (),
            .xtab_addr      (),
            .xtab_wdata     (),
            .xtab_rdata     (16'd0),
            .ytab_men       (),
            .ytab_wen       (),
            .ytab_ren       (),
            .ytab_addr      (),
            .ytab_wdata     (),
            .ytab_rdata     (16'd0)
        );

        mbist_ctrl u_mbist (
            .clk        (clk),
            .rst_n      (rst_n),
            .start      (bist_start),
            .busy       (bist_busy),
            .done       (bist_done),
            .func_block (),
            .bist_en    (),
            .op_valid   (),
            .op_write   (),
            .op_port    (),
            .op_addr    (),
            .op_data    ()
        );
    end

    // ------------------------------------------------------------------------
    // Reads in every cycle
    // ------------------------------------------------------------------------

    localparam logic [15:0] READ_ADDR [2] = '{ADDR_BIST, ADDR_STATUS};

    logic write_now = 1'b0;

    for (genvar c = 0; c < 2; c++) begin : g_drive
        assign reg_req[c]   = 1'b1;
        assign reg_write[c] = write_now;
        assign reg_addr[c]  = write_now ? ADDR_COMMAND : READ_ADDR[c];
        assign reg_wdata[c] = write_now ? 32'h2 : 32'h0;
    end

    // The read data of the request taken at edge k arrives after edge k+2.
    int          cycle = 0;
    int          failures = 0;
    int          checks = 0;
    logic [31:0] bist_word   [$];
    logic [31:0] status_word [$];
    int          write_cycle = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && reg_rvalid[0] && reg_rvalid[1]) begin
            bist_word.push_back(reg_rdata[0]);
            status_word.push_back(reg_rdata[1]);
        end
    end

    task automatic fail(input string what);
        $display("BENCH FAIL: %s", what);
        failures++;
    endtask

    task automatic check(input logic ok, input string what);
        checks++;
        if (!ok) begin
            fail(what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int first;      // sample of the first read after the write
    int done_at;    // first sample with DONE
    int bist_end;   // first sample with STATUS.BIST clear
    int idle_at;    // first sample with STATUS bits 3:0 clear
    int bad_bist;
    int bad_status;

    initial begin
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;

        // The tables are built after reset: wait until STATUS bits 3:0 read 0.
        wait (status_word.size() > 0);
        while (status_word[status_word.size() - 1][3:0] != 4'd0) begin
            @(posedge clk);
            if (cycle > 5000) begin
                fail("STATUS bits 3:0 never read 0 after reset");
                $finish;
            end
        end
        repeat (20) @(posedge clk);
        check(status_word[status_word.size() - 1][3:0] == 4'd0 && bist_word[bist_word.size() - 1] == 32'd0,
              "idle after reset: STATUS bits 3:0 and BIST read 0");

        // One COMMAND write of 0x2, taken at one edge by both copies.
        #1 write_now = 1'b1;
        @(posedge clk);
        write_cycle = cycle;
        #1 write_now = 1'b0;
        first = bist_word.size() + 1;

        repeat (RUN_CYCLES + 3000) @(posedge clk);

        // BIST register: no other value than BUSY and then DONE and PASS.
        done_at  = -1;
        bad_bist = 0;
        for (int k = first; k < bist_word.size(); k++) begin
            if (done_at < 0 && bist_word[k] == 32'h3) begin
                done_at = k;
            end
            if (done_at < 0 ? bist_word[k] != 32'h4 : bist_word[k] != 32'h3) begin
                if (bad_bist < 5) begin
                    $display("  BIST read %0d cycles after the write: 0x%08x", k - first + 1, bist_word[k]);
                end
                bad_bist++;
            end
        end
        check(bad_bist == 0, $sformatf("BIST read neither BUSY nor DONE and PASS in order in %0d cycles", bad_bist));
        check(done_at >= 0 && done_at - first + 1 == RUN_CYCLES,
              $sformatf("DONE first read %0d cycles after the write, against %0d", done_at - first + 1, RUN_CYCLES));

        // STATUS: BIST, then TABLES, with no cycle at 0 until the rebuild ends.
        bist_end   = -1;
        idle_at    = -1;
        bad_status = 0;
        for (int k = first; k < status_word.size(); k++) begin
            if (bist_end < 0 && !status_word[k][3]) begin
                bist_end = k;
            end
            if (idle_at < 0 && status_word[k][3:0] == 4'd0) begin
                idle_at = k;
            end
            if (idle_at >= 0 && status_word[k][3:0] != 4'd0) begin
                bad_status++;
            end
        end
        check(status_word[first][3], "STATUS.BIST is set in the first read after the write");
        check(bist_end > first && status_word[bist_end][2],
              $sformatf("STATUS reads 0x%0x as STATUS.BIST clears, without TABLES",
                        bist_end >= 0 ? status_word[bist_end][3:0] : 4'hf));
        check(bist_end >= 0 && bist_end - first + 1 == RUN_CYCLES,
              $sformatf("STATUS.BIST cleared %0d cycles after the write, against %0d", bist_end - first + 1, RUN_CYCLES));
        check(idle_at >= 0 && idle_at - bist_end >= REBUILD_MIN,
              $sformatf("STATUS bits 3:0 read 0 %0d cycles after STATUS.BIST cleared, before a rebuild could end",
                        idle_at - bist_end));
        check(bad_status == 0, "STATUS left 0 again after the rebuild");

        $display("run: BIST read %0d times, DONE at %0d cycles; STATUS.BIST cleared at %0d, bits 3:0 at 0 from %0d",
                 bist_word.size() - first, done_at - first + 1, bist_end - first + 1, idle_at - first + 1);
        $display("%0d checks, %0d failed", checks, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
