// ============================================================================
// stil_tb.sv: scan patterns from STIL vectors on the netlist
// ============================================================================
`timescale 1ns/1ps

module stil_tb;

    localparam string INPUT_NAMES  = {"clk rst_n pix_d[0] pix_d[1] pix_d[2] pix_d[3] pix_d[4] pix_d[5] ",
                                      "pix_d[6] pix_d[7] pix_fval pix_lval spi_sck spi_cs_n spi_mosi ",
                                      "test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]"};
    localparam string OUTPUT_NAMES = {"pix_clk pix_exp pix_led pix_rst_n pix_stby spi_miso irq ",
                                      "scan_out[0] scan_out[1] scan_out[2] scan_out[3]"};
    localparam string OUTPUT_LIST [11] = '{"pix_clk", "pix_exp", "pix_led", "pix_rst_n", "pix_stby", "spi_miso",
                                           "irq", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};
    localparam int    INPUTS   = 21;
    localparam int    OUTPUTS  = 11;
    localparam int    CHAINS   = 4;
    localparam int    REPORTED = 10;

    logic [INPUTS-1:0]  drive = {{(INPUTS-1){1'b0}}, 1'b1};
    wire  [OUTPUTS-1:0] observed;

    dpd_chip dut (
        .clk       (drive[0]),
        .rst_n     (drive[1]),
        .pix_d     (drive[9:2]),
        .pix_fval  (drive[10]),
        .pix_lval  (drive[11]),
        .spi_sck   (drive[12]),
        .spi_cs_n  (drive[13]),
        .spi_mosi  (drive[14]),
        .test_mode (drive[15]),
        .scan_en   (drive[16]),
        .scan_in   (drive[20:17]),
        .pix_clk   (observed[0]),
        .pix_exp   (observed[1]),
        .pix_led   (observed[2]),
        .pix_rst_n (observed[3]),
        .pix_stby  (observed[4]),
        .spi_miso  (observed[5]),
        .irq       (observed[6]),
        .scan_out  (observed[10:7])
    );

    // ------------------------------------------------------------------------
    // Vector file
    // ------------------------------------------------------------------------
    int    file;
    string word;
    real   period = 0.0;
    real   change, strobe, fall, rise;
    int    chain_output [CHAINS];
    int    chain_length [CHAINS];
    string cells [CHAINS][$];
    int    total_cycles;

    function automatic string read_names(int count);
        string names, name;
        names = "";
        for (int index = 0; index < count; index++) begin
            void'($fscanf(file, "%s", name));
            names = (index == 0) ? name : {names, " ", name};
        end
        return names;
    endfunction

    task automatic fail_setup(string message);
        $display("STIL FAIL: %s", message);
        $fatal(1, "STIL FAIL");
    endtask

    task automatic read_header(string vector_path, string cell_path);
        int    count, number, position, cell_file;
        string name;

        file = $fopen(vector_path, "r");
        if (file == 0) fail_setup({"cannot open ", vector_path});
        if ($fscanf(file, "%s %f %f %f %f %f", word, period, change, strobe, fall, rise) != 6 || word != "timing")
            fail_setup("no timing line");
        if (!(change < fall && fall < strobe && strobe < rise && rise <= period))
            fail_setup($sformatf("timing %0.1f %0.1f %0.1f %0.1f %0.1f is not inputs < fall < strobe < rise <= period",
                                 period, change, strobe, fall, rise));
        if ($fscanf(file, "%s %d", word, count) != 2 || word != "inputs" || count != INPUTS
            || read_names(count) != INPUT_NAMES)
            fail_setup("inputs differ from the chip's");
        if ($fscanf(file, "%s %d", word, count) != 2 || word != "outputs" || count != OUTPUTS
            || read_names(count) != OUTPUT_NAMES)
            fail_setup("outputs differ from the chip's");
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(file, "%s %d %d %d", word, number, chain_output[chain], chain_length[chain]) != 4
                || word != "chain" || number != chain)
                fail_setup($sformatf("no chain line %0d", chain));
        end
        if ($fscanf(file, "%s %d", word, total_cycles) != 2 || word != "cycles")
            fail_setup("no cycles line");

        cell_file = $fopen(cell_path, "r");
        if (cell_file == 0) fail_setup({"cannot open ", cell_path});
        while ($fscanf(cell_file, "%d %d %s", number, position, name) == 3) begin
            if (number >= CHAINS || position != cells[number].size())
                fail_setup($sformatf("cell list out of order at chain %0d position %0d", number, position));
            cells[number].push_back(name);
        end
        $fclose(cell_file);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (cells[chain].size() != chain_length[chain])
                fail_setup($sformatf("chain %0d lists %0d cells, length %0d", chain, cells[chain].size(),
                                     chain_length[chain]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Activity window
    // ------------------------------------------------------------------------
    // The run stops at the start of cycle +saif_to. A simulator with its own
    // activity record starts it at +saif_from from its command line; else the
    // bench starts the dump there when +activity names a file.
    string activity_file;
    int    saif_from = 0;
    int    saif_to = -1;

    initial begin
        void'($value$plusargs("saif_from=%d", saif_from));
        void'($value$plusargs("saif_to=%d", saif_to));
        if ($value$plusargs("activity=%s", activity_file)) begin
            wait (period > 0.0);
            #(saif_from * period);
            $dumpfile(activity_file);
            $dumpvars(0, dut);
        end
    end

    // ------------------------------------------------------------------------
    // Cycles
    // ------------------------------------------------------------------------
    function automatic string place(int output_index, int index);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_output[chain] == output_index) begin
                if (index < 0) return $sformatf("chain %0d, not a shift strobe", chain);
                if (index >= chain_length[chain]) return $sformatf("chain %0d, padding strobe %0d", chain, index);
                return $sformatf("chain %0d, cell %0d %s", chain, chain_length[chain] - 1 - index,
                                 cells[chain][chain_length[chain] - 1 - index]);
            end
        end
        return "capture strobe";
    endfunction

    initial begin
        string vector_path, cell_path, drive_text, expect_text;
        int    max_cycles, limit, cycle, compared, mismatches, patterns, owner, strobe_index;
        int    failing, last_failing;
        bit    stop_on_fail;

        if (!$value$plusargs("vectors=%s", vector_path)) fail_setup("no +vectors=");
        if (!$value$plusargs("cells=%s", cell_path)) fail_setup("no +cells=");
        if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = -1;
        stop_on_fail = $test$plusargs("stop_on_fail");
        read_header(vector_path, cell_path);

        compared = 0;
        mismatches = 0;
        patterns = 0;
        failing = 0;
        last_failing = -2;
        // Loops here avoid break and continue, which lose the loop's variables
        // in one compiled simulator once the loop holds delays.
        limit = total_cycles;
        if (max_cycles >= 0 && max_cycles < limit) limit = max_cycles;
        if (saif_to >= 0 && saif_to < limit) limit = saif_to;
        cycle = 0;
        while (cycle < limit && !(stop_on_fail && mismatches > 0)) begin
            if ($fscanf(file, "%s %s %d %d", drive_text, expect_text, owner, strobe_index) != 4
                || drive_text.len() != INPUTS || expect_text.len() != OUTPUTS)
                fail_setup($sformatf("vector %0d cannot be read", cycle));

            // Inputs, then the clock's fall, the strobe and the edge that ends the cycle
            #(change);
            drive[0] = 1'b1;
            for (int index = 1; index < INPUTS; index++) drive[index] = (drive_text[index] == "1");
            #(fall - change);
            if (drive_text[0] == "P") drive[0] = 1'b0;
            #(strobe - fall);
            for (int index = 0; index < OUTPUTS; index++) begin
                if (expect_text[index] != "X") begin
                    compared++;
                    if (owner + 1 > patterns) patterns = owner + 1;
                    if (observed[index] !== (expect_text[index] == "H")) begin
                        mismatches++;
                        if (owner != last_failing) begin
                            failing++;
                            last_failing = owner;
                            if (failing <= REPORTED) $display("STIL FAILING PATTERN %0d", owner);
                        end
                        if (mismatches <= REPORTED)
                            $display("STIL MISMATCH cycle %0d pattern %0d output %0d expected %s got %b (%s: %s)",
                                     cycle, owner, index, (expect_text[index] == "H") ? "1" : "0",
                                     observed[index], OUTPUT_LIST[index], place(index, strobe_index));
                    end
                end
            end
            #(rise - strobe);
            drive[0] = 1'b1;
            #(period - rise);
            cycle++;
            if (cycle % 500000 == 0) $display("STIL PROGRESS cycle %0d of %0d", cycle, limit);
        end
        $fclose(file);

        if (mismatches > 0) begin
            $display("STIL FAIL %0d mismatches in %0d failing patterns of %0d, %0d strobes compared, stopped after cycle %0d",
                     mismatches, failing, patterns, compared, cycle - 1);
            $fatal(1, "STIL FAIL");
        end else if (compared == 0) begin
            $display("STIL FAIL no strobe compared");
            $fatal(1, "STIL FAIL");
        end else if (cycle != total_cycles) begin
            $display("STIL PASS %0d patterns, %0d strobes compared (prefix of %0d of %0d cycles)",
                     patterns, compared, cycle, total_cycles);
        end else begin
            $display("STIL PASS %0d patterns, %0d strobes compared", patterns, compared);
        end
        $finish;
    end

endmodule
