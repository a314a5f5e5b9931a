// ============================================================================
// grid_fit_tb.sv: grid fitter unit testbench against the model cases
// ============================================================================

`timescale 1ns / 1ps

module grid_fit_tb;

    parameter int LANES = 2;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        be_start = 1'b0;
    logic [8:0]  dot_count = 9'd0;
    logic        be_dot_re;
    logic        be_dot_we;
    logic [7:0]  be_dot_addr;
    logic [47:0] be_dot_wdata;
    logic [47:0] be_dot_rdata;
    logic        map_valid;
    logic [15:0] map_u;
    logic [15:0] map_v;
    logic        map_done;
    logic        fit_ok;
    logic        gf_busy;

    always #4.34 clk = ~clk;

    grid_fit #(
        .LANES (LANES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .be_start     (be_start),
        .dot_count    (dot_count),
        .be_dot_re    (be_dot_re),
        .be_dot_we    (be_dot_we),
        .be_dot_addr  (be_dot_addr),
        .be_dot_wdata (be_dot_wdata),
        .be_dot_rdata (be_dot_rdata),
        .map_valid    (map_valid),
        .map_u        (map_u),
        .map_v        (map_v),
        .map_done     (map_done),
        .fit_ok       (fit_ok),
        .gf_busy      (gf_busy)
    );

    // ------------------------------------------------------------------------
    // Dot bank: the macro samples on the edge, the wrapper registers its output
    // ------------------------------------------------------------------------

    logic [47:0] bank [256];
    logic [47:0] macro_out;

    always_ff @(posedge clk) begin
        if (be_dot_we) begin
            bank[be_dot_addr] <= be_dot_wdata;
        end
        if (be_dot_re) begin
            macro_out <= bank[be_dot_addr];
        end
        be_dot_rdata <= macro_out;
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [47:0] dots_file [257];
    logic [31:0] expect_file [103];
    logic [31:0] maps [$];
    int          errors = 0;
    int          cases = 46;
    int          first = 0;
    int          cycles;
    string       folder = "tests/cases/grid_fit";

    always_ff @(posedge clk) begin
        if (map_valid) begin
            maps.push_back({map_v, map_u});
        end
    end

    task automatic run_case(input int number);
        string name;
        int    expected;
        maps.delete();
        $sformat(name, "%s/case_%02d.dots", folder, number);
        $readmemh(name, dots_file);
        $sformat(name, "%s/case_%02d.expect", folder, number);
        $readmemh(name, expect_file);
        for (int address = 0; address < 256; address++) begin
            bank[address] = dots_file[address + 1];
        end

        @(negedge clk);
        dot_count = dots_file[0][8:0];
        be_start  = 1'b1;
        @(negedge clk);
        be_start  = 1'b0;
        cycles    = 1;
        while (!map_done) begin
            @(negedge clk);
            cycles++;
            if (cycles > 200000) begin
                $display("BENCH FAIL case %0d: no map_done after %0d cycles", number, cycles);
                $finish;
            end
        end

        expected = int'(expect_file[1]);
        if (fit_ok !== expect_file[0][0]) begin
            $display("case %0d: fit_ok %0b, model %0b", number, fit_ok, expect_file[0][0]);
            errors++;
        end
        if (maps.size() != expected) begin
            $display("case %0d: %0d maps, model %0d", number, maps.size(), expected);
            errors++;
        end
        for (int index = 0; index < maps.size() && index < expected; index++) begin
            if (maps[index] !== expect_file[index + 2]) begin
                if (errors < 40) begin
                    $display("case %0d dot %0d: map %08h, model %08h", number, index, maps[index],
                             expect_file[index + 2]);
                end
                errors++;
            end
        end
        $display("case %0d: dots %0d maps %0d fit_ok %0b cycles %0d", number, dot_count, maps.size(), fit_ok,
                 cycles);
    endtask

    // A frame cut by reset is dropped, and the next one is taken whole
    task automatic cut_by_reset(input int number, input int after);
        string name;
        $sformat(name, "%s/case_%02d.dots", folder, number);
        $readmemh(name, dots_file);
        for (int address = 0; address < 256; address++) begin
            bank[address] = dots_file[address + 1];
        end
        @(negedge clk);
        dot_count = dots_file[0][8:0];
        be_start  = 1'b1;
        @(negedge clk);
        be_start  = 1'b0;
        repeat (after) @(negedge clk);
        rst_n = 1'b0;
        maps.delete();
        repeat (3) @(negedge clk);
        if (gf_busy || map_valid || map_done) begin
            $display("case %0d: outputs active in reset", number);
            errors++;
        end
        rst_n = 1'b1;
        $display("case %0d: cut by reset after %0d cycles", number, after);
    endtask

    initial begin
        int reset_at = 0;
        void'($value$plusargs("cases=%d", cases));
        void'($value$plusargs("first=%d", first));
        void'($value$plusargs("reset_at=%d", reset_at));
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        if (reset_at > 0) begin
            cut_by_reset(first, reset_at);
        end
        for (int number = first; number < cases; number++) begin
            run_case(number);
        end
        if (errors == 0) begin
            $display("BENCH PASS lanes %0d", LANES);
        end else begin
            $display("BENCH FAIL %0d mismatches", errors);
        end
        $finish;
    end

endmodule
