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
    int          cases = 51;
    int          first = 0;
    int          gap = 1;
    int          cycles;
    int          cycle_table [64];
    bit          write_cycles = 1'b0;
    string       folder = "tests/cases/grid_fit";
    string       cycle_file;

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

        // The next frame starts gap cycles after map_done, by default in the next cycle
        repeat (gap) @(negedge clk);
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
        if (write_cycles) begin
            cycle_table[number] = cycles;
        end else if (cycle_table[number] < 0) begin
            $display("case %0d: no expected cycles in %s", number, cycle_file);
            errors++;
        end else if (cycles != cycle_table[number]) begin
            $display("case %0d: %0d cycles, expected %0d", number, cycles, cycle_table[number]);
            errors++;
        end
        $display("case %0d: dots %0d maps %0d fit_ok %0b cycles %0d", number, dot_count, maps.size(), fit_ok,
                 cycles);
    endtask

    // ------------------------------------------------------------------------
    // Expected cycles
    // ------------------------------------------------------------------------

    task automatic read_cycles();
        int    handle;
        int    number;
        int    count;
        string line;
        handle = $fopen(cycle_file, "r");
        if (handle == 0) begin
            $display("BENCH FAIL no cycle file %s", cycle_file);
            $finish;
        end
        while ($fgets(line, handle) > 0) begin
            if (line.substr(0, 1) == "//") begin
                continue;
            end
            if ($sscanf(line, "%d %d", number, count) != 2 || number < 0 || number >= 64) begin
                $display("BENCH FAIL unreadable line in %s: %s", cycle_file, line);
                $finish;
            end
            cycle_table[number] = count;
        end
        $fclose(handle);
    endtask

    task automatic write_cycle_file();
        int handle;
        handle = $fopen(cycle_file, "w");
        if (handle == 0) begin
            $display("BENCH FAIL cannot write %s", cycle_file);
            $finish;
        end
        $fdisplay(handle, "// generated by tb/unit/grid_fit/run.sh cycles from the RTL at %0d lanes", LANES);
        $fdisplay(handle, "// case, cycles from be_start to map_done");
        for (int number = 0; number < cases; number++) begin
            $fdisplay(handle, "%2d %6d", number, cycle_table[number]);
        end
        $fclose(handle);
        $display("wrote %s", cycle_file);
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
        void'($value$plusargs("gap=%d", gap));
        write_cycles = $test$plusargs("write_cycles");
        $sformat(cycle_file, "%s/cycles_lanes%0d.expect", folder, LANES);
        for (int number = 0; number < 64; number++) begin
            cycle_table[number] = -1;
        end
        if (!write_cycles) begin
            read_cycles();
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        if (reset_at > 0) begin
            cut_by_reset(first, reset_at);
        end
        for (int number = first; number < cases; number++) begin
            run_case(number);
        end
        if (write_cycles && (errors == 0)) begin
            write_cycle_file();
        end
        if (errors == 0) begin
            $display("BENCH PASS lanes %0d", LANES);
        end else begin
            $display("BENCH FAIL %0d mismatches", errors);
        end
        $finish;
    end

endmodule

// ============================================================================
// Lane operand check against the full multiplexer of release 1.0
// ============================================================================

// Bound into every mac_lane by module name. It relies on the lane's ports
// select_a, select_b, operation, negate, features, constant_a and constant_b,
// and on its operand_a, operand_b and registers, so a lane whose multiplexer is
// restricted is still held to every source that the sequencer selects. Slot 0
// of release 1.0's feature bus was the constant 1, and a register that the
// lane no longer holds reads as unknown, which fails the check.
module lane_operand_check (
    input logic               clk,
    input logic               rst_n,
    input logic [143:16]      features,
    input logic [15:0]        constant_a,
    input logic [15:0]        constant_b,
    input logic [4:0]         select_a,
    input logic [4:0]         select_b,
    input logic [1:0]         operation,
    input logic               negate,
    input logic signed [15:0] registers [5],
    input logic signed [15:0] operand_a,
    input logic signed [15:0] operand_b
);

    logic               pending;
    logic signed [15:0] expected_a;
    logic signed [15:0] expected_b;

    function automatic logic signed [15:0] source(input logic [4:0] select);
        if (select[4]) begin
            return (select[2:0] < 3'd5) ? registers[select[2:0]] : 16'sbx;
        end
        if (select == 5'd0) begin
            return 16'sd1;
        end
        if (select < 5'd9) begin
            return features[16 * select +: 16];
        end
        return (select == 5'd9) ? constant_a : constant_b;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            if (pending) begin
                assert ((operand_a === expected_a) && (operand_b === expected_b))
                else $error("lane operands %h %h, full multiplexer %h %h", operand_a, operand_b, expected_a,
                            expected_b);
            end
            pending    <= (operation != 2'd0);
            expected_a <= negate ? -source(select_a) : source(select_a);
            expected_b <= source(select_b);
        end
    end

endmodule

bind mac_lane lane_operand_check u_operand_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .features   (features),
    .constant_a (constant_a),
    .constant_b (constant_b),
    .select_a   (select_a),
    .select_b   (select_b),
    .operation  (operation),
    .negate     (negate),
    .registers  (registers),
    .operand_a  (operand_a),
    .operand_b  (operand_b)
);
